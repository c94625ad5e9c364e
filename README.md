# Rodna-TSD: translation sharer directory

The translation sharer directory of a 64-core server processor records which
cores' TLBs may hold each translation, so that an invalidation by address is
multicast only to those cores. One directory serves one compute die. It is
built in ASAP7 for a core clock of 850 MHz as the top level `tsd_top` around
eight copies of one hardened slice partition, `tsd_slice`, with 64 SRAM
macros (`fakeram_256x64`) in all. A faster grade of the same design, `ghz`,
closes the core clock at 1 GHz from the same sources, beside release 1.2
(plan, section 1 GHz grade).

![The routed compact top: eight slices in four mirrored bands along an 88.896 um spine, the hub in the spine, the notch at the lower right](doc/images/tsd_top_compact.png)

*The routed compact top (`make top-routed-image TOP_FINAL_VARIANT=compact`, scaled down). The 1 GHz grade's routed top is in `doc/images/tsd_top_ghz.png` (`TOP_FINAL_VARIANT=ghz`, from the working build whose layouts the grade's record runs signed off). Release 1.1's routed top is in `doc/images/tsd_top.png`, the routed slice in `doc/images/tsd_slice_routed.png`, the notch's rows with the 126 input buffers of ECO 1 in `doc/images/tsd_top_eco1_notch.png`, and the compact top's global-route congestion in `doc/images/tsd_top_compact_congestion.png`.*

**Status: release 1.2 is the current release, commit 598fc94.** It
carries two outlines of the top, built from one checkout and each signed
off: the compact outline (`signoff/tsd_top_compact.toml`), which keeps the
slice, netlist, pins and budgets and narrows the spine from 129.6 to
88.896 um, so the die is 472.512 x 452.52 um, 7.9% less area (plan,
sections Spine and Compact outline; run record top-16-compact), and release
1.1's outline (`signoff/tsd_top_eco1.toml`), rebuilt with routed DEFs equal
to release 1.1's. One `make signoff RELEASE=--release` from a clean clone
of 598fc94 with an empty home folder gave SIGNOFF PASS for `tsd_slice`,
`tsd_top_eco1` and `tsd_top_compact`, with every project check passing, and
`make views` then wrote and checked the hand-off of the slice and both tops
(run record top-18-release). `signoff/pending` is empty. Release 1.1 is
commit 52d0ff7 (run record top-15-release) and release 1.0 is commit
88045d4 (top-13-release). The compact layout pictures come from the working
build, whose routed DEF equals the release build's byte for byte.

**The 1 GHz grade is built and signed off in the working build, not yet
released.** The grade `ghz` (`signoff/tsd_slice_ghz.toml`,
`signoff/tsd_top_ghz.toml`) closes both levels at 1.000 ns from the same RTL
and the compact floorplan (run records ghz-01-retime to ghz-03-layout).
Record runs of the working build gave SIGNOFF PASS for both, and every
project check on the grade passed there. Its layouts were built at commit
cfcedba, and a clean clone of b947ecd rebuilt the grade's routed DEFs equal
to them byte for byte. Release 1.3 (release 1.2 and
the grade, from one `make signoff RELEASE=--release` of a clean clone) is
not made yet. This README's figures of the grade come from those runs, and
the rest from release 1.2's release run.

## Targets and results

The figures come from the release run of 598fc94 (run record
top-18-release): its sign-off runs, flat timing, targets scripts and `make
views`. Where a row gives two figures for the top, the first is release
1.1's outline (ECO 1's database) and the second the compact outline. The
run did not record figures; its `record` check compared them with
`runs/signoff.csv`, written by the record runs of top-14-eco1 and
top-16-compact and the slice's of dce0c31, and passed on all three. Run
records are in `runs/`, and `runs/runs.csv` holds the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| throughput, uniform hashing | at least 1.98 requests per cycle | 2.000 | bench `+test=workload` (sign-off `bench`) |
| slice rate, each request type alone | one request every two cycles | 0.500 for each of six types | bench `+test=slice_rate` |
| invalidation latency, no contention | at most 14 cycles | 9 | bench `+test=slice_rate` (the latency cases) |
| fills into a full directory | reported | no rate at the ports, which take at most 2.000 requests per cycle. The bench's `fill_full_requests_per_cycle` divides the request words sent by 2,500 cycles, but counts them until its last `PENDING_USED` read ends, which can be later | bench `+test=fill_full` |
| invalidations alone | reported | 1.998 requests per cycle | bench `+test=inv_only` |
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns | slice +136.9 ps; top +128.6 ps and +130.5 ps; flat, both levels +113.6 ps and +117.5 ps | sign-off `slack`; `make top-flat-timing` |
| hold, all corners | 0 ps (goal 7.2 ps at the top) | slice +8.3 ps (FF); top +8.5 ps (SS) and +14.3 ps; flat +8.3 ps (FF) on both | the same |
| clock skew through the hierarchy | at most 100 ps | 53.0 ps at SS and 42.2 ps at FF; compact 50.4 ps and 49.2 ps | `make top-targets` |
| clock insertion through the hierarchy | at most 600 ps | 475.7 ps at SS; compact 471.5 ps | `make top-targets` |
| top timing model against the routed top, mesh ports | within the top's smallest hold margin, 7.2 ps | 1.3 ps as written; with the budgets' `BUFx4_ASAP7_75t_L` driver on every input 4.3 ps on release 1.1's top (its 169 unbuffered inputs) and 1.0 ps on the compact top | `make check-top-model`, `make check-top-model-driven` |
| spine of the compact outline | narrowest on the 0.192 um grid from 88.896 um (the counted wires) with no global-route overflow, no spine square above release 1.1's 97.3% and no router marker | 88.896 um: no overflow, worst square 95.6%, mean 57.3%, 0 markers | `make top-congestion`, run record top-16-compact |
| ECO 1 against release 1.0's database | only buffers added (goal: at most 126), no start cell moved | 126 added; 0 removed, resized or moved; 252 nets rerouted | sign-off `frozen`, `goals` |
| release 1.1's routed DEFs | equal to release 1.0's and 1.1's | equal | `make eco-start`, `make eco1-release` |
| slice register skew, insertion | (share of the above) | 39.8 ps, 232.2 ps late (185.2 ps mean) | `make slice-targets` |
| SLVT share of cells | at most 35% | slice 0.5%, top 0.9% and 1.5% | `make slice-targets`, `make top-targets` |
| scan chains | at most about 1,000 flops a chain | 721 at most (73 chains: 64 through the slices with a top segment each, 8 of the top, one on the fabric clock) | `make scan-shift-top`, `make ci-floorplan-top` |
| static IR drop, per rail | at most 2% over both levels | slice 0.2%, top 1.317% and 1.431% (VDD); both levels 1.5% and 1.6% | sign-off `ir`, `make top-targets`, `doc/power.rst` |
| partition outline, utilization | about 1:2, 54% | 190.08 x 95.04 um, 52.0% | `make slice-targets` |
| channels between partitions | at most 12 um | 5.184 um | `make ci-floorplan-top` |
| routing layers | slice M1 to M6, top to M7, M8 and M9 power | as limited | sign-off `routing`, `make slice-targets`, `make top-targets` |
| router markers at the notch | none | 0 on both tops | the top's router report |
| slice cells (planned 24,000, locked ceiling 48,000) | size check: 1.5 x 48,000 | 17,654 at `PENDING_ENTRIES` = 24 | sign-off `size` |
| top cells (planned 15,000, locked ceiling 30,000) | size check: 1.5 x 30,000 | 41,220 synthesized | sign-off `size` |
| whole design as placed (plan 207,000) | | 182,197 cells (sign-off's count) and 64 SRAMs; 50,502 and 50,886 placed at the top | sign-off figures `all_levels_cells`, `placed_cells` |
| die outline (L, bounding box) | goal at freeze: 232,240.6 um2; compact goal 213,821.14 um2 | 513.216 x 452.52 um, 232,240.5 um2; compact 472.512 x 452.52 um, 213,821.1 um2 (7.9% less) | sign-off `goals` |
| slice outline | goal at freeze: 18,065.3 um2 | 18,065.2 um2 | sign-off `goals` |
| coverage of the RTL | 90% of lines and branches | top's bench: 99.5% lines, 99.0% branches; slice alone 100%, 98.8% | sign-off `coverage` |
| mutation check | 85% of 30, 70% of 20 in control | release 1.2's draw (598fc94): slice 28 of 30, 20 of 20 (the top's bench alone, as at a release); both tops 30 of 30, 19 of 20, the survivor being control mutant 102, as in release 1.1's draw. Release 1.0's second draw (`--seed 2`): top 29 of 30, 18 of 20, then 30 of 30 and 20 of 20 with the cases of 5ef448b | sign-off `mutants` |

The 1 GHz grade, from its record runs and project checks in the working
build (run record ghz-03-layout); limits as above unless given:

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.000 ns | slice +26.3 ps; top +80.5 ps; flat, both levels +54.1 ps | sign-off `slack`; `make top-flat-timing TOP_FINAL_VARIANT=ghz` |
| hold, all corners | 0 ps (goal 7.2 ps at the top) | slice +8.3 ps, top +14.4 ps, flat +8.7 ps (FF) | the same |
| throughput, slice rate, latency | as above | 2.000 requests per cycle, 0.500 for each of six types, 9 cycles | sign-off `bench` with `+period_ns=1.0` |
| clock skew, insertion through the hierarchy | 100 ps, 600 ps | 59.2 ps and 460.4 ps at SS | `make top-targets TOP_FINAL_VARIANT=ghz` |
| SLVT share | at most 35% | slice 9.1%, top 8.4% | `make slice-targets`, `make top-targets` |
| static drop | top 1.6%, slice 0.4%, both 2% | top 1.36% (VDD, 462 mW), slice 0.30%, both 1.7% | sign-off `ir`, `make top-targets` |
| top timing model | within 7.2 ps | 0.7 ps as written, 1.0 ps with the driver | `make check-top-model`, `make check-top-model-driven` |
| outlines | slice 18,065.3 um2, top 213,821.14 um2 | 18,065 um2, 213,821.13 um2 | sign-off `goals` |
| cells | size bars as above | slice 18,010 synthesized; top 42,301 synthesized, 51,738 placed | sign-off `size`, figures |
| mutation check | 85% of 30, 70% of 20 in control | slice 29 of 30 (28 by the top's bench alone, as at a release; survivor 8, the inverted clock of the input queue's gate, as listed below), 20 of 20; top 30 of 30, 19 of 20 (control mutant 102, as in release 1.2) | sign-off `mutants` |

Figures that rest on the SRAM's typical-only timing view are estimates: every
path through `fakeram_256x64` carries a 10% derate on that view.

## RTL freeze

The RTL was frozen at commit 85a7104. A later change needs a reason from a
report, a review finding or a failing test, and is listed in the plan
(section RTL freeze and outline). Three changes followed the review of the
first full pass: the AHB-Lite slave after `fab_rst_n` rises (finding V1), the
credit loop of the completion and multicast links (V2), and the request
ports while `dir_ready` is low (V5). The outlines at freeze stand as goals on
`die_area_um2` in both levels' locked limits.

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  with R1 to R11, S1 to S6, the two findings of the models, V1 to V6 of the
  review of the first full pass and C1 to C5 of the review of the compact
  outline, and the integration notes (`doc/integration.rst`: the mesh
  stop's duties, clocks and resets, both outlines, pins, power, scan and the
  hand-off views);
- the two Murphi models (`make model`, 6 configurations, each under five
  minutes) and their 15 rule switches, each of which gives a counterexample;
  every counterexample is a named directed case of the bench and passes;
- the full RTL at `PENDING_ENTRIES` = 24;
- the bench: 12 runs under the sign-off command, with the five cases that the
  interface left open settled and checked, the AHB-Lite transfers at each of
  the first five edges after reset, the rate of each request type at one
  slice, and the slice's own bench for its link ports; from this release on
  `tb/` is held equal to its locked copy (sign-off `lock`);
- the compact outline (plan, sections Spine and Compact outline; run record
  top-16-compact): the spine derived again from the wires counted on release
  1.1's routed top (`make spine-wires`), 88.896 um, the narrowest that R9's
  margin allows for the 2,196 wires at the hub's cut; global route without
  overflow and the spine's worst square at 95.6% against release 1.1's
  97.3%; no router marker; a `BUFx4_ASAP7_75t_L` at every loaded mesh
  input's pin before routing; the M7 pairs counted from the column centre
  lines; hold repaired once more on the routed top; every outline-dependent
  file once for each outline (feed points, floorplan bounds, hand-off
  folder, flat timing) and one mesh pin table from the notch's inner corner;
- release 1.1's top still built: a rebuild from the same scripts gives
  routed DEFs equal to release 1.0's and 1.1's (`make eco-start`, `make
  eco1-release`), and ECO 1's hold goal is now 7.2 ps;
- ECO 1 (`eco/`, `make eco1`; plan, section ECO 1): a `BUFx4_ASAP7_75t_L` at
  the pin of each of the 126 mesh inputs of release 1.0's layout with 70 um
  or more of port wire, the 252 changed nets routed again and the rest of
  the routing kept (run record top-14-eco1);
- the top's timing model with the budgets' driver on every input: within
  4.3 ps on release 1.1's top and 1.0 ps on the compact top, against the
  7.2 ps tolerance (`make check-top-model-driven` on both tops at both
  corners);
- release 1.2 (598fc94, run record top-18-release): one `make signoff
  RELEASE=--release` from a clean clone with an empty home folder gave
  SIGNOFF PASS for `tsd_slice`, `tsd_top_eco1` (with ECO 1's raised hold
  goal of 7.2 ps: +8.5 ps) and `tsd_top_compact`, with every build step
  and project check passing, and `make views` then passed for the slice and
  both tops;
- release 1.1 (52d0ff7, run record top-15-release) and release 1.0
  (88045d4, top-13-release), each signed off from a clean clone, and a
  second draw of release 1.0's sampled checks (`--seed 2`);
- the 1 GHz grade `ghz` (plan, section 1 GHz grade; run records
  ghz-01-retime to ghz-03-layout), built beside release 1.2 from the same
  checkout: one SDC per level with the period and the partition budgets as
  the grade's settings (`flow/grades.mk`), no period written in the
  constraints; the partition budgets by direction and for the scan inputs;
  the wire estimate fitted against extraction on each level (review finding
  E1: correlation before and after in ghz-02-rc); synthesis and layout of
  both levels at 1.000 ns with release 1.2's outlines, macro places, pins and
  compact floorplan, and no RTL change; the top's M8 and M9 straps derived
  again from the drop at 1 GHz power (2.0 um; G4); record runs of
  `tsd_slice_ghz` and `tsd_top_ghz` in the working build with SIGNOFF PASS,
  flat timing of both levels in both modes and corners with every budget
  held on all eight slices, targets, scan shift of every chain, the
  floorplan checks, both timing model checks at both corners, the spine
  wire count and the feed points; the grade's hand-off views in `make
  views`, and CI's early sign-off and floorplan checks of its placed slice
  and top (review findings G1 to G5 in the review table);
- release 1.2 still built: `make` rebuilds its slice and compact top with
  routed DEFs equal to the released ones (`make release-1.2`), and each
  comparison is seen to fail on a damaged DEF;
- flat timing of both tops with every slice's budget checked on the late
  and the early side, all eight slices, both modes and both corners (`make
  top-flat-timing`, review finding C4); skew, insertion, SLVT share, layers
  and the drop of both levels (`make top-targets`);
- the hand-off views of the slice and of both tops (`make views`):
  stand-alone SDC of each level, mode and corner, read back within 0.000 ps
  of the project's SDC at every port; each top's abstract cut to its L
  outline; the mesh pin table from both; each top's timing model, whose
  arcs agree with its routed top within 1.3 ps;
- the project's own checks, each seen to fail on a damaged input: the
  four-state start (`make fourstate`, two planted faults of the sign-off
  run), the shift simulations of the slice's 8 chains and of each top's 73,
  the equivalence proof of the placed slice, the floorplan check of the
  slice and of both outlines of the top, the notch check in the top's final
  report, flat timing (`make top-flat-timing-bad-input`), the spine wire
  count (`make spine-wires-bad-input`), the start and ECO checksums, the
  targets scripts and the checks of the hand-off views.

Open or not done:

- Release 1.3 is not made. The grade's sign-off runs are record runs of the
  working build. A `make signoff RELEASE=--release` of b947ecd from a clean
  clone with an empty home folder ran from 22:58 and was stopped at this
  landing, before its end: by then every build step had passed (the release
  1.0, 1.1 and 1.2 checksums among them) and every project check on the
  three tops, `tsd_slice` and `tsd_slice_ghz` had SIGNOFF PASS under the
  release bars, and `tsd_top_compact`'s run had passed each check up to its
  DRC, which was still running; `tsd_top_ghz`'s run had not started. One
  whole release run of the release commit (about four hours), then `make
  views`, is the next step, with a run record, `runs/runs.csv` and the
  targets table with a column for the grade.
- Hold of at least 7.2 ps on the grade's top before detailed routing is not
  met: with the fitted wire estimate the routed top reads 1.5 ps on the
  request port registers before the routed hold repair, which adds 589
  buffers (457 on the compact top). A uniform hold margin of 25 ps met it
  (9.3 ps) with 9,100 more cells, and shifting the mesh inputs' hold by
  10 ps in the flow alone did not help (run record ghz-03-layout). The
  fitted estimate lowered the mesh inputs' mean hold error from 3.2 to
  1.2 ps, but single nets still err by 10 ps, because the estimate routes
  them on other layers than the router does (ghz-02-rc).
- DRC of the grade's top: its record run's draw and a second draw
  (`--seed 2`) in the working build both passed, 605 of the 2,208 windows
  checked by either and 1,603 by neither (listed by row in run record
  ghz-03-layout). The compact top's second draw is release 1.2's, on the
  same routed DEF.
- The sign-off DRC draws a fifth of the windows of each die. Each top had
  two draws for release 1.2, the release run's and a `--seed 2` draw beside
  it, and both passed (run record top-18-release): on the compact top 604 of
  the 2,208 windows were checked by one or both (442 each), on release
  1.1's top 700 of 2,392 (479 each), so 1,604 and 1,692 windows, the
  notches' among them, were checked by neither; the record lists them by
  row (`scripts/drc_windows.py`). Row 0 of column 32 of release 1.1's top,
  which holds some of ECO 1's buffers, is among them. The slice's draws of
  release 1.0 checked 58 of its 200 windows.
- The figures of `tsd_top_compact` in `runs/signoff.csv` come from a record
  run without `drc` and `mutants` (run record top-16-compact); the release
  run compared every one and passed.
- Release 1.1's top gives each of its 169 mesh inputs without a buffer,
  all under 70 um of port wire, the capacitance of its port net as pin
  capacitance, up to 4.3 ps of model error at SS, within the tolerance. The
  compact top has none such.
- Port budgets count from one register's clock pin near the mean arrival,
  and the timer's pessimism credit for the clock path that the pin shares
  with each port's register moves port slacks by up to 13 ps between two
  such registers (run record top-12-handoff). The hand-off SDC therefore has
  a file for each corner.
- The sign-off configuration of release 1.0's database (`signoff/tsd_top.toml`,
  `make top-signoff TOP_SIGNOFF_NAME=tsd_top`) is not part of `make signoff`
  and was not run again; its last whole run is release 1.0's.
- The compact top's mesh lane is a soft blockage: about a hundred repair
  buffers of the mesh wires stand in it beside the taps. Its hold repair
  after routing runs as a hook of the flow, so the router's first pass
  leaves 904 nets to route again.
- Known weaknesses: the inverted clock of the input queue's clock gate
  survives at both levels, because the entry then loads the same word half
  a cycle early while it is free, which no function run can see; its flops
  would shift on the wrong edge in a scan chain, but the RTL has no chains.
  At a release the slice's own bench does not count, so bit 14 of the
  completion word while its valid is low survives at the slice, since the
  top samples that word only while valid. The top's control mutant of the
  input queue's credit return during start-up survives at the top, since no
  request reaches a slice until at least 250 cycles after its start-up
  credits; the slice's own bench catches both. The ring's handling of a
  bad-parity word cannot be reached from the top, since the configuration
  master only sends good words. The scan reorder, targets and post-tree
  scripts of the two levels share some 15 to 20 lines each, the notch check
  repeats one four-line test for each kind of shape, the DEF reader of
  the spine wire count repeats its section loop, and the correlation script
  of the wire estimate reads the kit's Liberty with the same loop as the
  model check.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs, as
separate checks that it counts:

- `signoff validate` of every sign-off configuration, ECO 1's, the compact
  top's and the 1 GHz grade's included, the grade's design files against
  `scripts/grade_designs.py`, and the grade settings of the sign-off modes
  against `flow/grades.mk` (`scripts/check_grades.py`);
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
  checks of `tsd_top`, and `lock` and `design` of `tsd_slice`;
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

CI of the release commit 598fc94 passed in 989 s. With the 1 GHz grade's
steps, clean copies with an empty home folder of commit 9327b43 and of
commit f60ac2c passed 15 of 15 steps in about 15 minutes each, beside other
runs. The
function checks and the grade's early sign-off run in the background beside
the layouts' steps.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`) |
| `make fourstate` | the whole design from an unknown start through both resets; no control output may be unknown |
| `make scan-shift-slice` | shifts random bits through every chain of the routed slice |
| `make scan-shift-top` | the same through all 73 chains of a routed top (`TOP_FINAL_VARIANT=compact` for the compact one), with the slices' netlists |
| `make top-flat-timing` | flat timing of both levels' routed netlists and parasitics, each mode and corner, against every slice's budgets on both sides (`TOP_FINAL_VARIANT=compact` for the compact top) |
| `make slice-targets`, `make top-targets` | the targets that sign-off does not measure: skew and insertion through both levels, SLVT share, utilization, layers, drop of both levels |
| `make views` | the hand-off views of the slice and of both tops in `build/handoff` (`tsd_top` from ECO 1's database, `tsd_top_compact` from the compact top's) and of the 1 GHz grade's slice and top (`tsd_slice_ghz`, `tsd_top_ghz`), each checked on itself and one damaged copy of each check: `make check-handoff-sdc`, `make check-top-model`, `make check-top-model-driven`, `make mesh-pin-table` |
| `make check-top-model-driven` | a top's model against its routed top with the budgets' driver on every input (`TOP_FINAL_VARIANT=compact` for the compact top) |
| `make spine-wires` | the vertical wires of a routed top across cuts of its spine, by layer, and the spine width they need |
| `make top-power-sources`, `make check-power-sources` | an outline's sign-off feed points, written from its routed top and compared with the committed file |
| `make top-final TOP_VARIANT=compact` | the compact top from the netlist to GDS (flow variant `compact`, spine `TOP_COMPACT_SPINE`) |
| `make eco1-release` | ECO 1's routed DEF against release 1.1's checksum |
| `make release-1.2`, `make release-1.2-damaged` | the rebuilt slice's and compact top's routed DEFs against release 1.2's checksums; the second shows each comparison failing on a damaged DEF |
| `make slice-final SLICE_VARIANT=ghz`, `make top-final TOP_VARIANT=ghz` | the 1 GHz grade's slice and top (flow variants `ghz`, settings in `flow/grades.mk`); every other target takes `SLICE_VARIANT=ghz` or `TOP_FINAL_VARIANT=ghz` for the grade |
| `make ghz-retime` | release 1.2's routed layouts (or, with `RETIME_*_RESULTS`, others) timed at the grade's settings, failing endpoints sorted by class (`flow/retime.mk`) |
| `make slice-synth`, `slice-place`, `slice-final`, `slice-views` | the slice flow by stage |
| `make top-synth`, `top-place`, ... | the top flow by stage (release 1.0's layout, the ECO's start; `TOP_VARIANT=compact` for the compact top) |
| `make eco1` | ECO 1 on the routed top, to the final database and GDS in the flow variant `eco1` (`eco/`) |
| `make eco-start`, `make eco-start-damaged` | the rebuilt start's routed DEF against release 1.0's checksum; the second must fail |
| `make top-signoff` | the sign-off command on release 1.1's top (`signoff/tsd_top_eco1.toml`), with `TOP_FINAL_VARIANT=compact` on the compact top (`signoff/tsd_top_compact.toml`), with `TOP_FINAL_VARIANT=ghz` on the grade's top (`signoff/tsd_top_ghz.toml`); `TOP_SIGNOFF_NAME=tsd_top` on release 1.0's database |
| `make signoff` | both levels of release 1.2 and of the 1 GHz grade from a clean checkout to GDS, and release 1.1's top with ECO 1, with the routed DEFs of releases 1.0, 1.1 and 1.2 compared with their checksums; then the sign-off command on `tsd_slice`, `tsd_top_compact`, `tsd_slice_ghz` and `tsd_top_ghz` and the project's own scripts on every top (release 1.1's top is signed off by `make top-signoff` alone); the slices' runs go beside the tops' layouts and runs, and the two tops' sign-off runs one after the other (`scripts/signoff.sh`; `THREADS=N` for layouts and sign-off runs, `CHECK_THREADS=N` for the rest, `RECORD=--record`, `RELEASE=--release` for the release bars); `make views` follows it |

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
| `eco/` | ECO 1 of the top: its stage, make include, start checksum and port table |
| `scripts/` | scan, netlist and the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs, planted faults and a cell model |
| `tools/` | everything that names the team's tools |
