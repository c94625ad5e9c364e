# Rodna-TSD: translation sharer directory

The translation sharer directory of a 64-core server processor records which
cores' TLBs may hold each translation, so that an invalidation by address is
multicast only to those cores. One directory serves one compute die. It is
built in ASAP7 for a core clock of 850 MHz as the top level `tsd_top` around
eight copies of one hardened slice partition, `tsd_slice`, with 64 SRAM
macros (`fakeram_256x64`) in all. A faster grade of the same design, `ghz`,
closes the core clock at 1 GHz from the same sources (plan, section 1 GHz
grade).

![The routed compact top: eight slices in four mirrored bands along an 88.896 um spine, the hub in the spine, the notch at the lower right](doc/images/tsd_top_compact.png)

*The routed compact top (`make top-routed-image TOP_FINAL_VARIANT=compact`, scaled down), and in `doc/images/tsd_top_ghz.png` the 1 GHz grade's (`TOP_FINAL_VARIANT=ghz`), both from the record run of 895508b named below, with the routed slice in `doc/images/tsd_slice_routed.png`. Release 1.1's routed top is in `doc/images/tsd_top.png` and the notch's rows with the 126 input buffers of ECO 1 in `doc/images/tsd_top_eco1_notch.png`, both from release 1.1, and the global-route congestion of release 1.0's outline in `doc/images/tsd_top_congestion.png` (run records top-07-route and top-10-review) and of the compact outline in `doc/images/tsd_top_compact_congestion.png` (top-16-compact).*

**Status: commit 895508b is signed off at 850 MHz and in the 1 GHz grade,
and is not a release.** The slice's set index now reaches all 256 sets of a
slice at every page size, and `scan_en` is timed in `shift` at both levels
(run record top-19-set-index). One `make signoff RECORD=--record` from a
clean clone of 895508b with an empty home folder laid out the slice and the
compact top of both grades again and gave SIGNOFF PASS for `tsd_slice`,
`tsd_top_compact`, `tsd_slice_ghz` and `tsd_top_ghz`. Every build step and
every project check on both tops passed there, and of the slices' targets
one missed: the 850 MHz slice's own share of the skew (54.1 ps against
50 ps; listed below). Flat timing was run again in that clone at 84b1796,
whose scan enable report came after the run started, and `make views`
followed. `signoff/pending` is empty. A release run compares its figures
with the record that this run wrote, so release 1.3 needs one more whole
run (listed below). Release 1.2 (598fc94, run record top-18-release) stays
the current release. Release 1.1 is commit 52d0ff7 and release 1.0 is
88045d4. ECO 1 and the comparisons with the released DEFs run at commit
beaf435, the last before the slice's netlist and the constraints changed.

## Targets and results

The figures come from the record run of 895508b from a clean clone (run
record top-19-set-index): its sign-off runs, targets scripts and
`runs/signoff.csv`, with flat timing and `make views` run again in the same
clone at 84b1796. Run records are in `runs/`, and `runs/runs.csv` holds the
table of runs. Limits are the same for both grades unless the row gives two.

| target | limit | 850 MHz | 1 GHz grade | run |
|---|---|---|---|---|
| throughput, uniform hashing | at least 1.98 requests per cycle | 2.000 | 2.000 | bench `+test=workload` (sign-off `bench`) |
| slice rate, each request type alone | one request every two cycles | 0.500 for each of six types | the same | bench `+test=slice_rate` |
| invalidation latency, no contention | at most 14 cycles | 9 | 9 | bench `+test=slice_rate` (the latency cases) |
| set index spread, victims of 640 fills into one slice | no page size more than 50 above 4 KiB pages anywhere | 45 (4 KiB anywhere), 43 (2 MiB), 45 (1 GiB), 48 (4 KiB below 2^44) | the same | bench `+test=set_spread` |
| fills into a full directory | reported | no rate at the ports, which take at most 2.000 requests per cycle. The bench's `fill_full_requests_per_cycle` divides the request words sent by 2,500 cycles, but counts them until its last `PENDING_USED` read ends, which can be later | the same | bench `+test=fill_full` |
| invalidations alone | reported | 1.996 requests per cycle | 1.996 | bench `+test=inv_only` |
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns; grade 1.000 ns | slice +114.2 ps; top +147.9 ps; flat, both levels +105.1 ps | slice +27.5 ps; top +80.6 ps; flat +51.7 ps | sign-off `slack`; `make top-flat-timing` |
| hold, all corners | 0 ps (goal 7.2 ps at the top) | slice +6.3 ps; top +14.2 ps; flat +9.4 ps (FF) | slice +4.9 ps; top +14.4 ps; flat +9.5 ps (FF) | the same |
| `scan_en` in `shift`, every SE and clock gate test enable | timed and met | 52,359 pins, none untimed; setup 3,785.3 ps (SS), hold 21.2 ps (FF) | 52,359 pins, none untimed; setup 4,034.2 ps (SS), hold 79.7 ps (FF) | `make top-flat-timing` |
| clock skew through the hierarchy | at most 100 ps | 62.6 ps at SS, 51.7 ps at FF | 52.8 ps at SS, 45.9 ps at FF | `make top-targets` |
| clock insertion through the hierarchy | at most 600 ps | 467.6 ps at SS | 472.8 ps at SS | `make top-targets` |
| slice's own share of skew, its insertion | 50 ps, 250 ps (*Partition budgets*) | 54.1 ps at SS, missed (32.7 ps at FF); 245.2 ps | 40.8 ps, 230.3 ps | `make slice-targets` |
| top timing model against the routed top, mesh ports | within the top's smallest hold margin, 7.2 ps | 0.8 ps as written, 0.9 ps with the budgets' `BUFx4_ASAP7_75t_L` driver on every input, both corners | 0.9 ps and 0.9 ps | `make check-top-model`, `make check-top-model-driven` |
| SLVT share of cells | at most 35% | slice 0.5%, top 1.1% | slice 8.9%, top 8.3% | `make slice-targets`, `make top-targets` |
| scan chains | at most about 1,000 flops a chain | 721 at most (73 chains: 64 through the slices with a top segment each, 8 of the top, one on the fabric clock) | 721 at most, the same 73 chains | `make scan-shift-top` |
| static IR drop, per rail | at most 2% over both levels (top 1.6%, slice 0.4%) | slice 0.19%, top 1.43% (VDD); both levels 1.6% | slice 0.22%, top 1.36% (VDD); both 1.6% | sign-off `ir`, `make top-targets`, `doc/power.rst` |
| power, sign-off workload | reported | slice 46.7 mW, top 393.8 mW | slice 54.8 mW, top 461.7 mW | sign-off `power` |
| partition outline, utilization | about 1:2, 54% | 190.08 x 95.04 um, 52.1% | 52.2% | `make slice-targets` |
| channels between partitions | at most 12 um | 5.184 um | the same | `make ci-floorplan-top` |
| routing layers | slice M1 to M6, top to M7, M8 and M9 power | as limited | as limited | sign-off `routing`, `make slice-targets`, `make top-targets` |
| slice cells (planned 24,000, locked ceiling 48,000) | size check: 1.5 x 48,000 | 17,539 synthesized at `PENDING_ENTRIES` = 24 | 18,008 | sign-off `size` |
| top cells (planned 15,000, locked ceiling 30,000) | size check: 1.5 x 30,000 | 41,335 synthesized | 42,357 synthesized | sign-off `size` |
| whole design as placed (plan 207,000) | | 181,378 cells (sign-off's count) and 64 SRAMs; 50,752 placed at the top | 186,129 cells and 64 SRAMs; 52,871 placed at the top | sign-off figures `all_levels_cells`, `placed_cells` |
| die outline (L, bounding box) | goal 213,821.14 um2 | 472.512 x 452.52 um, 213,821.13 um2 | the same outline | sign-off `goals` |
| slice outline | goal at freeze: 18,065.3 um2 | 18,065.2 um2 | the same | sign-off `goals` |
| coverage of the RTL | 90% of lines and branches | top's bench: 99.5% lines, 99.0% branches; slice 100%, 98.8% | the same: 99.5% and 99.0%; slice 100%, 98.8% | sign-off `coverage` |
| mutation check | 85% of 30, 70% of 20 in control | slice 29 of 30 (survivor 8; 28 by the top's bench alone, as at a release), 20 of 20; top 30 of 30, 19 of 20 (control mutant 102) | slice 29 of 30, 20 of 20; top 30 of 30, 19 of 20 (control mutant 102) | sign-off `mutants` |

Figures that rest on the SRAM's typical-only timing view are estimates: every
path through `fakeram_256x64` carries a 10% derate on that view.

## RTL freeze

The RTL was frozen at commit 85a7104. A later change needs a reason from a
report, a review finding or a failing test, and is listed in the plan
(section RTL freeze and outline). Three changes followed the review of the
first full pass: the AHB-Lite slave after `fab_rst_n` rises (finding V1), the
credit loop of the completion and multicast links (V2), and the request
ports while `dir_ready` is low (V5). The slice's set index changed later, so
that huge pages reach every set (bench run `set_spread`). The outlines at freeze stand as goals on
`die_area_um2` in both levels' locked limits.

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  with R1 to R11, S1 to S6, the two findings of the models, V1 to V6 of the
  review of the first full pass, C1 to C5 of the review of the compact
  outline and G1 to G5 and E1 of the 1 GHz grade, and the integration notes
  (`doc/integration.rst`: the mesh stop's duties, clocks and resets, the
  outlines, pins, power, scan and the hand-off views); the interface
  specification states the reset latency at the ports, the wait states of
  each kind of register access, the ring's and the slice registers' rules
  and the cases that it left open before;
- the two Murphi models (`make model`, 6 configurations, each under five
  minutes) and their 15 rule switches, each of which gives a counterexample;
  every counterexample is a named directed case of the bench and passes;
- the full RTL at `PENDING_ENTRIES` = 24, with the set index that reaches
  all 256 sets of a slice at every page size: `page[8]` enters it twice,
  and the slice number and the set index are independent whenever
  `page[17:0]` vary (interface specification, Page number, slice and set;
  plan, RTL changes after freeze; run record top-19-set-index);
- the bench: 12 runs under the sign-off command, `set_spread` among them,
  which fails on the old set index (2 MiB, 1 GiB and one region's 4 KiB
  pages evicted 173 to 187 of 640 against 44) and passes on the new (43 to
  48 against 45); `fill_full` fills every set; the five cases that the
  interface left open settled and checked, the AHB-Lite transfers at each of
  the first five edges after reset, the rate of each request type at one
  slice, and the slice's own bench for its link ports; `tb/` but the
  bench's package and run files is held equal to its locked copy (sign-off
  `lock`);
- `scan_en` timed in `shift` at both levels, flat and at both corners: into
  every scan flop's SE and every clock gate's test enable, 52,359 pins on
  each top (368 of clock gates), none untimed; at the top against both
  clocks, with the cross-clock pairs bounded at one shift period; the
  slice's `scan_en` budget in `shift` (5.0 ns outside, -200 ps minimum) from
  flat timing of the first layouts (*Partition budgets*, Scan shift);
- flat timing that fails on a port or slice bus that no mode times (`make
  top-flat-timing`, census of 174 ports and buses, three unread AHB-Lite
  inputs listed as unloaded), seen to fail on the old constraints (`make
  top-flat-timing-untimed-input`);
- the compact outline (plan, sections Spine and Compact outline; run record
  top-16-compact): the spine derived from the wires counted on release
  1.1's routed top (`make spine-wires`), 88.896 um; global route without
  overflow; no router marker; a `BUFx4_ASAP7_75t_L` at every loaded mesh
  input's pin before routing; the M7 pairs counted from the column centre
  lines; hold repaired once more on the routed top; one mesh pin table from
  the notch's inner corner;
- the 1 GHz grade `ghz` (plan, section 1 GHz grade; run records
  ghz-01-retime to ghz-03-layout): one SDC per level with the period and
  the partition budgets as the grade's settings (`flow/grades.mk`); the
  partition budgets by direction and for the scan inputs; the wire estimate
  fitted against extraction on each level (E1); synthesis and layout of
  both levels at 1.000 ns on the compact floorplan with no RTL change of its
  own; the top's M8 and M9 straps derived from the drop at 1 GHz power
  (2.0 um; G4);
- the slice and both tops laid out again from the new RTL and constraints
  and signed off (run record top-19-set-index): one `make signoff
  RECORD=--record` from a clean clone of 895508b with an empty home folder
  gave SIGNOFF PASS for `tsd_slice`, `tsd_slice_ghz`, `tsd_top_compact` and
  `tsd_top_ghz`, with every build step and every project check on both tops
  passing, and wrote `runs/signoff.csv`; `make views` then wrote and checked
  the hand-off of the slice and the compact top and of the grade's slice and
  top;
- releases 1.2 (598fc94, run record top-18-release), 1.1 (52d0ff7,
  top-15-release) and 1.0 (88045d4, top-13-release), each signed off from a
  clean clone; at commit beaf435 `make` rebuilt their routed DEFs equal to
  the released ones (`make eco-start`, `make eco1-release`, `make
  release-1.2`), and ECO 1 (`eco/`; plan, section ECO 1) ran there;
- the project's own checks, each seen to fail on a damaged input: the
  four-state start (`make fourstate`, two planted faults of the sign-off
  run), the shift simulations of the slice's 8 chains and of each top's 73,
  the equivalence proof of the placed slice, the floorplan check of the
  slice and of each outline of the top, the notch check in the top's final
  report, flat timing (`make top-flat-timing-bad-input`, `make
  top-flat-timing-untimed-input`), the spine wire count (`make
  spine-wires-bad-input`), the targets scripts and the checks of the
  hand-off views;
- the epoch bench (`tests/tsd_epoch_tb.sv`, `make epoch-bench`), written
  after the record run: it checks the epoch at the ports after core-domain
  resets from `core_rst_n` and from `mesh_ready`, and sets a fabric reset
  that ends more than 20 core cycles before the core-domain reset inside
  four of them, from either epoch. The locked bench released the fabric
  reset within three cycles of the core reset, so an epoch register that
  read the fabric reset level only after the core reset passed it. That
  fault is planted as a `[[fault]]` of the top (`signoff run --only faults`
  at f8c1609 passed, 3 of 3), and with it the epoch bench fails in the
  simulator and in the sign-off command's `coverage` and `mutants` checks.
  The full sign-off run has not yet run the new fault, and the `gatesim`
  check has not been run since the epoch bench was added.

Open or not done:

- Release 1.3 is not made. A release run compares its figures with
  `runs/signoff.csv`, and the record run that wrote them is the one above,
  so a release needs a second whole `make signoff RELEASE=--release` of
  this commit (about three and a half hours). Release 1.2 stays the current
  release; its slice reaches only 128 sets for huge pages and its
  constraints time `scan_en` in no mode.
- The slice's own share of the skew, 50 ps of the 100 ps through both
  levels (*Partition budgets*), is missed at SS on the 850 MHz slice: 54.1 ps
  (`make slice-targets`, a failed step of the record run). The latest sinks
  are the SRAMs' clock pins, each hung on a copy of the nearest leaf buffer
  of the register tree, placed beside its original, which drives up to
  39.3 um of wire to the pin (`u_tag0.u_ram` at 225.4 ps against 171.3 ps
  at the earliest register). Through both levels the skew is 62.6 ps at SS
  on the compact top (`make top-targets`), within the 100 ps limit. The
  1 GHz grade's slice reads 40.8 ps, and release 1.2's read 39.8 ps. Not
  mended: a change of the slice's tree takes every layout and sign-off run
  again.
- The bench's `fill_full_requests_per_cycle` reads 2.008 at 850 MHz
  (`runs/signoff.csv`), because it counts the words sent until its last
  `PENDING_USED` read ends over 2,500 cycles. It is no rate at the request
  ports, which take at most 2.000 a cycle, and the bench's package and run
  files change only for the set index. With every set full, `fill_full`'s
  `PENDING_USED` reaches 24, the top of the 8 to 24 that it checks.
- Hold of at least 7.2 ps on the grade's top before detailed routing is not
  met (run record ghz-03-layout): the routed hold repair adds the buffers.
  The fitted estimate lowered the mesh inputs' mean hold error from 3.2 to
  1.2 ps, but single nets still err by 10 ps (ghz-02-rc).
- The sign-off DRC draws a fifth of the windows of each die. Each top had
  two draws on its routed DEF of the record run, the run's own and a
  `--seed 2` draw beside it, and all four passed (442 windows each): on the
  compact top 606 of the 2,208 windows were checked by one or both, on the
  grade's top 607, so 1,602 and 1,601 windows were checked by neither (run
  record top-19-set-index lists them by row). The slices' draws checked 40
  of their 200 windows each.
- Port budgets count from one register's clock pin near the mean arrival,
  and the timer's pessimism credit for the clock path that the pin shares
  with each port's register moves port slacks by up to 13 ps between two
  such registers (run record top-12-handoff). The hand-off SDC therefore has
  a file for each corner.
- The sign-off configurations of release 1.0's database
  (`signoff/tsd_top.toml`) and of release 1.1's top
  (`signoff/tsd_top_eco1.toml`) are not part of `make signoff`; they and the
  release comparisons run at commit beaf435.
- The compact top's mesh lane is a soft blockage: about a hundred repair
  buffers of the mesh wires stand in it beside the taps. Its hold repair
  after routing runs as a hook of the flow, so the router's first pass
  leaves some 900 nets to route again.
- Known weaknesses: the inverted clock of the input queue's clock gate
  (mutant 8) survives at both levels, because the entry then loads the same
  word half a cycle early while it is free, which no function run can see;
  its flops would shift on the wrong edge in a scan chain, but the RTL has
  no chains. At a release the slice's own bench does not count, so the
  slice's draw binds at 93.3% of 30 there. The top's control mutant of the
  input queue's credit return during start-up (102) survives at the top,
  since no request reaches a slice until at least 250 cycles after its
  start-up credits; the slice's own bench catches it. The ring's handling of
  a bad-parity word cannot be reached from the top, since the configuration
  master only sends good words. The scan reorder, targets and post-tree
  scripts of the two levels share some 15 to 20 lines each, the notch check
  repeats one four-line test for each kind of shape, the DEF reader of the
  spine wire count repeats its section loop, the correlation script of the
  wire estimate reads the kit's Liberty with the same loop as the model
  check, and `set_spread` starts with the same six lines as `slice_rate`.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs, as
separate checks that it counts:

- `signoff validate` of every sign-off configuration, ECO 1's and release
  1.0's included, the grade's design files against
  `scripts/grade_designs.py`, and the grade settings of the sign-off modes
  against `flow/grades.mk` (`scripts/check_grades.py`);
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
  checks of `tsd_top`, and `lock` and `design` of `tsd_slice`. The bench in
  `tb/` is the specification's locked copy, which `lock` compares; the
  epoch bench (`tests/tsd_epoch_tb.sv`) runs in `coverage` and `mutants` as
  an extra bench of the top, and not at a release;
- the epoch bench from a four-state start (`make epoch-bench`): the epoch in
  the start-up flush word and in `DIR_STATUS` after core-domain resets from
  `core_rst_n` and from `mesh_ready`, alone and with a fabric reset inside;
- the slice's flow through global placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply;
- the proof that the netlist of that placement equals the RTL;
- `signoff run --early` on both levels, on the placed compact top, and on
  the 1 GHz grade's placed slice and placed top (`make ci-early-ghz`);
- `scripts/check_floorplan.py`, which holds the placed slice to the floorplan
  and scan targets, and each placed top to its own outline's bounds, bands,
  channels, partition pins, port edges, routing layers and scan chains, the
  compact top's and the grade's mesh pins to release 1.1's offsets from the
  notch's inner corner (`make ci-floorplan-top`, `make ci-floorplan-ghz`);
- each of the project's own checks once on a damaged input, where it must
  fail.

A clean copy of commit f8c1609 with an empty home folder and an empty build
folder passed 16 of 16 steps in 19 minutes. Earlier, clean copies of
b78a807, beside the record run, and of e4ab93a passed the 15 steps that CI
had before the epoch bench. The function checks and the grade's early
sign-off run in the background beside the layouts' steps.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`) |
| `make fourstate` | the whole design from an unknown start through both resets; no control output may be unknown |
| `make epoch-bench` | the epoch at the ports across eleven core-domain resets, with a fabric reset inside four of them, from an unknown start |
| `make scan-shift-slice` | shifts random bits through every chain of the routed slice |
| `make scan-shift-top` | the same through all 73 chains of a routed top (`TOP_FINAL_VARIANT=compact` for the compact one), with the slices' netlists |
| `make top-flat-timing` | flat timing of both levels' routed netlists and parasitics, each mode and corner, against every slice's budgets on both sides, the scan enables in `shift`, and a census of the ports and slice buses that fails on any that no mode times (`TOP_FINAL_VARIANT=ghz` for the grade's top) |
| `make top-flat-timing-bad-input`, `make top-flat-timing-untimed-input` | flat timing on a damaged SDC, where it must fail: scan inputs 300 ps early, and `scan_en` held by case analysis in `shift` again |
| `make slice-targets`, `make top-targets` | the targets that sign-off does not measure: skew and insertion through both levels, SLVT share, utilization, layers, drop of both levels |
| `make views` | the hand-off views of the slice and the compact top in `build/handoff` (`tsd_slice`, `tsd_top_compact`) and of the 1 GHz grade's slice and top (`tsd_slice_ghz`, `tsd_top_ghz`), each checked on itself and one damaged copy of each check: `make check-handoff-sdc`, `make check-top-model`, `make check-top-model-driven`, `make mesh-pin-table` |
| `make check-top-model-driven` | a top's model against its routed top with the budgets' driver on every input (`TOP_FINAL_VARIANT=ghz` for the grade's top) |
| `make spine-wires` | the vertical wires of a routed top across cuts of its spine, by layer, and the spine width they need |
| `make top-power-sources`, `make check-power-sources` | an outline's sign-off feed points, written from its routed top and compared with the committed file |
| `make top-final TOP_VARIANT=compact` | the compact top from the netlist to GDS (flow variant `compact`, spine `TOP_COMPACT_SPINE`) |
| `make eco1-release` | ECO 1's routed DEF against release 1.1's checksum (at commit beaf435) |
| `make release-1.2`, `make release-1.2-damaged` | the rebuilt slice's and compact top's routed DEFs against release 1.2's checksums; the second shows each comparison failing on a damaged DEF (at commit beaf435) |
| `make slice-final SLICE_VARIANT=ghz`, `make top-final TOP_VARIANT=ghz` | the 1 GHz grade's slice and top (flow variants `ghz`, settings in `flow/grades.mk`); every other target takes `SLICE_VARIANT=ghz` or `TOP_FINAL_VARIANT=ghz` for the grade |
| `make ghz-retime` | release 1.2's routed layouts (or, with `RETIME_*_RESULTS`, others) timed at the grade's settings, failing endpoints sorted by class (`flow/retime.mk`) |
| `make slice-synth`, `slice-place`, `slice-final`, `slice-views` | the slice flow by stage |
| `make top-synth`, `top-place`, ... | the top flow by stage (`TOP_VARIANT=compact` for the compact top; the default variant `base` is release 1.1's outline) |
| `make eco1` | ECO 1 on release 1.0's routed top, to the final database and GDS in the flow variant `eco1` (`eco/`, at commit beaf435) |
| `make eco-start`, `make eco-start-damaged` | the rebuilt start's routed DEF against release 1.0's checksum; the second must fail (at commit beaf435) |
| `make top-signoff` | the sign-off command on the compact top (`signoff/tsd_top_compact.toml`), with `TOP_FINAL_VARIANT=ghz` on the grade's top (`signoff/tsd_top_ghz.toml`), `TOP_FINAL_VARIANT=eco1` on release 1.1's top; `TOP_SIGNOFF_NAME=tsd_top` on release 1.0's database |
| `make signoff` | the slice and the compact top at 850 MHz and in the 1 GHz grade from a clean checkout to GDS, then the sign-off command on `tsd_slice`, `tsd_top_compact`, `tsd_slice_ghz` and `tsd_top_ghz` and the project's own scripts on both tops; the slices' runs go beside the tops' layouts and runs, and the two tops' sign-off runs one after the other (`scripts/signoff.sh`; `THREADS=N` for layouts and sign-off runs, `CHECK_THREADS=N` for the rest, `RECORD=--record`, `RELEASE=--release` for the release bars); `make views` follows it |

The build writes to `build/`. The project needs the machine's sign-off
command `signoff` (the project's sign-off: only its `SIGNOFF PASS` is signed
off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator and
the team's synthesis, place-and-route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and the steps they run.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification: `plan.rst` (plan, floorplan, clocking, sizes), `interface.rst` (ports, words, registers, rules), `budgets.rst`, `clocking.rst`, `power.rst`, `integration.rst`, `design_review.rst`, `models.rst` |
| `rtl/` | the RTL: `slice/`, `top/`, `lib/` (wrappers), `model/` (the SRAM's simulation model) |
| `tb/` | the self-checking testbench, the reference model, the slice's own bench, the four-state and scan shift benches |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the flow settings and scripts of each level, the speed grades' settings (`grades.mk`), the grade's fitted wire estimate (`rc/`), release 1.2's checksums |
| `eco/` | ECO 1 of release 1.0's top: its stage, make include, start checksum and port table, run at commit beaf435 |
| `scripts/` | scan, netlist and the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs, planted faults and a cell model |
| `tools/` | everything that names the team's tools |
