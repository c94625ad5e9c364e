top-05-views: the clock tree on views of the slice's own tree
=============================================================

Run top-04-scan built the top's clock tree against views of the placed slice,
whose clock pin carried the whole clock net (1 pF) and no insertion delay.
For this run, views were written from the slice's routed layout with its tree
propagated and its parasitics read, one corner a session, into the top's build
folder. They give ``core_clk`` a pin of 9.8 fF and an insertion of 152 to
228 ps at the slow corner, by the slew at the pin. The balance script now
reads that table at the pin's slew.

Scan links between flops of different clock leaves need hold buffers, so the
chains are stitched again after the tree (``scripts/top_scan_reorder.tcl``).
Each chain keeps its flops, takes them leaf by leaf in the order in which it
first met the leaves, and still ends on no synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - figure
     - top-04-scan, placed views
     - top-05-views
   * - partitions' clock pins as built, slow
     - 742 to 880 ps
     - 287 to 422 ps
   * - hub and partitions' registers after balance, slow
     - 866 to 879 ps
     - 423 to 438 ps
   * - scan links between clock leaves
     - 2,628
     - 545
   * - hold buffers after the tree
     - 11,205
     - 114
   * - setup / hold WNS after the tree (both corners)
     - -45.4 / +7.8 ps
     - +53.9 / +10.0 ps
   * - global route overflow
     - not run
     - 0
   * - setup / hold WNS after global route
     - not run
     - +50.6 / +10.0 ps
   * - setup WNS, routed and extracted
     - not run
     - +135.1 ps
   * - router markers after detailed routing
     - not run
     - 0, and 1,436 at the notch

The route went from placement to GDS in four minutes. The router leaves 1,436
markers (a short and an end-of-line spacing for each of the 718 mesh pins) on
the pins along the notch's two inner edges, which it takes for an obstruction
that touches them, and says that no wire mends them. The sign-off routing
check of run top-06-route reads the same pins and passes, so the pins stay on
the outline.

This run also tried the flat timing and the targets scripts for the first
time. All pairs met setup and hold in both modes at both corners, and the
skew through both levels was 66 ps at the slow corner, against 100 ps.

Unchecked: these views were the top's own, not the slice's hand-off, so no
figure of this run stands for sign-off.
