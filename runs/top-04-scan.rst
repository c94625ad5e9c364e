top-04-scan: scan at the top and a first clock tree on the placed views
======================================================================

The top's flops become scan flops once the floorplan stands (the scan swap
of the slice, unchanged), and are stitched by location after global
placement (``scripts/top_scan_stitch.tcl``). Each domain's flops are cut into
strips of equal count across the die, one strip a chain. A chain runs down the
left half of its strip and back up the right half, row by row, so both its
ends lie near the scan ports on the top edge. The SDC now constrains chains 0
to 71 on the core clock and chain 72 on the fabric clock, as the interface
specification numbers them, and gets a mode of its own for the layout flow,
with ``scan_en`` left free, so that hold repair covers the shift paths.

.. list-table::
   :header-rows: 1

   * - figure
     - top-02-place
     - top-04-scan
   * - scan flops (core, fabric)
     - none
     - 10,180, 94
   * - chains 64 to 71, 72
     - none
     - 1,272 or 1,273 flops, 94
   * - setup WNS, slow, ideal clocks
     - +42.2 ps
     - +66.3 ps
   * - hold WNS, fast, ideal clocks
     - +4.0 ps
     - +9.6 ps
   * - ``scan_en``, largest fanout of a net in its tree
     - none
     - 67

The scan links add 18.2 mm of wire between neighbours (1.8 um a link). The
longest, 125 um, is the swap that keeps ``u_crossing.u_request_sync`` from
ending its chain. The clock tree of doc/clocking.rst was then built on this
placement with the slice's placed views, which give ``core_clk`` a pin
capacitance of 1,025 fF and no insertion delay. The partitions' pins came out
at 744 to 880 ps, the hub's tap was padded to match them, and repair added
11,205 hold buffers and still missed setup on ``scan_out[54]``::

  post_cts.tcl: tree as built, slow: hub registers 355.2 ps, partitions' registers 744.2 742.4 792.1 788.9 843.0 838.7 880.2 880.3
  worst slack max -45.42

Both are artefacts of views written before the slice's tree. The run was
dropped and the clock tree waits for views from the slice's own tree (run
top-05-views).

Failed or unchecked: the chains hold 1,273 flops, over the 1,000 aimed at,
because the specification gives the core domain eight chains for its 10,180
flops. The chains were not flushed in simulation.
