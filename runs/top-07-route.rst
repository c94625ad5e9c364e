top-07-route: scan ports back on the top edge, first whole sign-off
=====================================================================

Run top-06 had moved the scan ports of chains 32 to 63 to the bottom edge,
which the floorplan requirement does not allow: scan sits on the top edge.
With the ports on top, the wire from the port to ``u_slice7/scan_in`` had
used 338 ps of the 330 ps that the slice's budget leaves (run top-05). The
slice's timing view asks less of that pin than the budget does, so the
flow's repair had no reason to buffer it better. In the flow alone, the
scan inputs of chains 0 to 63 now take 125 ps more input delay (partition
budgets, Scan inputs). The top was rebuilt from synthesis
(``make top-final``, five minutes on four threads) and timed flat.

.. list-table::
   :header-rows: 1

   * - measure
     - top-06-route (bottom ports)
     - top-07-route
   * - ``u_slice7/scan_in``, used of 800 ps (func, slow)
     - 580 (on ``u_slice1``, the worst)
     - 731.8
   * - flat setup / hold, func slow
     - +108.7 / +21.8 ps
     - +97.0 / +20.2 ps
   * - flat setup / hold, func fast
     - +380.3 / +7.4 ps
     - +320.5 / +6.6 ps
   * - skew / insertion through both levels, slow
     - 65.5 / 485.4 ps
     - 63.5 / 496.5 ps
   * - global route: spine mean / worst square
     - 52% / 97%
     - 52% / 99%, no overflow
   * - strip above the notch: mean / worst
     - 41% / 76%
     - 41% / 81%
   * - router markers
     - 0, and 1,436 at the notch
     - 0, and 1,436 at the notch

The congestion map of the global route is ``doc/images/tsd_top_congestion.png``.

Whole sign-off run
------------------

The first whole run of the top (at commit 71bc670, from a copy of that
commit, 117 minutes on ten cores) passed every check but two::

  PASS  lvs          7 of 7 items passed, 1582 s
  PASS  ir           2 of 2 items passed, 2662 s
  PASS  mutants      2 of 2 items passed, 3637 s
  FAIL  drc          3 of 4 items passed, 7007 s
        fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm'
        at (19.54, 73.01) in tsd_top, (19.50, 73.01) in tsd_top ...
  FAIL  levels       0 of 1 items passed, 0 s
        fail tsd_slice: build/signoff/tsd_slice/report.json says FAIL
  SIGNOFF FAIL tsd_top (not signed off): 28 passed; failed: drc, levels

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup slack, func SS / TT / FF
     - +114.5 / +283.2 / +338.4 ps
   * - hold slack, func SS / TT / FF
     - +11.4 / +8.5 / +5.7 ps
   * - static drop, VDD
     - 1.32% (9.2 mV)
   * - power on the workload
     - 394.1 mW
   * - coverage, lines / branches
     - 99.4% / 99.0%
   * - mutants, all / control
     - 100% / 95%
   * - cells of both levels
     - 182,001

The 38 markers lie in every slice, at the pin edge of the two tag SRAMs
that are flipped (``u_tag0``, ``u_tag1``). Where an M5 strap of the slice's
grid crosses the end of an SRAM supply rail, the grid's V4 via and its M4
pad stand 37 nm from the router's wire on the neighbouring signal pin. The
slice's own run had drawn other windows. The slice's final stage now
removes those 110 vias (run slice-10-eco). The levels check read the
slice's earlier run, which had failed on mutants before the bench was
extended; the slice's next whole run passed.

Unchecked here: the DRC windows that the run did not draw (479 of 2,392).
