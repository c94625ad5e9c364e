top-08-chains: top flops after the slice chains
================================================

The top's core domain holds 10,182 flops, and the interface gives it eight
chains of its own, so in top-07-route each held 1,272 or 1,273 flops against
the aim of about 1,000. The slices' chains hold 652 or 653. The stitch now
adds a segment of top flops to each of chains 0 to 63, so that every core
chain holds the same count over both levels:

* aim: (10,182 + 64 x 652.25) / 72 = 721.2, so 722 flops a chain
* each slice takes 8 x 722 - 5,218 = 558 top flops, the nearest to the
  centre of its ``scan_out`` pins, the slices choosing in turn
* the top's own chains 64 to 71 share the other 5,718, 714 or 715 each

The first build put the segments ahead of the slices, between each
``scan_in`` port and the slice's pin. Its flat timing and shift simulation
passed, but the sign-off run failed ``equiv``, which compares every input of
the slices with the synthesized netlist::

  FAIL  equiv        5 of 6 items passed, 323 s
        fail macros: 64 of 1400 macro inputs differ from the synthesised
        netlist: u_slice7/scan_in[0], u_slice7/scan_in[1], ...

The sign-off configuration can list rewired ports of the top but not pins of
a slice, so the segments now follow the slices instead: slice ``scan_out``
pin, a buffer, the segment, the ``scan_out`` port. The slices' scan inputs
are driven from the top edge as in top-07-route, with the flow's extra
125 ps of input delay on those ports. The reorder by clock leaf after the
tree takes the segments too. A build in a work folder of its own and one in
the usual folder gave the same netlist and DEF.

.. list-table::
   :header-rows: 1

   * - measure
     - top-07-route
     - top-08-chains
   * - longest chain (flops)
     - 1,273
     - 722
   * - scan links between clock leaves, after the reorder
     - 385
     - 647
   * - slices' ``scan_in``, used of 800 ps (func, slow, worst)
     - 731.8
     - 747.9
   * - slices' ``scan_out``, used of 341 ps (func, slow, worst)
     - 201.5
     - 203.9
   * - flat setup / hold, func slow
     - +97.0 / +20.2 ps
     - +108.7 / +15.2 ps
   * - flat setup / hold, func fast
     - +320.5 / +6.6 ps
     - +367.7 / +6.1 ps
   * - skew / insertion through both levels, slow
     - 63.5 / 496.5 ps
     - 62.8 / 486.9 ps
   * - skew / insertion through both levels, fast
     - 45.3 / 292.7 ps
     - 35.2 / 283.5 ps
   * - SLVT share of the top's cells
     - 3.2%
     - 1.6%
   * - hold buffers (tree, global route)
     - 856, 1,081
     - 1,199, 711
   * - global route: spine / strip above the notch, mean and worst square
     - 52%, 99% / 41%, 81%
     - 52%, 99% / 41%, 80%, no overflow
   * - router markers
     - 0, and 1,436 at the notch
     - 0, and 1,436 at the notch

The shift simulation passes through all 73 chains (``make scan-shift-top``:
15,286 bits, none wrong). Flat timing passes in both modes at both corners
(``make top-flat-timing``), and every target of ``make top-targets`` that the
layout gives is met.

Whole sign-off run
------------------

The whole run of commit f0d191f, made from a copy of that commit, took 75
minutes on twelve cores::

  PASS  equiv        6 of 6 items passed, 212 s
  PASS  mutants      2 of 2 items passed, 1158 s
  PASS  lvs          7 of 7 items passed, 1426 s
  PASS  ir           2 of 2 items passed, 1879 s
  PASS  drc          3 of 3 items passed, 4480 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS tsd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup slack, func SS / TT / FF
     - +147.8 / +326.7 / +385.7 ps
   * - hold slack, func SS / TT / FF
     - +6.5 / +7.2 / +4.9 ps
   * - setup slack, shift SS
     - +684.1 ps
   * - static drop, VDD
     - 1.32% (9.2 mV)
   * - power on the workload
     - 394.1 mW
   * - coverage, lines / branches
     - 99.4% / 99.0%
   * - mutants, all / control
     - 100% / 95%
   * - DRC markers beyond a stock block's
     - 0 (415,507 in rules that stock blocks break too)
   * - cells of both levels
     - 182,001

The DRC ran on 479 of the die's 2,392 windows. Unchecked here: the other
windows.
