slice-06-cts: clock tree and repair after the tree
=================================================

The placed slice of run slice-05-place was given its clock tree
(``make slice-cts``). Before the tree the SRAM clock pins are taken off
``core_clk`` and the tree is estimated on M5. After it the SDC is read again,
so that the port budgets count from the mean clock arrival of the built
tree, and setup and hold are repaired at both corners in one pass with a
hold margin.

The SDC held ``scan_en`` at 0 in the flow as well, which would have left the
shift paths without hold repair. It now leaves ``scan_en`` free when no mode
is named, which is how the flow reads it. The first tree was repaired that
way, and ``scan_en`` itself was then timed against the functional period.
The worst path before repair was a clock gate's test enable::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_pending_table.gen_entry[3].u_entry.u_gate.u_cell
            (rising clock gating-check end-point clocked by core_clk)
   -60.1   slack (VIOLATED)

Repair then rebuilt the ``scan_en`` tree in SLVT and still added 4,457 hold
buffers, 3,445 of them on scan inputs. Three changes followed.

* In the flow's own mode the SDC now leaves ``scan_en`` free but takes its
  setup off, since it only switches at the shift period, where sign-off
  times it. Its hold stays timed.
* The hold margin went from 15 to 10 ps. Most links from QN to the next SI
  met hold by 0 to 15 ps, so the margin alone bought about 1,000 buffers.
* The chains are stitched again after the tree (``scripts/scan_reorder.tcl``).
  Each keeps its flops and its way along its band, but neighbours now share
  a leaf net of the tree wherever they can. Links between two leaves fell
  from 3,755 to 1,171. The stitch also gives every scan port a buffer, which
  the flow's port buffering had left out because the chains came later.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - ``scan_en`` setup off, margin 10 ps
     - chains stitched by leaf
   * - setup WNS before repair, both corners
     - -53.4 ps
     - +84.8 ps
     - +63.2 ps
   * - hold WNS before repair
     - -46.0 ps
     - -32.3 ps
     - -26.7 ps
   * - hold buffers added
     - 4,457 (+4.0% area)
     - 3,001 (+2.6%)
     - 1,087 (+0.9%)
   * - setup / hold WNS after repair
     - +32.2 / +15.0 ps
     - +85.4 / +9.7 ps
     - +66.4 / +10.0 ps
   * - tree latency, skew (tree builder's estimate)
     - 190.5 to 207.9 ps, 17.4 ps
     - 192.0 to 207.8 ps, 15.8 ps
     - 196.9 to 214.8 ps, 17.8 ps

Timed one corner at a time from ``4_cts.odb`` with placement parasitics
(``make slice-timing SLICE_TIMING_STAGE=4_cts``), the last column meets setup
by 65.0 ps at the slow corner in ``func`` and hold by 10.0 ps at the fast
one. ``shift`` meets both.

The tree was built without a skew bound. Its own estimate of 17.8 ps is far
inside the slice's share of 50 ps, and ``make slice-targets`` judges the
skew on the routed slice.

Unchecked here: routing, and the SRAM clock pins, whose first hookup proved
wrong in run slice-07-route.
