slice-02-place: first placement of the slice
============================================

The slice at 16 pending entries (13,672 cells) was placed in the planned
outline of 190.08 x 95.04 um with the project's floorplan, SRAM columns,
pins, power grid, scan swap and stitch (``make slice-place``). Timing was read
at the slow corner from the project's SDC in ``func`` mode with placement
parasitics and ideal clocks (``make slice-timing``).

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - utilization (cells and SRAMs over the core)
     - 46% (8,201 um2)
   * - setup WNS / TNS, slow
     - -78.5 ps / -78.5 ps (one endpoint)
   * - worst register-to-register slack, slow
     - +43.8 ps
   * - worst output slack, slow
     - +96.7 ps
   * - S1 loop, SRAM to SRAM write data
     - +226.8 ps
   * - hold WNS, fast, before the clock tree
     - -5.3 ps
   * - SLVT share of the cells
     - 7%
   * - scan
     - 3,812 flops in 8 chains of 476 and 477
   * - global route overflow (scratch run)
     - 0, 13.6% of the tracks used

The only failing endpoint is the configuration ring::

  Startpoint: cfg_in[0] (input port clocked by core_clk)
  Endpoint: u_ring_node.cfg_out[34]$_DFF_P_
    800.0  800.0 ^ input external delay
   1193.4   data arrival time
   1114.9   data required time
    -78.5   slack (VIOLATED)

``tsd_slice_ring_node`` decodes and checks ``cfg_in`` before its only
register, so 17 cells stand between the pin and the flop where the budget
leaves room for a buffer. The RTL must register ``cfg_in`` at the pin. Its
other endpoints meet by 14 ps or less.

The logic gathers between the SRAMs' middle row and the spine edge. The two
channels stay nearly empty, because the S1 logic of all four ways meets in the
middle row where the control pins face each other. Congestion is low, so the
channels were left at 17.28 um.

Unchecked: hold after the clock tree, the ``shift`` mode's timing, and the
early sign-off run, which needs the design description of the configuration.
