top-15-release: release 1.1 from a clean clone of 52d0ff7
==========================================================

``make signoff RELEASE=--release`` ran once from a clean clone of commit
52d0ff7, with an empty build folder and an empty home folder, on eight
threads for the layouts and sign-off runs and six for the other checks. It
built both levels to GDS, rebuilt release 1.0's routed top, checked it
against release 1.0's DEF, applied ECO 1 (plan, section ECO 1; run record
top-14-eco1), ran the sign-off command on the slice and on the ECO's
configuration with the release bars, under which an open item fails, and
the project's own scripts. It started at 03:41 and ended at 05:45, while CI
ran in another clean copy of the same commit for its first 23 minutes::

  pass  slice_layout (123 s)
  pass  slice_views (17 s)
  pass  top_layout (263 s)
  pass  top_eco_start (0 s)
  pass  top_eco (119 s)
  pass  top_flat_timing (76 s)
  pass  top_scan_shift (8 s)
  pass  fourstate (0 s)
  pass  slice_signoff (1339 s)
  pass  slice_targets (9 s)
  pass  slice_scan_shift (1 s)
  pass  top_signoff (5915 s)
  pass  top_targets (12 s)
  13 passed, 0 failed

  SIGNOFF PASS tsd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tsd_top_eco1: 32 passed; not applicable: antenna, rebuilt

``make views`` then ran in the same clone in 2 minutes 33 seconds and
passed::

  compare_port_slack: tsd_top func slow: 985 ports, largest difference 0.000 ps (setup at VDD), pass
  compare_port_slack: tsd_slice shift fast: 381 ports, largest difference 0.000 ps (setup at VDD), pass
  views: check-handoff-sdc-damaged failed on its damaged input, as it must
  top_model: pass
  views: check-top-model-bad failed on its damaged input, as it must
  views: mesh-pin-table-bad-input failed on its damaged input, as it must

The run did not record its figures. The ``record`` check compared them with
``runs/signoff.csv`` and passed at both levels (22 figures of the slice, from
the clean-clone run of dce0c31, and 29 of the ECO's configuration, from the
record run of top-14-eco1). The rebuilt base top's routed DEF equals
release 1.0's (``top_eco_start``), and the ECO's routed DEF and final netlist
equal those of the working build of top-14-eco1 byte for byte.

ECO 1 in sign-off
-----------------

The ``frozen`` check against the rebuilt release 1.0 DEF, with ports, pins,
pin order, outline, clock tree, logic and placement kept::

  PASS  frozen       7 of 7 items passed, 385 s
  cells_added 126, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 252

and ``goals`` (6 of 6): at most 126 cells added, setup slack at least
+105.1 ps and hold slack at least -16.3 ps, release 1.0's less 2% of the
period; the slack check itself holds hold at 0 ps or more.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsd_slice``
     - ``tsd_top`` with ECO 1
   * - setup slack, SS
     - +136.9 ps
     - +128.6 ps
   * - hold slack, worst corner
     - +8.3 ps (FF)
     - +8.5 ps (SS, ``scan_in[68]``; release 1.0: +7.2 ps at FF,
       ``req0_data[52]``, now buffered)
   * - static drop, worst rail
     - 0.19%
     - 1.317% (VDD), 1.5% with the slice
   * - power, workload at TT
     - 46.74 mW
     - 393.37 mW with the eight slices
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - DRC markers beyond a stock block's
     - 0 (40 of 200 windows)
     - 0 (479 of 2,392 windows)
   * - cells
     - 17,654 synthesized
     - 41,220 synthesized, 126 added by the ECO; 182,197 over all levels
       (sign-off's count) with 64 SRAMs

Flat timing of both levels on the ECO database (``build/handoff/flat_timing``),
every slice port of the four slices read within its partition budget::

  flat_timing: func slow design: setup 113.6 ps, hold 14.7 ps
  flat_timing: func fast design: setup 362.2 ps, hold 8.3 ps
  flat_timing: shift slow design: setup 676.9 ps, hold 14.7 ps
  flat_timing: shift fast design: setup 909.2 ps, hold 8.3 ps

Clock skew through both levels 53.0 ps at SS and 42.2 ps at FF, insertion
475.7 ps at SS (``make top-targets``), as in release 1.0: the ECO leaves the
clock tree as it was.

Mutants and the bench cases of 5ef448b
---------------------------------------

This is the first release run with the bench cases of 5ef448b
(``victim_rows_apart``, ``ring_write_waits``, ``one_word_buffers``), which
came after release 1.0. The bench passed with them, and the release draw,
the same 51 mutants at the top as release 1.0's draw, gave the same verdicts:
the top's control mutant 102 (the start-up credit return of a slice's input
queue) survives; at the slice the clock gate's inverted clock (8) and bit 14
of the completion word while its valid is low (29) survive, as the README
lists. The three mutants that the new cases catch belong to the second draw
(``--seed 2``) and are not in this one.

The sign-off DRC drew 479 windows of the top, as in release 1.0's draw;
``scripts/drc_windows.py`` placed 474 of them apart (five pairs near the
notch and the die's edges it could not tell apart). Whether they are the
very windows of release 1.0's draw was not compared: the script's run over
both folders did not end within 20 minutes and was stopped. The buffers of
ECO 1 lie in column 32 (x from 315.8 to 325.7 um), rows 0 to 3; the draw
took rows 2 and 3 of that column, and rows 0 and 1 were not checked.

Not run
-------

The sign-off configuration of release 1.0's database (``tsd_top.toml``) was
not run again; its last whole run is release 1.0's (top-13-release). No
second draw (``--seed 2``) of release 1.1 was run.
