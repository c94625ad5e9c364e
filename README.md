# Rodna-TSD: translation sharer directory

The translation sharer directory of a 64-core server processor records which
cores' TLBs may hold each translation, so that an invalidation by address is
multicast only to those cores. One directory serves one compute die. It is
built in ASAP7 for a core clock of 850 MHz as the top level `tsd_top` around
eight copies of one hardened slice partition, `tsd_slice`, with 64 SRAM
macros (`fakeram_256x64`) in all.

![The routed top level: eight slices in four mirrored bands along the spine, the hub in the spine, the notch at the lower right](doc/images/tsd_top.png)

*The routed top of release 1.1 (`make top-routed-image`, scaled down). The routed slice is in `doc/images/tsd_slice_routed.png`, and the notch's rows with the 126 input buffers of ECO 1 in `doc/images/tsd_top_eco1_notch.png` (`make top-eco-image`).*

**Status: release 1.1, signed off at both levels.** Release 1.1 is commit
52d0ff7: release 1.0's layout with ECO 1, a buffer at the pin of each of the
126 mesh inputs with 70 um or more of port wire (plan, section ECO 1; run
record top-14-eco1), so that the top's timing model holds with a driver at
the mesh stop. One `make signoff RELEASE=--release` from a clean clone of
52d0ff7 rebuilt release 1.0's routed top unchanged, applied the ECO and
ended in SIGNOFF PASS for the slice and for the ECO's configuration
(`signoff/tsd_top_eco1.toml`), with every project script passing (13 steps, none failed),
and `make views` then passed in the same clone (run record top-15-release).
`signoff/pending` is empty. The previous release, 1.0, is commit 88045d4
(run record top-13-release). The layout pictures come from the working
build of the ECO, whose routed DEF equals the release run's.

## Targets and results

The figures come from the release run of commit 52d0ff7 (run record
top-15-release): both levels built from the checkout to GDS, ECO 1 on the
top, the sign-off command on the slice and on the ECO's configuration with
`--release`, and the project's own scripts. Its `record` check found every
figure within 2% of `runs/signoff.csv`, where the slice's come from the
clean-clone run of dce0c31 and the ECO's from the record run of run record
top-14-eco1. Run records are in `runs/`, and `runs/runs.csv` holds the table
of runs.

| target | limit | measured | run |
|---|---|---|---|
| throughput, uniform hashing | at least 1.98 requests per cycle | 2.000 | bench `+test=workload` (sign-off `bench`) |
| slice rate, each request type alone | one request every two cycles | 0.500 for each of six types | bench `+test=slice_rate` |
| invalidation latency, no contention | at most 14 cycles | 9 | bench `+test=slice_rate` (the latency cases) |
| fills into a full directory | reported | 2.018 requests per cycle | bench `+test=fill_full` |
| invalidations alone | reported | 1.998 requests per cycle | bench `+test=inv_only` |
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns | slice +136.9 ps setup; top +128.6 ps; flat, both levels +113.6 ps | sign-off `slack`; `make top-flat-timing` |
| hold, all corners | 0 ps | slice +8.3 ps; top +8.5 ps (SS; release 1.0 +7.2 ps at FF, at a mesh input that now has a buffer); flat +8.3 ps (FF) | the same |
| clock skew through the hierarchy | at most 100 ps | 53.0 ps at SS, 42.2 ps at FF | `make top-targets` |
| clock insertion through the hierarchy | at most 600 ps | 475.7 ps at SS | `make top-targets` |
| top timing model against the routed top, mesh ports | within the top's smallest hold margin, 7.2 ps | 1.3 ps as written; 4.3 ps with the budgets' `BUFx4_ASAP7_75t_L` driver on every input (release 1.0: 10.9 ps) | `make check-top-model`, `make check-top-model-driven` |
| ECO 1 against release 1.0's database | only buffers added (goal: at most 126), no start cell moved | 126 added; 0 removed, resized or moved; 252 nets rerouted | sign-off `frozen`, `goals` |
| slice register skew, insertion | (share of the above) | 39.8 ps, 232.2 ps late (185.2 ps mean) | `make slice-targets` |
| SLVT share of cells | at most 35% | slice 0.5%, top 0.9% | `make slice-targets`, `make top-targets` |
| scan chains | at most about 1,000 flops a chain | 721 at most (73 chains: 64 through the slices with a top segment each, 8 of the top, one on the fabric clock) | `make scan-shift-top`, `make ci-floorplan-top` |
| static IR drop, per rail | at most 2% over both levels | slice 0.2%, top 1.317% (VDD), 1.5% together | sign-off `ir`, `make top-targets`, `doc/power.rst` |
| partition outline, utilization | about 1:2, 54% | 190.08 x 95.04 um, 52.0% | `make slice-targets` |
| channels between partitions | at most 12 um | 5.184 um | `make ci-floorplan-top` |
| routing layers | slice M1 to M6, top to M7, M8 and M9 power | as limited | sign-off `routing`, `make slice-targets`, `make top-targets` |
| router markers at the notch | none | 0 | the top's router report (top-09-notch) |
| slice cells (planned 24,000, locked ceiling 48,000) | size check: 1.5 x 48,000 | 17,654 at `PENDING_ENTRIES` = 24 | sign-off `size` |
| top cells (planned 15,000, locked ceiling 30,000) | size check: 1.5 x 30,000 | 41,220 synthesized | sign-off `size` |
| whole design as placed (plan 207,000) | | 182,197 cells (sign-off's count, which the 126 buffers of ECO 1 do not change) and 64 SRAMs | sign-off figure `all_levels_cells` |
| die outline (L, bounding box) | goal at freeze: 232,240.6 um2 | 513.216 x 452.52 um, 232,240.5 um2 (226,440 inside the L) | sign-off `goals` |
| slice outline | goal at freeze: 18,065.3 um2 | 18,065.2 um2 | sign-off `goals` |
| coverage of the RTL | 90% of lines and branches | top's bench: 99.5% lines, 99.0% branches; slice alone 100%, 98.8% | sign-off `coverage` |
| mutation check | 85% of 30, 70% of 20 in control | release 1.1 draw, with the bench cases of 5ef448b: slice 28 of 30, 20 of 20 (top's bench alone, as at a release); top 30 of 30, 19 of 20, the same mutants and verdicts as release 1.0's draw. Release 1.0: slice 28 of 30, 20 of 20; top 30 of 30, 19 of 20; its second draw (`--seed 2`) top 29 of 30, 18 of 20, then 30 of 30 and 20 of 20 with the cases of 5ef448b | sign-off `mutants` |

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
  with R1 to R11, S1 to S6, the two findings of the models and V1 to V6 of
  the review of the first full pass, and the integration notes
  (`doc/integration.rst`: the mesh stop's duties, clocks and resets, pins,
  power, scan and the hand-off views);
- the two Murphi models (`make model`, 6 configurations, each under five
  minutes) and their 15 rule switches, each of which gives a counterexample;
  every counterexample is a named directed case of the bench and passes;
- the full RTL at `PENDING_ENTRIES` = 24;
- the bench: 12 runs under the sign-off command, with the five cases that the
  interface left open settled and checked, the AHB-Lite transfers at each of
  the first five edges after reset, the rate of each request type at one
  slice, and the slice's own bench for its link ports;
- ECO 1 (`eco/`, `make eco1`; plan, section ECO 1): a `BUFx4_ASAP7_75t_L` at
  the pin of each of the 126 mesh inputs with 70 um or more of port wire, on
  filler sites at the core's edge, the 252 changed nets routed again and the
  rest of the routing kept; `make eco-start` shows the rebuilt start's DEF
  equal to release 1.0's (and fails on a damaged copy); sign-off's `frozen`
  check keeps ports, pins, pin order, outline, clock tree, logic and
  placement (run record top-14-eco1);
- the top's timing model with the budgets' driver on every input: the 17
  inputs that were over the 7.2 ps tolerance are within 0.2 ps, every group
  within 4.3 ps (`make check-top-model-driven` passes at both corners), and
  the integration notes no longer ask the mesh stop for extra hold margin;
- release 1.1: `make signoff RELEASE=--release` and `make views` from a clean
  clone of 52d0ff7, SIGNOFF PASS of the slice and of the ECO's configuration,
  with the bench cases of 5ef448b in the release draw (run record
  top-15-release);
- release 1.0: `make signoff RELEASE=--release` and `make views` from a clean
  clone of 88045d4, SIGNOFF PASS at both levels (run record top-13-release);
- a second draw of both levels' sampled checks (`--seed 2 --release`, whole
  runs on the same layouts), SIGNOFF PASS at both levels; its three
  surviving mutants at the top have bench cases (5ef448b), which a second
  `--seed 2` mutation run catches;
- flat timing of the nearest and farthest pair in both orientations, both
  modes and both corners, with every slice port within its partition budget
  (`make top-flat-timing`, reports in `build/handoff/flat_timing`); skew,
  insertion, SLVT share, layers and the drop of both levels
  (`make top-targets`);
- the hand-off views (`make views`): stand-alone SDC of each level, mode and
  corner, read back within 0.000 ps of the project's SDC at every port
  (run record top-12-handoff); the top's abstract cut to its L outline, the
  same as release 1.0's; the mesh pin table written from it; the top's
  timing model, whose arcs agree with the routed top within 1.3 ps (run
  records top-11-model and top-14-eco1);
- the project's own checks, each seen to fail on a damaged input: the
  four-state start (`make fourstate`, two planted faults of the sign-off
  run), the shift simulations of the slice's 8 chains and the top's 73
  (`make scan-shift-slice`, `make scan-shift-top`), the equivalence proof of
  the placed slice, the floorplan check of both levels, the notch check in
  the top's final report, flat timing, the targets scripts and the three
  checks of the hand-off views.

Open or not done:

- The sign-off DRC draws a fifth of the windows of each die (479 of 2,392 at
  the top, 40 of 200 in the slice). Release 1.0's two draws checked 58 of the
  slice's 200 windows and about 718 of the top's; the windows that neither
  drew are unchecked. Release 1.1's draw of the ECO's top took 479 windows
  with the default seed, as release 1.0's first draw did, and no second draw
  of it was run: of the four windows that hold ECO 1's buffers (column 32,
  rows 0 to 3 of 52 by 46), it checked rows 2 and 3, and rows 0 and 1 are
  unchecked.
- The top's timing model still gives each input the capacitance of its port
  net as pin capacitance. The 169 mesh inputs without a buffer, all under
  70 um of port wire, keep up to 4.3 ps of that error at SS, within the
  tolerance but not zero.
- Port budgets count from one register's clock pin near the mean arrival,
  and the timer's pessimism credit for the clock path that the pin shares
  with each port's register moves port slacks by up to 13 ps between two
  such registers (run record top-12-handoff). The hand-off SDC therefore has
  a file for each corner.
- The sign-off configuration of release 1.0's database (`signoff/tsd_top.toml`,
  `make top-signoff TOP_SIGNOFF_NAME=tsd_top`) is no longer part of
  `make signoff`; its last whole run is release 1.0's.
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
  scripts of the two levels share some 15 to 20 lines each, and the notch
  check repeats one four-line test for each kind of shape.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs, as
separate checks that it counts:

- `signoff validate` of every sign-off configuration, ECO 1's included;
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
  checks of `tsd_top`, and `lock` and `design` of `tsd_slice`;
- the slice's flow through global placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply;
- the proof that the netlist of that placement equals the RTL;
- `signoff run --early` on both levels;
- `scripts/check_floorplan.py`, which holds the placed slice to the floorplan
  and scan targets, and the placed top to its outline, bands, channels,
  partition pins, port edges, routing layers and scan chains
  (`make ci-floorplan-top`);
- each of the project's own checks once on a damaged input, where it must
  fail.

On this machine a clean copy of commit 52d0ff7 with an empty home folder
took about 23 minutes, while the release run of that commit loaded the
machine (release 1.0's commit 88045d4 took about 44 minutes beside two
sign-off runs).

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`) |
| `make fourstate` | the whole design from an unknown start through both resets; no control output may be unknown |
| `make scan-shift-slice` | shifts random bits through every chain of the routed slice |
| `make scan-shift-top` | the same through all 73 chains of the routed top, with the slices' netlists |
| `make top-flat-timing` | flat timing of both levels' routed netlists and parasitics, each mode and corner, against the partition budgets |
| `make slice-targets`, `make top-targets` | the targets that sign-off does not measure: skew and insertion through both levels, SLVT share, utilization, layers, drop of both levels |
| `make views` | the hand-off views of both levels in `build/handoff` (the top's from ECO 1's database), each checked on itself and on a damaged copy: `make check-handoff-sdc`, `make check-top-model`, `make mesh-pin-table` |
| `make check-top-model-driven` | the top's model against the routed top with the budgets' driver on every input |
| `make slice-synth`, `slice-place`, `slice-final`, `slice-views` | the slice flow by stage |
| `make top-synth`, `top-place`, ... | the top flow by stage (release 1.0's layout, the ECO's start) |
| `make eco1` | ECO 1 on the routed top, to the final database and GDS in the flow variant `eco1` (`eco/`) |
| `make eco-start`, `make eco-start-damaged` | the rebuilt start's routed DEF against release 1.0's checksum; the second must fail |
| `make top-signoff` | the sign-off command on the released top (`signoff/tsd_top_eco1.toml`); `TOP_SIGNOFF_NAME=tsd_top` on release 1.0's database |
| `make signoff` | both levels from a clean checkout to GDS, ECO 1 on the top, then the sign-off command and the project's own scripts; the slice's checks run beside the top's layout (`scripts/signoff.sh`; `THREADS=N` for layouts and sign-off runs, `CHECK_THREADS=N` for the rest, `RECORD=--record`, `RELEASE=--release` for the release bars); `make views` follows it |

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
| `flow/` | the flow settings and scripts of each level |
| `eco/` | ECO 1 of the top: its stage, make include, start checksum and port table |
| `scripts/` | scan, netlist and the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs, planted faults and a cell model |
| `tools/` | everything that names the team's tools |
