top-12-handoff: hand-off views that stand alone
===============================================

We wrote and checked the hand-off views on the routed databases of the
clean-clone build of dce0c31 (top-10-review, slice-11-review), on four
threads. ``make views`` took 2.5 minutes.

Constraints
-----------

The project's SDC sources the sign-off command's helper, which sets every
port budget against the clock pin of the register nearest the mean clock
arrival. ``scripts/handoff_sdc.tcl`` reads the project's SDC on the routed
database and its parasitics, takes the pin that the helper finds, and walks
the SDC once more with every SDC command writing its own line. The result
holds plain numbers, the mode's branches only and the project's comments,
with the pin, its arrival and the mean arrival of the sinks in its header.

``make check-handoff-sdc`` times every port of a level in two sessions of
its own, one with the project's SDC as sign-off reads it and one with the
hand-off SDC alone, and fails where a port's setup or hold slack differs by
more than 1 ps, or a port is missing from either table.

The first version wrote one file a mode, with the pin chosen with both
corners loaded. The slice agreed within 0.94 ps, but the top did not::

  compare_port_slack: tsd_top func fast: 985 ports, largest difference 7.088 ps (setup at cpl_data[13]), FAIL: 725 port checks differ by more than 1 ps
  compare_port_slack: tsd_top func slow: 985 ports, largest difference 13.333 ps (hold at mc0_data[81]), FAIL: 210 port checks differ by more than 1 ps

The pin lay within 0.02 ps of the mean at both corners, so the arrival was
not the cause. The helper picks another register at each corner
(``u_request_buffer1.entries[6][10]`` at slow,
``gen_link[6].u_link.u_completion_staging.input_data[3]`` at fast), and the
timer removes the clock pessimism that the reference pin shares with each
port's register. That credit depends on where the pin sits in the tree. With
the pessimism removal turned off in a trial session, the same files agreed
within 0.42 ps (slow) and 0.21 ps (fast). One file a mode cannot match both
corners, so we write one file a mode and corner, each with its corner's
pin:

.. list-table:: Largest difference, hand-off SDC against the project's SDC (ps)
   :header-rows: 1

   * - level
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - ``tsd_top``, one file a mode
     - 13.333
     - 7.088
     - 13.334
     - 7.088
   * - ``tsd_top``, one file a mode and corner
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``tsd_slice``, one file a mode
     - 0.941
     - 0.015
     - 0.941
     - 0.015
   * - ``tsd_slice``, one file a mode and corner
     - 0.000
     - 0.000
     - 0.000
     - 0.000

A copy of the slice's func file with its first 800 ps budget at 805 ps fails
as it must (``make check-handoff-sdc-damaged``)::

  compare_port_slack: tsd_slice func slow: 381 ports, largest difference 5.000 ps (setup at req_data[0]), FAIL: 94 port checks differ by more than 1 ps

The same pessimism credit moves the project's own port slacks with the
register that the helper happens to find nearest the mean, by up to 13 ps
between two registers within 0.02 ps of it. Sign-off re-extracts the
parasitics and may find yet another register. We list this as a weakness of
counting budgets from one register's pin.

Abstract and pins
-----------------

The flow's abstract of the top covered its whole bounding box on every
layer, so a chip floorplan would have seen the notch as blocked.
``flow/top/abstract_outline.tcl`` now replaces each full obstruction by the
two rectangles of the L, taken from the routed database's die polygon, and
adds the outline as an OVERLAP polygon::

  [INFO FLW-0653] Abstract outline: 20 obstructions cut to 2 rectangles of the die outline, OVERLAP polygon added.

Read back with the kit's technology LEF, the abstract has 985 pins and 40
obstructions, and neither an obstruction nor a pin shape lies in the notch.
The kit's technology LEF defines no OVERLAP layer, so that reader warns and
drops the polygon; klayout reads it.

``scripts/mesh_pin_table.py`` writes the table of mesh pins in the
integration notes from that abstract, and ``make mesh-pin-table`` fails when
the committed table differs. A copy with ``req0_valid`` moved to the die's
left edge fails as it must::

  mesh_pin_table: .../bad_input.lef: mesh pin req0_valid (M4 0 29.52 0.2 29.544) does not end on an inner edge of the notch

The top's timing model is compared with the routed top in run record
top-11-model.

Not run
-------

- No chip-level tool has read the abstract or the hand-off SDC.
- The typical corner's SDC is not written, since sign-off times slow and
  fast only.
- The read-back uses the flow's parasitics (``6_final.spef``), not those
  that sign-off extracts afresh.
