top-18-release: release 1.2 from a clean clone of 598fc94
==========================================================

``make signoff RELEASE=--release`` ran once from a clean clone of commit
598fc94, with an empty build folder and an empty home folder, on eight
threads for the layouts and each sign-off run and six for the other checks.
It built the slice, release 1.1's top (release 1.0's layout and ECO 1) and
the compact top (run record top-16-compact) to GDS, checked release 1.1's
routed DEFs against the releases', ran the project's own checks on both
tops, and the sign-off command with the release bars, under which an open
item fails, on the slice beside the tops' layouts and then on the two tops
one after the other (``scripts/signoff.sh``; run record top-17-release says
why not side by side). It started at 14:43 and ended at 18:26, 3 hours 43
minutes later::

  pass  slice_layout (109 s)
  pass  slice_views (20 s)
  pass  top_layout (232 s)
  pass  top_eco_start (0 s)
  pass  top_eco (98 s)
  pass  top_eco_release (0 s)
  pass  top_compact_layout (282 s)
  pass  scan_cells (1 s)
  pass  fourstate (0 s)
  pass  top_flat_timing_compact (80 s)
  pass  top_flat_timing_eco1 (83 s)
  pass  top_scan_shift_compact (6 s)
  pass  top_power_sources_compact (10 s)
  pass  top_flat_timing_bad_input (17 s)
  pass  top_scan_shift_eco1 (5 s)
  pass  top_spine_wires_compact (9 s)
  pass  top_power_sources_eco1 (8 s)
  pass  top_spine_wires_eco1 (9 s)
  pass  slice_signoff (1457 s)
  pass  slice_targets (8 s)
  pass  slice_scan_shift (1 s)
  pass  top_signoff_eco1 (6226 s)
  pass  top_targets_eco1 (12 s)
  pass  top_signoff_compact (5509 s)
  pass  top_targets_compact (11 s)
  25 passed, 0 failed

  SIGNOFF PASS tsd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tsd_top_eco1: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS tsd_top_compact: 31 passed; not applicable: frozen, antenna, rebuilt

``make views`` then ran in the same clone in 3 minutes 18 seconds (18:28
to 18:31) and passed::

  compare_port_slack: tsd_slice func slow: 381 ports, largest difference 0.000 ps (setup at VDD), pass
  compare_port_slack: tsd_top func slow: 985 ports, largest difference 0.000 ps (setup at VDD), pass
  top_model: pass
  views: check-handoff-sdc-damaged failed on its damaged input, as it must
  views: check-top-model-bad failed on its damaged input, as it must
  views: check-top-model-driven-bad failed on its damaged input, as it must
  views: mesh-pin-table-bad-input failed on its damaged input, as it must

It wrote the hand-off of the slice and of both tops (``build/handoff``:
``tsd_top`` from ECO 1's database, ``tsd_top_compact`` from the compact
top's; each with GDS, LEF cut to its L outline, Liberty for three corners,
netlist, SPEF, SDC a mode and corner, and the scan chain listing) and a
``MANIFEST`` of checksums. The stand-alone SDC of each level, mode and
corner read back within 0.000 ps of the project's SDC at every port. The
top's model against its routed top, mesh ports, tolerance 7.2 ps, largest
difference over the groups:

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

Release 1.1's hand-off LEF equals that of release 1.1's clean-clone build
(52d0ff7) byte for byte, and the compact top's equals that of the
clean-clone build of cb0d982. The mesh pin table, written from both tops'
LEFs from the notch's inner corner, equals the committed
``doc/mesh_pins.rst``.

The run did not record its figures. The ``record`` check compared them with
``runs/signoff.csv`` and passed on all three: 22 figures of the slice, 29
of release 1.1's top (the record run of top-14-eco1) and 29 of the compact
top (the record run of top-16-compact). The rebuilt release 1.0 and
release 1.1 DEFs equal the releases' (``top_eco_start``,
``top_eco_release``: ``6_final.def: OK`` against ``eco/``'s checksums), and
the compact top's routed DEF and final netlist equal those of the working
build of top-16-compact and of the clean-clone build of cb0d982 byte for
byte.

Memory
------

Used memory, read every 30 seconds, stayed at or below 36.7 GB of the
machine's 47 GB for the whole run, with the two second DRC draws below
running beside it, one after the other, on six threads. Each draw was to
be stopped if free memory fell below 7 GB, and its processes were marked
as the first for the kernel to end; neither was stopped. The largest
single process was a Python process of 18.2 GB at 15:36, during release
1.1's sign-off run; during the compact top's run used memory went up to
33.1 GB (17:09, with an OpenROAD process of 15.1 GB), against 48 GB when
both tops ran side by side in top-17-release.

Release 1.1's top
-----------------

Its sign-off run took 6,226 s (104 minutes), from 15:10. ``frozen``
compared the ECO's database with the rebuilt release 1.0 DEF, with ports,
pins, pin order, outline, clock tree, logic and placement kept::

  PASS  frozen       7 of 7 items passed, 504 s
  cells_added 126, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 252

``goals`` passed 6 of 6, the raised hold goal among them::

  setup_slack_ns   0.12858 (at least 0.10506)
  hold_slack_ns    0.008454 (at least 0.0072)
  cells_added      126 (at most 126)
  die_area_um2     2.3224e+05 (at most 2.3224e+05)

The mutant draw caught 30 of 30 and 19 of 20, with control mutant 102 (the
start-up credit return of a slice's input queue) surviving, as in release
1.1's draw. The DRC drew 479 of the die's 2,392 windows with the default
seed, as release 1.1's run did. ``make top-targets`` passed: skew through
both levels 53.0 ps at SS and 42.2 ps at FF, insertion 475.7 ps, SLVT
share 0.9%, drop of both levels 1.5%.

The compact top
---------------

Its sign-off run took 5,509 s (92 minutes), from 16:54. Its figures equal
those of the record run of top-16-compact and of the compact top's run in
the clean-clone build of cb0d982 (setup +130.5 ps, hold +14.3 ps,
393.98 mW, 724,316 um of wire, 50,886 cells placed, drop 1.431% on VDD),
and ``record`` compared 29 of them. ``goals`` passed 6 of 6::

  die_area_um2     2.1382e+05 (at most 2.3224e+05)   the locked limit
  die_area_um2     2.1382e+05 (at most 2.1382e+05)   the compact outline's goal
  setup_slack_ns   0.13049 (at least 0.10506)
  hold_slack_ns    0.014281 (at least 0.0072)

The mutant draw caught 30 of 30 and 19 of 20, with the same survivor,
control mutant 102. The DRC drew 442 of the die's 2,208 windows with the
default seed. ``make top-targets TOP_FINAL_VARIANT=compact`` passed: skew
through both levels 50.4 ps at SS and 49.2 ps at FF, insertion 471.5 ps,
SLVT share 1.5%, drop of both levels 1.6%.

The project's checks
--------------------

Flat timing of both tops, each of the four pairs of mode and corner, held
every slice's budget on the late and the early side (``make
top-flat-timing``), and its damaged input failed with 13 misses, as it
must. The shift simulation passed all 73 chains of each top (longest 721
flops, 15,242 bits compared on the compact top, none wrong), and the
four-state start passed (615 cycles, no unknown control output). The feed
points written from each routed top equal the committed files (``make
check-power-sources``). The spine wire count of the compact top's routed DEF
reads 1,579 vertical wires on M3, M5 and M7 together at its fullest cut
(y = 160 um), which need 63.9 um with R9's margin, and 615 on M5 alone,
which need 76.8 um; the spine is 88.896 um.

DRC windows
-----------

The sign-off DRC draws about a fifth of a die's windows. A second draw of
the compact top (``signoff run signoff/tsd_top_compact.toml --only drc
--seed 2 -j 6``, in the working build, whose routed DEF equals the
release build's) ran from 15:11 to 16:47 beside this run and passed::

  PASS  drc          3 of 3 items passed, 5774 s
          note: the deck ran on 442 of the die's 2208 windows; --seed draws others

``scripts/drc_windows.py``, given this run's default draw and the second
draw, told 434 and 435 windows apart
(pairs of files it could not separate fall in one window): 265 lie in both
draws, 604 were checked by either, and 1,604 of the bounding box's 2,208,
the notch's among them, by neither. Both draws took most of their windows
in columns 20 to 27, over the spine. By row, the windows checked by neither::

  row 0: columns 0 1 2 4 5 6 8 10 11 12 14 16 17 18 19 20 21 22 24 25 26 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 1: columns 0 1 2 3 4 5 7 10 11 12 14 15 16 19 20 21 22 23 24 25 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 2: columns 0 1 2 3 4 5 6 7 10 11 13 14 15 16 17 18 19 20 21 22 24 25 26 27 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 3: columns 0 3 7 8 11 12 13 14 16 17 18 19 20 21 22 23 25 26 27 28 33 34 35 36 37 39 41 42 43 44 46 47
  row 4: columns 0 1 3 6 7 8 9 10 11 12 13 14 15 17 18 19 20 21 23 24 26 28 31 33 34 35 36 37 38 39 40 41 42 43 44 45
  row 5: columns 0 2 6 7 8 9 10 12 13 14 17 18 20 21 28 32 33 34 37 38 39 41 44 45 47
  row 6: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 17 18 19 20 29 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 7: columns 0 1 3 4 5 6 7 9 10 12 13 14 15 16 17 18 19 29 30 33 34 36 37 38 39 40 41 42 43 46 47
  row 8: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 17 18 28 29 30 32 33 34 35 36 38 39 40 41 42 43 46 47
  row 9: columns 0 1 2 3 4 5 7 8 9 10 12 13 14 15 16 17 18 28 29 32 33 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 10: columns 0 1 2 3 4 5 6 7 9 11 12 13 14 15 16 17 18 20 28 30 31 33 34 35 36 37 38 40 41 43 46 47
  row 11: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 12: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 16 18 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 13: columns 0 1 2 4 5 6 9 10 11 12 13 15 16 17 18 19 31 32 33 35 36 38 39 40 41 42 43 45 46 47
  row 14: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 17 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 15: columns 0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 29 31 32 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 16: columns 0 1 2 4 5 6 8 9 10 12 13 14 15 16 17 18 29 31 33 35 36 37 38 39 41 42 43 45 46 47
  row 17: columns 0 1 3 4 5 6 9 10 11 12 13 15 16 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 18: columns 0 1 3 4 5 6 7 8 9 10 12 13 14 15 17 18 28 30 31 33 34 35 36 37 38 40 41 42 43 45 46 47
  row 19: columns 0 1 2 4 5 6 7 8 9 10 11 12 13 14 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 20: columns 0 2 3 5 6 7 10 11 12 13 14 15 16 17 18 29 30 31 32 33 34 35 36 38 39 40 43 44 45 46
  row 21: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 16 17 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 22: columns 0 1 2 4 5 6 7 9 10 11 12 13 14 15 16 18 28 29 30 31 32 33 34 36 37 38 41 42 43 44 45 46 47
  row 23: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 17 28 30 31 32 33 34 36 37 38 40 41 42 43 45 46 47
  row 24: columns 0 1 2 3 4 5 6 8 9 10 12 13 16 17 18 19 29 31 32 34 35 37 38 40 41 42 43 45 46 47
  row 25: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16 18 19 28 30 31 32 33 34 35 36 37 38 39 41 42 43 44 45 46 47
  row 26: columns 0 1 3 4 5 6 8 9 10 13 14 15 16 17 18 19 30 31 32 33 34 35 37 38 39 40 41 42 43 44 45 46 47
  row 27: columns 0 1 2 3 4 5 6 8 9 10 11 12 14 15 17 18 28 29 30 33 35 36 37 38 39 41 42 43 44 45 46 47
  row 28: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 18 29 30 31 32 35 36 37 38 40 41 42 43 44 45 46 47
  row 29: columns 0 1 4 5 6 7 8 9 11 12 13 15 16 17 18 29 30 31 33 34 35 36 38 41 42 43 44 46 47
  row 30: columns 0 1 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17 19 28 29 30 31 33 35 37 39 40 41 42 43 44 45 46
  row 31: columns 1 2 3 5 6 7 8 9 10 11 12 13 15 16 17 19 29 30 31 33 34 35 36 37 38 39 40 42 44 47
  row 32: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 16 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 33: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 16 17 18 19 20 21 22 24 25 26 27 28 29 30 31 32 33 35 36 38 40 41 42 43 46 47
  row 34: columns 0 1 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 21 22 23 24 25 26 27 28 29 30 33 34 35 37 38 40 41 42 43 44 46 47
  row 35: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 21 22 23 24 28 29 30 31 32 33 34 35 36 37 38 41 42 43 44 45 46 47
  row 36: columns 0 1 3 4 5 6 7 8 9 10 11 12 13 17 18 19 21 22 23 24 25 29 30 31 32 34 36 37 38 39 40 41 42 43 45 46 47
  row 37: columns 0 1 2 4 5 6 8 9 10 12 13 14 15 16 17 18 19 21 22 23 24 25 26 29 30 32 33 35 36 37 38 39 40 41 42 43 45 46 47
  row 38: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 21 24 25 29 30 31 32 33 35 36 37 38 39 40 41 42 43 46 47
  row 39: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 21 22 25 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 45 46 47
  row 40: columns 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 18 19 22 23 24 26 27 28 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 46 47
  row 41: columns 0 1 2 3 4 5 6 8 10 11 12 13 14 15 16 17 18 21 22 23 24 25 27 28 29 30 32 34 35 36 37 38 39 40 41 43 44 45 47
  row 42: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 21 22 23 24 25 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 43: columns 0 1 4 5 6 7 9 11 12 15 16 17 18 19 20 22 23 25 26 28 30 31 32 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 44: columns 0 1 2 3 4 5 6 7 8 9 10 13 14 15 16 18 19 20 21 23 25 26 27 29 30 31 32 33 35 36 37 38 41 42 43 46 47
  row 45: columns 0 1 4 5 6 7 8 9 10 11 13 14 15 16 17 18 20 24 27 28 29 30 31 32 33 36 38 39 41 42 43 44 45 46 47

A second draw of release 1.1's top (``signoff run
signoff/tsd_top_eco1.toml --only drc --seed 2 -j 6``, run in the release
clone on its GDS, with its own output folder) ran from 16:55 to 18:27 and
passed::

  PASS  drc          3 of 3 items passed, 5564 s
          note: the deck ran on 479 of the die's 2392 windows; --seed draws others

With the release run's default draw, ``scripts/drc_windows.py`` told 467
and 471 windows apart: 238 lie in both draws, 700 were checked by either,
and 1,692 of the 2,392 by neither. Of the two windows that hold some of ECO
1's buffers and that release 1.1's draw left out, row 1 of column 32 is now
checked and row 0 of column 32 is not. By row, the windows checked by
neither::

  row 0: columns 0 1 2 4 5 6 8 10 11 12 14 16 17 18 19 20 21 22 25 26 27 28 29 30 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51
  row 1: columns 0 1 2 3 4 5 7 10 11 12 14 15 16 19 20 21 22 23 24 25 27 28 29 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51
  row 2: columns 0 1 2 3 4 5 6 7 10 11 13 14 15 16 17 18 19 20 21 22 24 25 26 27 28 29 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51
  row 3: columns 0 3 7 8 11 12 13 14 16 17 18 19 20 21 22 23 25 26 27 28 36 37 39 41 42 43 44 46 47 48 49 51
  row 4: columns 0 1 3 7 8 9 10 11 12 13 14 15 17 18 20 21 23 24 26 28 33 34 35 36 37 38 39 40 41 43 44 45 48 50
  row 5: columns 0 2 6 7 8 9 10 12 13 14 17 18 20 21 22 23 24 26 27 28 33 37 38 39 41 44 45 47 48 49 50 51
  row 6: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 17 18 19 20 22 23 24 25 33 34 35 36 37 38 40 42 43 45 46 47 48 49 50 51
  row 7: columns 0 1 3 4 5 6 7 9 10 12 13 14 15 16 17 18 19 22 24 27 29 33 34 36 37 38 40 41 42 45 46 47 48 49 50 51
  row 8: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 15 17 18 19 20 24 25 26 27 28 29 30 33 34 35 36 38 39 40 41 42 45 46 47 48 49 50 51
  row 9: columns 0 1 2 3 4 5 7 8 9 10 12 13 14 15 16 17 18 20 21 24 25 26 27 28 33 35 36 37 38 39 40 41 43 44 45 46 47 48 49 50 51
  row 10: columns 1 2 3 4 5 6 7 9 11 12 13 14 15 16 17 18 19 20 21 22 23 25 27 28 33 34 35 36 37 38 40 41 42 43 47 48 49 50
  row 11: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 16 17 18 21 23 24 26 27 33 34 35 36 37 38 39 40 41 42 44 45 46 47 48 49 50 51
  row 12: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 16 18 21 33 34 35 36 37 38 40 42 44 45 46 47 48 50 51
  row 13: columns 0 1 2 4 5 6 9 10 11 12 13 16 18 19 20 21 22 23 24 33 35 36 38 39 40 41 42 44 45 46 47 49 50 51
  row 14: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 17 18 20 21 22 23 25 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 50 51
  row 15: columns 0 1 2 3 4 5 6 8 9 11 12 13 14 15 16 17 18 19 20 21 22 34 35 36 37 38 39 40 41 42 43 45 46 47 49 50 51
  row 16: columns 0 1 2 4 5 6 9 12 13 14 15 16 17 18 19 20 24 33 35 36 37 38 39 41 42 43 45 46 47 48 49 50 51
  row 17: columns 0 1 3 4 5 6 9 10 11 12 13 15 16 18 20 21 33 34 35 36 37 38 39 40 41 42 43 45 46 47 48 49 50 51
  row 18: columns 0 1 3 4 5 6 7 8 9 10 12 13 14 15 17 18 19 21 22 33 34 35 37 40 41 42 43 45 46 47 48 50 51
  row 19: columns 0 1 2 4 5 6 7 8 9 10 11 12 13 14 16 17 18 21 22 33 34 35 36 37 38 39 40 41 42 45 46 47 49 50 51
  row 20: columns 0 2 3 5 6 7 10 11 12 13 14 15 16 17 18 19 20 21 33 34 35 36 38 39 40 42 43 44 45 47 48 49 50 51
  row 21: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 16 17 33 34 35 36 37 38 40 41 42 43 44 45 46 47 48 49 51
  row 22: columns 0 1 2 4 5 6 7 9 10 11 12 13 14 15 16 18 33 34 36 37 39 41 42 44 45 46 47 48 49 50 51
  row 23: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 17 33 34 36 37 38 40 41 42 44 45 46 47 48 50 51
  row 24: columns 0 1 2 3 4 5 6 8 9 10 12 13 18 19 21 34 35 37 38 40 41 42 45 46 47 48 49 50 51
  row 25: columns 0 1 2 3 4 5 6 7 9 10 12 13 14 15 16 18 19 20 33 34 35 36 37 38 39 41 42 43 44 45 46 47 48 49 50 51
  row 26: columns 0 1 3 4 5 6 8 9 14 15 16 17 18 19 20 33 34 35 36 38 39 40 41 42 43 45 46 47 48 49 50 51
  row 27: columns 0 1 2 3 4 5 6 8 9 10 11 12 14 15 17 18 20 33 35 36 37 38 39 40 42 43 44 45 46 47 50 51
  row 28: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 18 20 32 35 36 37 38 41 42 43 44 45 46 47 48 49 50 51
  row 29: columns 0 1 4 5 6 7 8 9 11 12 13 15 16 17 18 20 25 26 33 34 35 36 38 40 42 43 45 46 47 49 50 51
  row 30: columns 0 1 2 3 4 7 8 9 10 11 12 13 14 15 16 17 19 20 21 23 25 26 28 31 33 35 37 39 40 41 43 44 45 46 48 51
  row 31: columns 1 2 3 5 6 7 8 9 10 11 12 13 15 16 17 21 22 23 25 27 28 29 30 31 33 34 35 36 37 38 39 40 42 44 47 49 50 51
  row 32: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 16 21 26 29 30 31 33 34 35 36 37 38 39 40 41 42 43 45 46 47 48 49 50 51
  row 33: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 16 17 18 19 20 21 25 26 27 28 29 33 35 36 39 40 41 42 45 46 47 48 49 50 51
  row 34: columns 0 1 3 4 5 6 7 9 10 11 12 14 15 16 17 18 20 21 22 23 24 25 26 27 29 30 33 34 35 37 38 40 41 42 43 45 46 47 50 51
  row 35: columns 0 1 2 4 5 6 8 9 10 12 14 15 16 17 18 20 22 24 27 28 29 30 31 32 33 34 35 36 37 40 42 43 44 45 46 47 48 49 50 51
  row 36: columns 0 1 3 4 5 6 7 8 9 10 11 12 13 17 18 19 20 21 22 23 25 26 29 30 36 37 38 39 40 41 42 45 46 47 48 50 51
  row 37: columns 0 1 2 4 5 6 8 9 11 12 13 14 15 16 17 18 19 21 22 24 26 27 28 29 30 32 33 35 36 37 38 39 40 42 44 45 46 47 50 51
  row 38: columns 0 1 2 3 4 5 6 7 8 9 10 11 13 14 15 16 17 18 21 25 26 29 30 31 33 35 36 37 38 39 40 41 42 45 46 47 49 50 51
  row 39: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 21 22 25 26 27 28 29 30 31 33 34 35 36 37 39 41 42 43 44 45 46 47 48 49 50 51
  row 40: columns 1 2 3 4 5 6 7 8 9 10 11 12 13 16 18 23 24 26 27 28 30 31 33 34 35 36 37 38 40 41 42 43 44 46 47 49 50
  row 41: columns 0 2 3 4 5 6 8 10 11 13 14 15 16 17 18 20 21 23 24 25 27 28 34 35 37 38 40 41 42 43 44 45 47 48 51
  row 42: columns 0 1 3 4 5 6 8 9 10 12 13 14 15 16 17 18 20 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 44 45 46 47 48 49 50 51
  row 43: columns 0 1 4 5 6 7 9 11 12 15 16 17 18 19 20 22 23 25 26 28 30 32 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 50 51
  row 44: columns 0 1 3 4 5 6 7 8 9 10 13 14 15 16 18 19 20 21 23 26 27 29 30 32 33 35 36 37 38 40 42 44 45 46 47 49 50 51
  row 45: columns 0 1 4 5 6 7 8 9 10 11 13 14 15 16 17 18 20 21 22 27 29 30 32 33 36 38 39 40 42 43 44 45 46 47 50 51

Not run
-------

* The two tops' sign-off runs did not run side by side: in top-17-release
  they ran out of the machine's memory twice, and ``scripts/signoff.sh``
  runs them one after the other.
* No ``--seed 2`` draw of the mutants or of the slice's DRC was run for
  this release; the second draws above are of the tops' DRC only.
* The configuration of release 1.0's database (``signoff/tsd_top.toml``)
  is not part of ``make signoff`` and was not run.
* CI was not run in the release clone; CI on 598fc94 passed in 989 s when
  the commit landed.
