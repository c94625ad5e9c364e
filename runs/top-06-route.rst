top-06-route: the routed top on the slice's hand-off
=====================================================

The top was taken from synthesis to its final GDS on the slice's routed
views and GDS (``make top-final``), in about four minutes, then timed flat
with both levels' routed netlists and parasitics (``make top-flat-timing``),
measured (``make top-targets``) and signed off with layout, timing and logic
(``build/signoff/top-layout``). Three changes came out of the runs before it.

* The sign-off drop analysis read 3.51% on VDD against 1.6%. It draws each
  partition's current at the middle of each of its M6 supply pins, which lies
  on the partition's centre line, 5 um of M6 from the nearest via, and it fed
  each supply at one point a bump. One more M7 pair now stands over each
  column's centre line, and each bump feeds the grid at 15 points over its
  pad (power grid document).
* Flat timing read 808.6 ps outside the partition budget of 800 ps on
  ``u_slice7/scan_in`` in ``func``, and the worst setup paths of the placement
  ran from band 3's scan outputs to the top edge. The scan ports of chains 32
  to 63, which run through bands 2 and 3, now stand on the bottom edge under
  the spine.
* Flat timing read -2.5 ps of hold on the mesh inputs, because the
  partitions' registers sat 10 to 20 ps before the hub's. The balance now
  takes the slice's mean register latency from its own layout, without the
  driving cell on its clock pin (165 ps at the slow corner, where the views'
  middle and the driver gave 185 ps), and hold repair keeps 15 ps.

.. list-table::
   :header-rows: 1

   * - stage (flow's mode, scan_en free)
     - setup WNS, slow / fast
     - hold WNS, slow / fast
     - TNS
   * - placement, ideal clocks
     - +167.0 / +354.1 ps
     - +20.7 / +4.9 ps
     - 0
   * - clock tree, after repair
     - +86.1 / +321.4 ps
     - +21.8 / +15.0 ps
     - 0
   * - global route, after repair
     - +92.0 / +382.3 ps
     - +24.7 / +14.7 ps
     - 0
   * - routed, extracted
     - +126.2 / +382.6 ps
     - +14.0 / +7.8 ps
     - 0

Global routing ended with no overflow (spine 52% mean, 97% worst square;
strip above the notch 41% and 76%; M7 over the partitions 42% and 74%, in
``top_congestion_5_1_grt.png``). Detailed routing left no marker but the
1,436 on the 718 mesh pins at the notch, which the router takes for an
obstruction touching them, and which the sign-off routing check does not
count. The clock tree took 15 delay cells and 1,504 hold buffers, global
routing 1,314 buffers and 715 hold buffers. The top's cells cover 7,717 um2,
11% of its rows, with 2.3% of them SLVT. The scan chains hold 1,272 or 1,273
flops (chains 64 to 71) and 94 (chain 72), and 385 of their links join
flops of different clock leaves.

Sign-off on layout, timing and logic::

  PASS  ir           2 of 2 items passed, 2290 s
  PASS  routing      6 of 6 items passed, 2295 s
  figures: ... setup_slack_ns=0.13333 hold_slack_ns=0.009388 ...
  SIGNOFF PARTIAL tsd_top (not signed off): 19 passed

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - func
     - shift
   * - setup slack, SS / TT / FF
     - +133.3 / +340.0 / +408.2 ps
     - +606.9 / +770.6 / +862.1 ps
   * - hold slack, SS / TT / FF
     - +15.6 / +11.5 / +9.4 ps
     - +15.6 / +11.5 / +9.4 ps
   * - static drop, VDD / VSS
     - 1.32% / 0.79%
     -
   * - power on the workload
     - 394.2 mW
     -

Flat timing, worst slack of the pairs (inside the two slices, and through
their ports):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - u_slice6, u_slice7 setup / hold
     - u_slice0, u_slice1 setup / hold
     - whole design setup / hold
   * - func, slow
     - +111.4, +311.9 / +27.2, +60.4 ps
     - +111.4, +240.3 / +27.2, +65.8 ps
     - +108.7 / +21.8 ps
   * - func, fast
     - +449.4, +441.0 / +9.5, +20.5 ps
     - +449.4, +436.3 / +9.5, +35.4 ps
     - +380.3 / +7.4 ps
   * - shift, slow
     - +6705.9, +6665.9 / +27.2, +60.4 ps
     - +6693.0, +6594.3 / +27.2, +65.8 ps
     - +584.3 / +21.8 ps
   * - shift, fast
     - +6828.4, +6795.0 / +9.5, +20.5 ps
     - +6807.9, +6790.3 / +9.5, +35.4 ps
     - +849.5 / +7.4 ps

Every slice port of the four slices stays within its partition budget in
``func`` at the slow corner. The tightest inputs are ``scan_in`` (580 ps of
800 on ``u_slice1``) and ``core_rst_n`` (568 ps on ``u_slice7``), the
tightest output ``scan_out`` (220 ps of 341 on ``u_slice0``). The targets script measured 65.5 ps of skew and 485.4 ps of insertion
through both levels at the slow corner (39.0 and 282.6 ps fast), signals on
M7 and below and supply on M9 and below.

Unchecked here: the whole sign-off run, with function, DRC, LVS and levels,
which follows. No ECO was needed, since nothing failed on the routed
database.
