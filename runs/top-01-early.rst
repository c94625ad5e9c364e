top-01-early: early sign-off of the top's constraints
=====================================================

The top's SDC (``constraints/tsd_top.sdc``, both modes from one file) was read
by the early sign-off run on the synthesized netlist of ``tsd_top``, with the
eight partitions as ``tsd_slice`` instances. The first pass used a provisional
abstract of the slice (190.08 x 95.04 um, pins on the spine edge), since the
slice's views were not written yet.

It failed twice::

  FAIL  sdc  18 of 21 items passed
    fail derate/func: u_slice0, u_slice1, u_slice2 and 5 more: derated 5%,
         with a typical view only (at least 10% each way)
    fail load/shift: ack_credit, cpl_data[0], cpl_data[10] and 327 more:
         5 fF (above 0 and at least 10)

* The shift mode's limits take 10 fF on every port, while the 5 fF of the
  mesh ports hold in ``func`` only. The SDC now sets 10 fF on all outputs and
  lowers the mesh ports to 5 fF in ``func`` alone.
* The derate failure came from the provisional views: their fast corner was
  written at 25 C, so sign-off took none of them for the kit's FF corner. With
  views at the kit's corners (0.63 V 100 C, 0.77 V 0 C) the instances count as
  having slow and fast views, and the 5% derate holds.

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - after the fixes
   * - sdc
     - 18 of 21
     - 21 of 21
   * - constrained
     - 19 of 19
     - 19 of 19
   * - exceptions
     - 3 of 3
     - 3 of 3

The resets are timed by their ``set_max_delay`` alone, which the run notes.
The same checks pass on the placed design of run top-02-place with the
slice's own views (``make top-ci-early``). The configuration that the run used
gave the slice a typical view as well, which the slice's hand-off does not
have yet: without it the run stops before any check.
