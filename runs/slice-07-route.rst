slice-07-route: routing, GDS and the first sign-off runs of the layout
======================================================================

The tree of run slice-06-cts was routed (``make slice-grt``, then
``make slice-final``), with the router's repair at global route and fill
cells after detailed routing. The layout groups of sign-off were then run
on the final DEF and GDS (``signoff run signoff/tsd_slice.toml --only
layout,timing,decks,logic``).

Global routing ended with no edge short of tracks. Against the capacity
less the platform's 25% adjustment, one gcell edge at the right edge of the
inner sharer column was one track over::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (83.2, 51.3) (85.5, 53.6) um: 97% of what detailed routing can fill

Detailed routing reached zero violations at its fifth iteration. The first
sign-off run then failed on three faults of our own.

* The SRAM clock buffers and their nets had the same names
  (``clock_sram_u_tag0_u_ram``), which Verilog does not allow, so every
  check that reads the final netlist stopped. They are now
  ``clkbuf_sram_*`` and ``clknet_sram_*``.
* With the names mended, equivalence found the SRAM clock pins on other
  signals than in the synthesized netlist, and the workload failed on the
  final netlist (``multicast ... has mask 0000000000080000, expected
  8400000000480000``). The nearest leaf of the tree had been behind a clock
  gate, so each SRAM was clocked only when that gate was open. Only leaves
  that reach ``core_clk`` through buffers qualify now.
* Eight bits of ``ack_data`` are read by no cell. They are the slice and
  epoch fields of the acknowledgment records, which the top uses, and are
  listed under ``[[allow]]`` with that reason.

.. list-table::
   :header-rows: 1

   * - check or figure
     - first run
     - second run
   * - rtl, equiv, structure, crossings, power, ir
     - error (netlist unreadable)
     - pass but ir
   * - parasitics
     - fail, 8 SRAM clock nets
     - pass
   * - slack: setup / hold WNS, all modes and corners
     - +89.2 / +6.8 ps
     - +124.9 / +8.0 ps
   * - clocks: skew, port skew, slew at typical
     - pass
     - 40.7 ps, 11.2 ps, 29.3 ps
   * - routing, drc, lvs
     - pass, 0 violations
     - pass, 0 violations
   * - power
     - not run
     - 46.7 mW, of which 43.4 mW in the SRAMs
   * - ir: VDD / VSS
     - not run
     - 0.461% / 0.497%, limit 0.4%

The pin shapes are written on the pin datatype (251) of M4 and M6, and
drc and lvs passed without copying them to the drawing datatype.

The static drop is the one failure left. It is worst in the channels beside
the inner sharer column, at the middle row, where the SRAMs' current and the
logic's share the M5 straps (run slice-08-pdn).

Unchecked: the bench, coverage and gate-level groups, which wait for the
top's testbench, and the whole run.
