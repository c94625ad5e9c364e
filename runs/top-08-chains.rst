top-08-chains: top flops ahead of the slice chains
===================================================

The top's core domain holds 10,182 flops, and the interface gives it eight
chains of its own, so in top-07-route each held 1,272 or 1,273 flops against
the aim of about 1,000. The slices' chains hold 652 or 653. The stitch now
puts a segment of top flops ahead of each of chains 0 to 63, between the
``scan_in`` port and the slice's pin, so that every core chain holds the
same count over both levels:

* aim: (10,182 + 64 x 652.25) / 72 = 721.2, so 722 flops a chain
* each slice takes 8 x 722 - 5,218 = 558 top flops, the nearest to the
  centre of its ``scan_in`` pins, the slices choosing in turn
* the top's own chains 64 to 71 share the other 5,718, 714 or 715 each

Each slice's ``scan_in`` is then driven by a top register beside it, so the
flow's extra 125 ps of input delay on those ports (top-07-route) was taken
out again. The reorder by clock leaf after the tree takes the segments too.
The top was rebuilt from synthesis with ``make top-final``. A build with
four threads in a work folder of its own and one with eight in the usual
folder gave the same netlist and DEF.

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
     - 638
   * - slices' ``scan_in``, used of 800 ps (func, slow, worst)
     - 731.8
     - 255.6
   * - flat setup / hold, func slow
     - +97.0 / +20.2 ps
     - +108.7 / +19.9 ps
   * - flat setup / hold, func fast
     - +320.5 / +6.6 ps
     - +343.6 / +5.9 ps
   * - skew / insertion through both levels, slow
     - 63.5 / 496.5 ps
     - 69.0 / 507.5 ps
   * - skew / insertion through both levels, fast
     - 45.3 / 292.7 ps
     - 39.2 / 294.0 ps
   * - SLVT share of the top's cells
     - 3.2%
     - 1.6%
   * - hold buffers (tree, global route)
     - 856, 1,081
     - 1,177, 722
   * - global route: spine / strip above the notch, mean and worst square
     - 52%, 99% / 41%, 81%
     - 52%, 97% / 41%, 77%, no overflow
   * - router markers
     - 0, and 1,436 at the notch
     - 0, and 1,436 at the notch

The shift simulation passes through all 73 chains (``make scan-shift-top``:
15,286 bits, none wrong). Flat timing passes in both modes at both corners
(``make top-flat-timing``), and every target of ``make top-targets`` is met.
The flow's own final report reads a worst hold of +0.7 ps at the fast corner,
on ``u_request_buffer0.port_data[58]``, a port path timed against the
registers' mean arrival, which moves between the flow's reading and
sign-off's.
