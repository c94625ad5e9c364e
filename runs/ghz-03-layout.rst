ghz-03-layout: the 1 GHz grade laid out and signed off
======================================================

The grade ``ghz`` is release 1.2's design with ``core_clk`` at 1.000 ns
(*Plan*, section 1 GHz grade). Re-timed with no change, release 1.2's
layouts miss setup by 43.4 ps in the slice and 58.5 ps at the top and in
flat timing (run record ghz-01-retime). This record covers the grade's
layouts in the working build, the levers in the order they were taken, and
the record runs of both sign-off configurations. Layouts ran at eight
threads, the slice's sign-off run at six and the top's at eight.

Layouts
-------

Each level is the flow variant ``ghz`` of release 1.2's scripts, with the
grade's settings (``flow/grades.mk``). The first layouts took only the new
period: synthesis at 1.000 ns and the repairs against it, with the kit's
wire estimate and budgets of 800 ps in and 700 ps out. Both closed at the
flow's own report.

.. list-table::
   :header-rows: 1

   * - layout
     - slice setup / hold (ps)
     - top setup / hold (ps)
     - notes
   * - new period only
     - +19.2 / +2.6
     - +37.0 / +14.5
     - the top's routed hold repair added 345 buffers
   * - with the fitted wire estimate and the budgets of section 1 GHz grade
     - +23.9 / +8.7
     - +47.1 / +14.5
     - 589 routed hold buffers, hold 1.5 ps before them
   * - the top with the builder's skew bound at 10 ps (study ``ghz_skew10``)
     -
     - +46.1 / +14.6
     - 2,426 more cells, 29 ps more insertion, skew 65.0 ps; not kept
   * - the top with 1.6 um mesh straps (study ``ghz_w16``)
     -
     -
     - drop 1.68% on VDD at 1 GHz power; not kept

These figures are the flow's, from its estimate after detailed routing with
the flow's extraction. The budgets by port group came from flat timing of
the first layouts (*Partition budgets*, section 1 GHz grade): the inputs
used at most 603 ps outside, the scan inputs 682 ps and the outputs 184 ps
inside. Lowering the input budget from 800 to 700 ps gave the slice 100 ps
more inside and closed its ring node's ``cfg_in`` path, the one slice port
that missed in ghz-01-retime.

The classes of ghz-01-retime, timed again with ``make ghz-retime`` on the
grade's routed layouts, have no failing endpoint left::

  retime: slice slow setup worst 26.1 ps, total 0.0 ps, 0 failing endpoints
  retime: slice fast hold worst 8.7 ps, total 0.0 ps, 0 failing endpoints
  retime: top slow setup worst 66.9 ps, total 0.0 ps, 0 failing endpoints
  retime: top fast hold worst 14.5 ps, total 0.0 ps, 0 failing endpoints
  retime: flat slow setup worst 54.1 ps, total 0.0 ps, 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 at 1.000 ns: failing, worst (ps)
     - the grade
     - levers that moved it
   * - S1 SRAM loop
     - 276, -43.4
     - 0
     - synthesis at the period, the repairs' SLVT and sizing
   * - S0 set match and accept
     - 73, -32.0
     - 0
     - the same
   * - clock gates
     - 26, -29.7
     - 0
     - the same
   * - slice ports (ring node ``cfg_in``)
     - 9, -6.8 at 800 ps (0 at 700 ps)
     - 0
     - the input budget of 700 ps
   * - scan inputs in func
     - 2, -5.3
     - 0
     - synthesis and repair; the scan inputs keep their 800 ps
   * - hub
     - 470, -58.5
     - 0
     - synthesis at the period and the repairs
   * - spine links, mesh inputs, mesh outputs
     - 0
     - 0
     - none needed

The wire estimate fitted against extraction (run record ghz-02-rc) raised
the slice's flow hold from +2.6 to +8.7 ps and its setup by 4.7 ps. At the
top it did not remove the routed hold repair: the global-route estimate
left 6.3 ps of hold on its own terms after the incremental route, the
routed top read 1.2 ps before the repair, and the repair added 589 buffers
(457 on release 1.2's compact top with the kit's estimate). On the grade's
top the estimate's hold error on the 200 worst endpoints averages 1.8 ps
and reaches 10.0 ps, both on mesh inputs. The worst endpoints before the
routed repair are the request port registers (``u_request_buffer0.port_data``
and ``u_request_buffer1.port_data``), which the global-route estimate still
read at 8.7 to 18 ps after its own repair to a 15 ps margin, and extraction
at 1.2 to 9 ps.

Three ways to meet 7.2 ps of hold before detailed routing were tried, each
a full layout of the grade's top in a study variant:

.. list-table::
   :header-rows: 1

   * - attempt
     - routed hold before the routed repair (ps)
     - hold buffers (tree, global route, routed)
     - setup (ps)
     - kept
   * - the fitted wire estimate (ghz-02-rc), margins as release 1.2
     - 1.5
     - 834, 759, 589
     - +47.1
     - yes
   * - a hold margin of 25 ps for every repair (``ghz_hm25``)
     - 9.3
     - 10,178, 1,030, 178
     - +35.4
     - no: 9,100 more cells
   * - the mesh inputs' hold timed 10 ps early by the flow alone, other
       margins as release 1.2 (a study copy of the SDC)
     - 2.2
     - 936, 863, 648
     - +47.3
     - no: no better

Only the uniform margin meets 7.2 ps before routing, at the cost of nine
thousand buffers, because thousands of short paths lie between 15 and 25 ps
at the tree's estimate. The shift on the mesh inputs alone did not raise
their registers' routed hold. The flow's own estimate at the end of global
routing, after its repair, its placement and its incremental route, reads
15.0 ps of hold on the grade's top (a hook that repaired hold once more
there found nothing to do), so the 13.5 ps between that and the routed
top's 1.5 ps is the estimate's error on those nets after detailed routing,
which the per-layer fit does not remove. The correlation script of
ghz-02-rc, run on the same ``5_1_grt.odb`` in a session of its own in mode
func, reads 6.3 ps there instead of 15.0 ps. The two differ in mode and in
the session, and so possibly in the reference register of the port budgets
(the 13 ps spread listed in the README); which of these makes the difference
was not checked. Hold of at least 7.2 ps before detailed routing is therefore
not met, and the routed repair stays in the grade's flow. It is listed open
in the README.

Clock tree
----------

The top's tree is release 1.2's: the trunk and taps by hand, the hub's tree
by the builder with a skew bound of 40 ps. That bound does not bind. The
hub comes out at 14.2 ps, and a bound of 10 ps gave 13.8 ps, with more cells
and insertion and a worse skew through both levels (65.0 against 59.2 ps at
SS), so the bound stays. Of the skew through both levels, 47 ps is the
slice's own tree, whose SRAM clock pins, each on a copy of the nearest leaf
buffer up to 47 um away, arrive about 45 ps after its registers' mean.

Sign-off
--------

``tsd_slice_ghz`` (record run, ``make slice-signoff SLICE_VARIANT=ghz
SLICE_SIGNOFF_ARGS="--out build/signoff/tsd_slice_ghz --record"``)::

  SIGNOFF PASS tsd_slice_ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=54.848 period_ns=1 setup_slack_ns=0.026333 hold_slack_ns=0.008279 ...

An earlier whole run on the first slice layout failed only ``record``,
since ``runs/signoff.csv`` had no row of the grade yet.

``tsd_top_ghz`` (record run, ``make top-signoff TOP_FINAL_VARIANT=ghz
TOP_SIGNOFF_ARGS=--record``, 84 minutes)::

  PASS  mutants      2 of 2 items passed, 3213 s
        note: survivor 102 (control): rtl/slice/tsd_slice_input_queue.v:136: '!pop' stuck at 1 in '!pop && credits_owed != 3'd0', in the logic of u_slice4.u_input_queue.credits_owed
  PASS  drc          3 of 3 items passed, 5019 s
        note: the deck ran on 442 of the die's 2208 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS tsd_top_ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's checks on the grade in the working build all passed: ``make
top-flat-timing TOP_FINAL_VARIANT=ghz`` (func SS setup +54.1 ps, FF hold
+8.7 ps, shift both corners, every budget of all eight slices on both
sides), ``make top-targets`` and ``make slice-targets`` for the grade,
``make scan-shift-slice`` (8 chains, 653 flops at most) and ``make
scan-shift-top`` (73 chains, 721 at most), ``check_floorplan.py`` on the
routed slice (20 passed), ``make spine-wires``, ``make check-power-sources``
(the grade's feed points equal the compact top's), ``make handoff-slice``
and ``make handoff-top`` with both model checks at both corners (0.7 ps as
written, 1.0 ps with the driver), and ``make mesh-pin-table`` with the
grade's LEF. The four-state start runs on the RTL, which the grades share.

Second DRC draw
---------------

A second draw of the grade's top (``signoff run signoff/tsd_top_ghz.toml
--only drc --seed 2 -j 4``, in the working build, beside the record run)
ran from 21:33 to 23:30 and passed::

  PASS  drc          3 of 3 items passed, 7030 s
          note: the deck ran on 442 of the die's 2208 windows; --seed draws others

A clean clone of b947ecd rebuilt the grade's routed DEFs equal to
the working build's byte for byte (slice SHA-256 3b53ecc8..., top
0a676b97...), so both draws stand for the commit's layout. With the record
run's default draw, ``scripts/drc_windows.py`` told 433 and 435 windows
apart: 263 lie in both draws, 605 were checked by either, and 1,603 of the
2,208 by neither. By row, the windows checked by neither::

  row 0: columns 0 1 2 4 5 6 8 10 11 12 14 16 17 18 19 20 21 22 24 25 26 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 1: columns 0 1 2 3 4 5 7 10 11 12 13 14 15 16 19 20 21 22 23 24 25 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 2: columns 0 1 2 3 4 5 6 7 10 11 13 14 15 16 17 18 19 20 21 22 24 25 26 27 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 3: columns 0 3 7 8 11 12 13 14 16 17 18 19 20 21 22 23 25 27 28 33 34 35 36 37 39 41 42 43 44 46 47
  row 4: columns 0 1 3 6 7 8 9 10 11 12 13 14 15 17 18 19 20 21 23 24 26 31 33 34 35 36 37 38 39 40 41 42 43 44 45
  row 5: columns 0 2 6 7 8 9 10 12 13 14 17 18 20 31 32 33 34 37 38 39 41 44 45 47
  row 6: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 17 18 19 20 29 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 7: columns 0 1 3 4 5 6 7 9 10 12 13 14 15 16 17 18 29 30 33 34 36 37 38 39 40 41 42 43 46 47
  row 8: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 17 18 28 29 30 32 33 34 35 36 38 39 40 41 42 43 46 47
  row 9: columns 0 1 2 3 4 5 7 8 9 10 12 13 14 15 16 17 18 28 29 32 33 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 10: columns 0 1 2 3 4 5 6 7 9 11 12 13 14 15 16 17 18 20 28 30 31 33 34 35 36 37 38 40 41 43 46 47
  row 11: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 12: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 16 18 30 31 32 33 34 35 36 37 38 41 42 43 45 46 47
  row 13: columns 0 1 2 4 5 6 9 10 11 12 13 15 16 17 18 31 32 33 35 37 38 39 40 41 42 43 45 46 47
  row 14: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 17 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 15: columns 0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 29 31 32 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 16: columns 0 1 2 4 5 6 8 9 10 12 13 14 15 16 17 18 29 31 33 35 36 37 38 39 41 42 43 45 46 47
  row 17: columns 0 1 3 4 5 6 9 10 11 12 13 15 16 17 18 28 29 30 31 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 18: columns 0 1 3 4 5 6 7 8 9 10 12 13 14 15 17 18 28 30 31 33 34 35 36 37 38 40 41 42 43 45 46 47
  row 19: columns 0 1 2 4 5 6 7 8 9 10 11 12 13 14 16 17 18 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 20: columns 0 2 3 5 6 7 10 11 12 13 14 15 16 17 18 28 29 30 31 32 33 34 35 36 38 39 40 43 44 45 46
  row 21: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 16 17 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 22: columns 0 1 2 4 5 6 7 9 10 11 12 13 14 15 16 18 28 29 30 31 32 33 34 36 37 38 41 42 43 44 45 46 47
  row 23: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 15 17 30 31 32 33 34 36 37 38 40 41 42 43 45 46 47
  row 24: columns 0 1 2 3 4 5 6 8 9 10 12 13 16 17 18 19 29 31 32 34 35 37 38 40 41 42 43 45 46 47
  row 25: columns 0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16 18 19 28 30 31 32 33 34 35 36 37 38 39 41 42 43 44 45 46 47
  row 26: columns 0 1 3 4 5 6 8 9 10 13 14 15 16 17 18 30 31 32 33 34 35 37 38 39 40 41 42 43 44 45 46 47
  row 27: columns 0 1 2 3 4 5 6 8 9 10 11 12 14 15 17 18 29 30 33 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 28: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 29 30 31 32 35 36 37 38 40 41 42 43 44 45 46 47
  row 29: columns 0 1 4 5 6 7 8 9 11 12 13 15 16 17 18 29 30 31 33 34 35 36 38 41 42 43 44 46 47
  row 30: columns 0 1 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17 19 28 29 30 31 33 35 37 39 40 41 42 43 44 45 46
  row 31: columns 1 2 3 5 6 7 8 9 10 11 12 13 15 16 17 19 21 29 30 31 33 34 35 36 37 38 39 40 42 44 47
  row 32: columns 0 1 3 4 5 6 8 9 10 11 12 13 14 15 16 21 26 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 33: columns 0 1 2 3 4 5 6 7 8 9 11 12 13 14 16 17 18 19 20 21 22 24 25 26 27 28 29 30 31 32 33 35 36 38 40 41 42 43 46 47
  row 34: columns 0 1 3 4 5 6 7 9 10 11 12 13 14 15 16 17 18 21 22 23 24 25 26 27 28 29 30 33 34 35 37 38 40 41 42 43 44 46 47
  row 35: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 21 22 24 29 30 31 32 33 34 35 36 37 38 41 42 43 44 45 46 47
  row 36: columns 0 1 3 4 5 6 7 8 9 10 11 12 13 17 18 19 21 22 23 24 25 26 29 30 31 32 34 36 37 38 39 40 41 42 43 45 46 47
  row 37: columns 0 1 2 4 5 6 8 9 10 12 13 14 15 16 17 18 21 22 23 24 26 29 30 32 33 35 36 37 38 39 40 41 42 43 45 46 47
  row 38: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 21 24 25 29 30 31 32 33 35 36 37 38 39 40 41 42 43 46 47
  row 39: columns 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 21 22 25 26 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 45 46 47
  row 40: columns 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 18 19 23 24 26 27 28 29 30 31 32 33 34 35 36 37 38 40 41 42 43 44 46 47
  row 41: columns 0 1 2 3 4 5 6 8 10 11 12 13 14 15 16 17 18 19 21 22 23 24 25 27 28 29 30 32 34 35 36 37 38 39 40 41 43 44 45 47
  row 42: columns 0 1 2 3 4 5 6 7 8 9 10 12 13 14 15 16 17 18 22 24 25 26 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 46 47
  row 43: columns 0 1 4 5 6 7 9 11 12 14 15 16 17 18 19 20 22 23 25 26 28 30 31 32 34 35 36 37 38 39 40 41 42 43 44 45 46 47
  row 44: columns 0 1 2 3 4 5 6 7 8 9 10 13 14 15 16 18 19 20 23 25 26 27 29 30 31 32 33 35 36 37 38 41 42 43 46 47
  row 45: columns 0 1 4 5 6 7 8 9 10 11 13 14 15 16 17 18 20 24 27 28 29 30 31 32 33 37 38 39 41 42 43 44 45 46 47

Before and after
----------------

Release 1.2's figures are those of its release run (run record
top-18-release) at 1.176 ns; the grade's are those of the record runs above
and the project's checks in the working build at 1.000 ns. TNS is 0 ps in
both at their own periods, against -3,156 ps (slice), -7,595 ps (top) and
-33,073 ps (flat) for release 1.2 at 1.000 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, release 1.2
     - slice, grade
     - top, release 1.2 compact
     - top, grade
   * - setup slack, func SS (ps)
     - +136.9
     - +26.3
     - +130.5
     - +80.5
   * - setup slack, func FF (ps)
     - +239.4
     - +87.3
     - +353.9
     - +219.1
   * - hold slack, SS (ps)
     - +24.2
     - +25.4
     - +37.5
     - +31.9
   * - hold slack, FF (ps)
     - +8.3
     - +8.3
     - +14.3
     - +14.4
   * - TNS, setup SS (ps), own period / release 1.2 at 1.000 ns
     - 0 / -3,156
     - 0
     - 0 / -7,595
     - 0
   * - flat timing, setup SS / hold FF (ps)
     - +117.5 / +8.3 (both levels)
     - +54.1 / +8.7 (both levels)
     -
     -
   * - SLVT share of cells
     - 0.5%
     - 9.1%
     - 1.5%
     - 8.4%
   * - cells synthesized / placed
     - 17,654 / 20,572
     - 18,010 / 21,311
     - 41,220 / 50,886
     - 42,301 / 51,738
   * - utilization
     - 52.0%
     - 52.3%
     - 71.9%
     - 71.9%
   * - hold buffers (tree, global route, routed)
     - 890, 372, 0
     - 1,039, 472, 0
     - 887, 1,100, 457
     - 834, 759, 589
   * - workload power at TT (mW)
     - 46.7
     - 54.8
     - 394.0
     - 462.2
   * - static drop, VDD
     - 0.19%
     - 0.30%
     - 1.43% (both levels 1.6%)
     - 1.36% (both levels 1.7%)
   * - clock skew, SS (ps)
     - 39.8 (own registers)
     - 47.1
     - 50.4 through both levels
     - 59.2 through both levels
   * - clock insertion, late, SS (ps)
     - 232.2
     - 235.5
     - 471.5 through both levels
     - 460.4 through both levels
   * - wirelength (um)
     - 196,719
     - 195,623
     - 724,316
     - 743,513

What each lever bought, by the classes of ghz-01-retime: synthesis at the
period with the repairs' SLVT and sizing closed the S1 loop, the S0 set
match and accept, the clock gates and the hub (the first layouts closed
with the kit's estimate at +19.2 ps in the slice and +37.0 ps at the top);
the input budget of 700 ps closed the ring node's ``cfg_in`` slice port;
the fitted wire estimate gave the slice 6 ps more hold and 5 ps more setup
in the flow; the 2.0 um mesh took the top's drop from 1.68% to 1.36%.
Spine links and mesh ports needed no lever. The skew through both levels
grew by 9 ps with the slice's own tree (47.1 against 39.8 ps at SS), which
was not worked on, since both stay within their limits.

Not run or open
---------------

* No release run: the figures are the working build's. Release 1.3 needs
  one ``make signoff RELEASE=--release`` from a clean clone.
* Hold of 7.2 ps before detailed routing (above).
* The SRAM-only timing views keep every path through ``fakeram_256x64`` an
  estimate, as in release 1.2.
