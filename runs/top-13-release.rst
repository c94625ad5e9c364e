top-13-release: release 1.0 from a clean clone of 88045d4
=========================================================

``make signoff RELEASE=--release`` ran once from a clean clone of commit
88045d4, with an empty build folder and an empty home folder, on eight
threads for the layouts and sign-off runs and six for the other checks. It
built both levels to GDS, ran the sign-off command on each with the release
bars, under which an open item fails, and the project's own scripts. It
started at 20:54 and ended at 23:02, while a second draw of both levels
(below) ran beside it::

  pass  slice_layout (112 s)
  pass  slice_views (16 s)
  pass  top_layout (306 s)
  pass  top_flat_timing (88 s)
  pass  top_scan_shift (9 s)
  pass  fourstate (1 s)
  pass  slice_signoff (1471 s)
  pass  slice_targets (7 s)
  pass  slice_scan_shift (1 s)
  pass  top_signoff (6050 s)
  pass  top_targets (9 s)
  11 passed, 0 failed

  SIGNOFF PASS tsd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tsd_top: 31 passed; not applicable: frozen, antenna, rebuilt

``make views`` then ran in the same clone in 1 minute 46 seconds and passed::

  compare_port_slack: tsd_top func slow: 985 ports, largest difference 0.000 ps (setup at VDD), pass
  compare_port_slack: tsd_slice shift fast: 381 ports, largest difference 0.000 ps (setup at VDD), pass
  views: check-handoff-sdc-damaged failed on its damaged input, as it must
  top_model: pass
  views: check-top-model-bad failed on its damaged input, as it must
  views: mesh-pin-table-bad-input failed on its damaged input, as it must

The run did not record its figures. The sign-off command's ``record`` check
compared them with ``runs/signoff.csv`` and passed at both levels (22 and 29
figures), so the committed figures of the clean-clone run of dce0c31 are
this run's within 2%. The routed DEFs and final netlists of both levels are
equal byte for byte to those of that run. The top's GDS files differ in their
bytes, and the sign-off ``drc`` check found the release's GDS equal to its
database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsd_slice``
     - ``tsd_top``
   * - setup slack, SS
     - +136.9 ps
     - +128.6 ps
   * - hold slack, worst corner
     - +8.3 ps (FF)
     - +7.2 ps (FF)
   * - static drop, worst rail
     - 0.19%
     - 1.317% (VDD), 1.5% with the slice
   * - coverage, lines and branches
     - 100%, 98.8%
     - 99.5%, 99.0%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - DRC markers beyond a stock block's
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - cells
     - 17,654 synthesized
     - 41,220 synthesized, 182,197 over all levels with 64 SRAMs

Flat timing of both levels (``build/handoff/flat_timing``)::

  flat_timing: func slow design: setup 113.6 ps, hold 14.7 ps
  flat_timing: func fast design: setup 362.2 ps, hold 8.1 ps
  flat_timing: func slow pair u_slice0 (R0), u_slice1 (MY): setup 132.6 ps inside, 334.3 ps through ports; hold 26.0 ps inside, 71.1 ps through ports
  flat_timing: func fast pair u_slice6 (R0), u_slice7 (MY): setup 423.3 ps inside, 423.3 ps through ports; hold 8.3 ps inside, 31.0 ps through ports
  flat_timing: shift fast design: setup 909.2 ps, hold 8.1 ps
  flat_timing: shift slow design: setup 676.9 ps, hold 14.7 ps

Every slice port of the four slices read (u_slice0, 1, 6 and 7) is within
its partition budget in both modes and at both corners. Clock skew through
both levels is 53.0 ps at SS and 42.2 ps at FF, insertion 475.7 ps at SS
(``make top-targets``).

Mutants at the release
----------------------

At a release the slice's own bench does not count, so the slice's mutants
are judged by the top's bench alone. Two survive its draw: the inverted
clock of the input queue's clock gate (8), which no function run can see,
and bit 14 of the completion word while its valid is low (29), which the
top samples only while valid. The slice's own bench catches 29. The
pseudo-LRU bit that survived the draw of dce0c31 (23) is caught by
``victim_every_set`` in ``+test=fill_full``. At the top, the start-up credit
return of a slice's input queue (102) survives, since no request reaches a
slice until long after its start-up credits.

Second draw
-----------

A second draw of the sampled checks of both levels (``--seed 2`` with
``--release``, whole runs) ran on commit a3c9bf3, on the layouts of the
clean-clone build of dce0c31, whose DEFs and netlists equal the release's.
Between a3c9bf3 and 88045d4 only the hand-off scripts, the views step of the
top's flow, the folder of the flat timing reports, the make targets and the
documents changed. The RTL, bench, constraints, the layout's scripts and
settings, and the sign-off configuration are the same.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - DRC windows
     - mutants, all
     - mutants, control
   * - ``tsd_slice``
     - SIGNOFF PASS
     - 40 of 200, 0 markers beyond a stock block's; 22 of them also in the
       first draw, 58 checked by either
     - 30 of 30
     - 20 of 20
   * - ``tsd_top``
     - SIGNOFF PASS
     - 479 of 2,392, 0 markers beyond a stock block's; about 231 of them
       also in the first draw, about 718 checked by either
     - 29 of 30
     - 18 of 20

The windows are read from each window's GDS by ``scripts/drc_windows.py``,
which places a window by the shapes under 2 um that it holds. In the slice
it placed all 40 windows of each draw apart. In the top it could not tell
apart five pairs of windows of the first draw and four of the second, near
the notch and the die's edges, so the top's counts are approximate.
The top's second draw left three survivors:

- 6: a pseudo-LRU row compare of slice 4 stuck at 1, which rewrites one set's
  bits on every update in its group;
- 101: the register block's completion inverted, which ends a ``RING_CMD``
  write before its word has gone round the ring;
- 109: the multicast credit counter's pulse register out of reset stuck at
  1, one credit more than the mesh stop returned.

Commit 5ef448b adds a bench case for each (``victim_rows_apart`` in
``fill_full``, ``ring_write_waits`` in ``parity``, ``one_word_buffers`` in
``core_reset``). A run of ``bench`` and ``mutants`` with ``--seed 2`` on that
commit caught all three: 30 of 30 and 20 of 20. That run is not a release
run, and the release's own draw has not been run again with these cases.

Not run
-------

- DRC on the windows that neither draw took.
- A whole release run on 5ef448b or later.
