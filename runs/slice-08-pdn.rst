slice-08-pdn: denser M5 straps for the static drop
==================================================

Run slice-07-route passed every layout group of sign-off but the static
drop, 0.461% on VDD and 0.497% on VSS against 0.4%. The workload draws
46.7 mW, 43.4 mW of it in the eight SRAMs (the Liberty power and 3 mW
each), so about 7.7 mA goes into each SRAM's M4 supply pins. That current
comes down from the M6 pins through the M5 straps over the SRAMs, which are
0.12 um wide (about 21 ohm between two M6 straps). The worst points were
cells in the channels beside the inner sharer column at the middle row,
which share those straps::

  fail drop/VDD: 0.46057 % (at most 0.4), 3.22 mV at clkbuf_sram_u_sharer0_u_ram (72.252, 42.39)
  fail drop/VSS: 0.49729 % (at most 0.4), 3.48 mV at clkbuf_sram_u_sharer1_u_ram (72.252, 52.92)

Two of the hottest cells were the SRAM clock buffers, which stood at the
macro's edge at the end of a short row. The M5 strap pitch went from 5.4 to
2.7 um, which doubles the straps and the V4 connections into the SRAM pins
and halves the rail length between straps. The M6 straps, which are the
partition's supply pins, stayed as they were, so the abstract and the
top's grid do not change. In the same run the SRAM clock buffers moved next
to the leaf drivers they copy, which keeps the net above them short, and
the netlist was synthesized again from the RTL as it then stood.

.. list-table::
   :header-rows: 1

   * - figure
     - M5 every 5.4 um (slice-07-route)
     - M5 every 2.7 um
   * - cells after synthesis
     - 17,484
     - 17,532 (new RTL of the input queue and the multicast unit)
   * - static drop, VDD / VSS (sign-off)
     - 0.461% / 0.497%
     - 0.189% at worst
   * - M5 tracks taken by the grid
     - 5.8%
     - 11.6%
   * - M5 use at global route
     - 12.6%
     - 13.3%
   * - global route overflow
     - 1 edge one track over the adjusted capacity
     - 0
   * - detailed route violations
     - 0
     - 0
   * - setup / hold WNS at 6_final, slow / fast, ``func`` (flow, extracted)
     - not taken
     - +108.7 / +9.5 ps

The drop now leaves more than half of the 0.4% unused. The M5 straps are
still narrow, and wider ones are the next step should the SRAM power rise.

Unchecked here: the other groups on this layout, which run slice-09-signoff
covers.
