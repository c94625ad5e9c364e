top-17-release: release 1.2 from a clean clone of cb0d982
==========================================================

``make signoff RELEASE=--release`` ran from a clean clone of commit cb0d982,
with an empty build folder and an empty home folder, on eight threads for
the layouts and each sign-off run and six for the other checks. It built the
slice, release 1.1's top (release 1.0's layout and ECO 1) and the compact top
(run record top-16-compact) to GDS, checked release 1.1's routed DEFs
against the releases', ran the project's own checks on both tops, and the
sign-off command with the release bars, under which an open item fails, on
the slice and then on both tops side by side.

The first attempt
-----------------

The first run of this commit started at 11:15 and was stopped at 12:08. Its
build steps and both tops' checks passed, and so did the slice's sign-off
run, but the compact top's sign-off run was killed by the kernel 14 minutes
in, when memory ran out::

  FAIL  top_signoff_compact (827 s), last lines of build/signoff-steps/top_signoff_compact.log:
        Killed
        make[1]: *** [/work/rel-cb0d982/flow/top/top.mk:302: top-signoff] Error 137

Beside the two tops' sign-off runs, a ``--seed 2`` DRC run of the compact
top was going in the working build. Together they took the machine's 47 GB
(used memory read 43 GB a minute before; the largest process, release 1.1's
sign-off run, held 10 GB). The run was stopped, and the second run below started at 12:08
with nothing else on the machine. The ``--seed 2`` DRC run was stopped as
well, at 257 of its 442 windows, and left no verdict.

The second run
--------------

The second run started at 12:08 with nothing else on the machine::

  pass  slice_layout (122 s)
  pass  slice_views (15 s)
  pass  top_layout (223 s)
  pass  top_eco_start (0 s)
  pass  top_eco (92 s)
  pass  top_eco_release (1 s)
  pass  top_compact_layout (243 s)
  pass  scan_cells (1 s)
  pass  fourstate (1 s)
  pass  top_flat_timing_compact (83 s)
  pass  top_scan_shift_compact (8 s)
  pass  top_flat_timing_eco1 (93 s)
  pass  top_power_sources_compact (9 s)
  pass  top_spine_wires_compact (10 s)
  pass  top_flat_timing_bad_input (19 s)
  pass  top_scan_shift_eco1 (6 s)
  pass  top_power_sources_eco1 (16 s)
  pass  top_spine_wires_eco1 (17 s)
  pass  slice_signoff (1422 s)
  pass  slice_targets (7 s)
  pass  slice_scan_shift (1 s)
  FAIL  top_signoff_compact (1161 s), last lines of build/signoff-steps/top_signoff_compact.log:
        ERROR routing      5 of 6 items passed, 1065 s
                error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 186 STEP 2428 ;; ...
        Killed

  SIGNOFF PASS tsd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both tops' sign-off runs started at 12:36. Used memory, read every 30
seconds, went up to 45 GB four times in their first 18 minutes and to 48 GB
at 12:54, when the kernel killed a
routing tile of the compact top's run (15 GB) and then that run's own
process (14.6 GB); release 1.1's run held 10 GB. Release 1.1's run had
passed 16 checks by then, ``frozen`` among them (7 of 7, the ECO's 126 cells
and nothing else against the rebuilt release 1.0 DEF), and ``slack``,
``electrical``, ``bench``, ``coverage`` and ``gatesim``. It was stopped at
12:56, so that the compact top's run could have the machine alone: about
100 minutes were left of the session's time for landing, not enough for
both runs one after the other.

The rebuilt release 1.0 and release 1.1 DEFs equal the releases'
(``top_eco_start``, ``top_eco_release``), and the compact top's routed DEF
and final netlist equal those of the working build of top-16-compact byte
for byte, although that was built on four threads and this on eight.

The compact top alone
---------------------

In the same clean-clone build, ``make top-signoff TOP_FINAL_VARIANT=compact
TOP_THREADS=8 TOP_SIGNOFF_ARGS=--release`` started at 12:56 with nothing
else running but ``make views``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  placement    4 of 4 items passed, 71 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  crossings    7 of 7 items passed, 155 s
  PASS  equiv        6 of 6 items passed, 198 s
  PASS  grid         7 of 7 items passed, 330 s
  PASS  bench        16 of 16 items passed, 487 s
  PASS  parasitics   3 of 3 items passed, 490 s
  PASS  electrical   13 of 13 items passed, 490 s
  PASS  slack        36 of 36 items passed, 497 s
  PASS  corners      11 of 11 items passed, 505 s
  PASS  macros       7 of 7 items passed, 581 s
  PASS  coverage     3 of 3 items passed, 693 s
  PASS  rtl          7 of 7 items passed, 793 s
  PASS  lvs          7 of 7 items passed, 1082 s
  PASS  power        4 of 4 items passed, 1094 s
  PASS  routing      6 of 6 items passed, 1658 s
  PASS  gatesim      24 of 24 items passed, 1933 s
  PASS  ir           2 of 2 items passed, 2058 s
  PASS  exceptions   3 of 3 items passed, 2901 s
  PASS  clocks       16 of 16 items passed, 2901 s
  PASS  constrained  19 of 19 items passed, 2902 s
  PASS  sdc          21 of 21 items passed, 2903 s
  PASS  mutants      2 of 2 items passed, 3338 s
  PASS  drc          3 of 3 items passed, 5188 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 5 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS tsd_top_compact: 31 passed; not applicable: frozen, antenna, rebuilt

It ended at 14:23, 86 minutes after it started, with the largest process
at 15.4 GB. Its figures equal the record run's of top-16-compact (setup
+130.5 ps, hold +14.3 ps, 393.98 mW, 724,316 um of wire, 50,886 cells
placed), and ``record`` compared 29 of them. ``goals`` passed the die at
213,821.13 um2 against 213,821.14, setup and hold against 105.1 and 7.2 ps.
The mutant draw caught 30 of 30 and 19 of 20, the survivor being control
mutant 102 (the start-up credit return of a slice's input queue), as in
release 1.1's draw. ``make top-targets TOP_FINAL_VARIANT=compact`` then
passed in the same build: skew 50.4 ps at SS and 49.2 ps at FF, insertion
471.5 ps, SLVT 1.5%, drop of both levels 1.6%.

``make views`` passed in the same build in three and a half minutes, with
the hand-off of the slice and of both tops::

  compare_port_slack: tsd_top func slow: 985 ports, largest difference 0.000 ps (setup at VDD), pass
  views: check-handoff-sdc-damaged failed on its damaged input, as it must
  views: check-top-model-bad failed on its damaged input, as it must
  views: check-top-model-driven-bad failed on its damaged input, as it must
  views: mesh-pin-table-bad-input failed on its damaged input, as it must

The top's model against its routed top, mesh ports, tolerance 7.2 ps,
largest difference over the groups:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1's top, SS and FF
     - compact top, SS and FF
   * - as written (``check-top-model``)
     - 1.3 ps, 0.6 ps
     - 1.3 ps, 0.6 ps
   * - with the ``BUFx4_ASAP7_75t_L`` driver (``check-top-model-driven``)
     - 4.3 ps, 3.7 ps
     - 1.0 ps, 0.5 ps

Release 1.1's hand-off LEF equals release 1.1's byte for byte, and the mesh
pin table, written from both tops' LEFs from the notch's inner corner,
equals the committed one (``make mesh-pin-table``).

CI in a clean copy of cb0d982 with an empty home folder passed its 12
steps in 18 minutes, beside the first run.

Figures
-------

The compact top's sign-off figures in this build equal those of the record
run of top-16-compact, whose routed DEF is the same; the ``record`` check
compared them (see above). The before-and-after table against release 1.1
is in run record top-16-compact.

The sign-off DRC drew 442 windows of the compact die's 48 by 46;
``scripts/drc_windows.py`` told 434 of them apart (four pairs at the die's
edges it could not separate). The ``--seed 2`` draw in the working build
stopped at 257 of its 442 windows and gave no verdict, so 1,774 windows of
the bounding box, the notch's among them, were checked by neither draw. By
row (``drc_windows.py``, the default draw's folder given twice)::

  row 0: columns 0 1 2 3 4 5 6 7 8 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 1: columns 0 1 2 3 4 5 6 7 8 10 11 12 14 15 16 17 18 19 20 21 22 23 24 25 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 2: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 19 20 21 22 24 25 26 27 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 3: columns 0 3 6 7 8 9 10 11 12 13 14 16 17 18 19 20 21 22 23 25 26 27 28 29 33 34 35 36 37 39 41 42 43 44 46 47
  row 4: columns 0 1 3 6 7 8 9 10 11 12 13 14 15 17 18 19 20 21 23 24 26 28 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 5: columns 0 1 2 6 7 8 9 10 12 13 14 15 17 18 19 20 21 28 30 32 33 34 35 36 37 38 39 41 44 45 47
  row 6: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 17 18 19 20 29 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 7: columns 0 1 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 19 23 29 30 33 34 36 37 38 39 40 41 42 43 44 45 46 47
  row 8: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 17 18 28 29 30 32 33 34 35 36 38 39 40 41 42 43 45 46 47
  row 9: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 27 28 29 30 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 10: columns 0 1 2 3 4 5 6 7 9 11 12 13 14 15 16 17 18 20 28 29 30 31 32 33 34 35 36 37 38 39 40 41 43 44 46 47
  row 11: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 12: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 28 29 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 13: columns 0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 28 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 14: columns 0 1 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 27 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 15: columns 0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 28 29 30 31 32 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 16: columns 0 1 2 4 5 6 7 8 9 10 12 13 14 15 16 17 18 29 30 31 33 34 35 36 37 38 39 40 41 42 43 45 46 47
  row 17: columns 0 1 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 18: columns 0 1 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 28 30 31 32 33 34 35 36 37 38 39 40 41 42 43 45 46 47
  row 19: columns 0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 20: columns 0 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 29 30 31 32 33 34 35 36 38 39 40 41 43 44 45 46 47
  row 21: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 19 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 22: columns 0 1 2 4 5 6 7 9 10 11 12 13 14 15 16 18 19 28 29 30 31 32 33 34 36 37 38 39 40 41 42 43 44 45 46 47
  row 23: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 28 30 31 32 33 34 35 36 37 38 40 41 42 43 44 45 46 47
  row 24: columns 0 1 2 3 4 5 6 8 9 10 12 13 15 16 17 18 19 28 29 31 32 34 35 37 38 40 41 42 43 44 45 46 47
  row 25: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 19 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 26: columns 0 1 3 4 5 6 7 8 9 10 11 13 14 15 16 17 18 19 30 31 32 33 34 35 37 38 39 40 41 42 43 44 45 46 47
  row 27: columns 0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 28 29 30 33 35 36 37 38 39 41 42 43 44 45 46 47
  row 28: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 18 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 29: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 15 16 17 18 29 30 31 32 33 34 35 36 38 40 41 42 43 44 46 47
  row 30: columns 0 1 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17 19 28 29 30 31 32 33 35 36 37 39 40 41 42 43 44 45 46
  row 31: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 44 47
  row 32: columns 0 1 3 4 5 6 7 8 9 10 11 12 13 14 15 16 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 33: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 17 18 19 20 21 22 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 46 47
  row 34: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 19 21 22 23 24 25 26 27 28 29 30 31 33 34 35 37 38 39 40 41 42 43 44 45 46 47
  row 35: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 21 22 23 24 28 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 45 46 47
  row 36: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 16 17 18 19 20 21 22 23 24 25 26 29 30 31 32 34 36 37 38 39 40 41 42 43 45 46 47
  row 37: columns 0 1 2 3 4 5 6 8 9 10 12 13 14 15 16 17 18 19 21 22 23 24 25 26 29 30 31 32 33 35 36 37 38 39 40 41 42 43 45 46 47
  row 38: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 21 22 23 24 25 26 28 29 30 31 32 33 35 36 37 38 39 40 41 42 43 46 47
  row 39: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 17 18 19 21 22 23 24 25 26 27 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 45 46 47
  row 40: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 17 18 19 21 22 23 24 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 41: columns 0 1 2 3 4 5 6 7 8 10 11 12 13 14 15 16 17 18 21 22 23 24 25 26 27 28 29 30 32 33 34 35 36 37 38 39 40 41 43 44 45 47
  row 42: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 21 22 23 24 25 26 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 43: columns 0 1 4 5 6 7 9 10 11 12 13 14 15 16 17 18 19 20 22 23 24 25 26 28 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 44: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 25 26 27 28 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 46 47
  row 45: columns 0 1 4 5 6 7 8 9 10 11 13 14 15 16 17 18 20 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47

Not run
-------

* No single ``make signoff RELEASE=--release`` has signed off all three
  configurations: release 1.2 is not made. Commit 6a84f47 runs the two
  tops' sign-off runs one after the other; its release run was not started.
* Release 1.1's top was not signed off again in this build: its run was
  stopped after 16 passed checks, and ``goals`` with the raised hold goal
  (7.2 ps) did not run.
* The compact top's ``--seed 2`` draw of DRC (and of mutants) gave no
  verdict.
