# Rodna-TSD: translation sharer directory

The translation sharer directory of a 64-core server processor records which
cores' TLBs may hold each translation, so that an invalidation by address is
multicast only to those cores. One directory serves one compute die. It is
built in ASAP7 for a core clock of 850 MHz as the top level `tsd_top` around
eight copies of one hardened slice partition, `tsd_slice`, with 64 SRAM
macros (`fakeram_256x64`) in all.

![The routed top level: eight slices in four mirrored bands along the spine, the hub in the spine, the notch at the lower right](doc/images/tsd_top.png)

*The routed top (`make top-routed-image`, scaled down). The routed slice is in `doc/images/tsd_slice_routed.png`.*

**Status: signed off.** The whole sign-off runs of both levels end in
SIGNOFF PASS: `tsd_slice` (run slice-10-eco) and `tsd_top` with the eight
slices merged into its GDS (run top-08-chains), which also holds the slice's
run to the same GDS and RTL. `signoff/pending` is empty. What was not run or
stays weak is listed below.

## Targets and results

The figures come from the whole sign-off runs of commit f0d191f (`tsd_top`)
and eb52c15 (`tsd_slice`), made from copies of those commits, and from the
project's own scripts on the same layouts. Later commits change the
documents and the form of the top's scan scripts, which rebuild the same
layout, and leave the RTL, the bench and the constraints as they were. Each row names the run that made
it; run records are in `runs/`, `runs/runs.csv` holds the table of runs and
`runs/signoff.csv` the figures of the last whole sign-off runs.

| target | limit | measured | run |
|---|---|---|---|
| throughput, uniform hashing | at least 1.98 requests per cycle | 2.000 | bench `+test=workload` (sign-off `bench`) |
| invalidation latency, no contention | at most 14 cycles | 9 | bench `+test=slice_rate` |
| fills into a full directory | reported | 1.967 requests per cycle | bench `+test=fill_full` |
| invalidations alone | reported | 1.986 requests per cycle | bench `+test=inv_only` |
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns | slice +115.0 ps setup; top +147.8 ps; flat, both levels +108.7 ps | slice-10-eco; top-08-chains; `make top-flat-timing` |
| hold, all corners | 0 ps | slice +9.0 ps; top +4.9 ps (FF); flat +6.1 ps (FF) | the same |
| clock skew through the hierarchy | at most 100 ps | 62.8 ps at SS, 35.2 ps at FF | top-08-chains, `make top-targets` |
| clock insertion through the hierarchy | at most 600 ps | 486.9 ps at SS | top-08-chains, `make top-targets` |
| slice register skew, insertion | (share of the above) | 47.6 ps, 245.4 ps late (187.7 ps mean) | `make slice-targets` |
| SLVT share of cells | at most 35% | slice 1.0%, top 1.6% | `make slice-targets`, `make top-targets` |
| scan chains | at most about 1,000 flops a chain | 722 at most (73 chains: 64 through the slices with a top segment each, 8 of the top, 94 flops on the fabric clock) | top-08-chains, `make scan-shift-top` |
| static IR drop, per rail | at most 2% over both levels | slice 0.19%, top 1.32% (VDD), 1.51% together | slice-10-eco, top-08-chains (`ir`), `doc/power.rst` |
| partition outline, utilization | about 1:2, 54% | 190.08 x 95.04 um, 52.1% | slice-10-eco |
| channels between partitions | at most 12 um | 5.184 um | top-02-place |
| routing layers | slice M1 to M6, top to M7, M8 and M9 power | as limited | sign-off `routing`, `make slice-targets`, `make top-targets` |
| slice cells (planned 24,000, locked ceiling 48,000) | size check: 1.5 x 48,000 | 17,532 at `PENDING_ENTRIES` = 24 | sign-off `size` |
| top cells (planned 15,000, locked ceiling 30,000) | size check: 1.5 x 30,000 | 42,012 synthesized (41,825 logic) | sign-off `size` |
| whole design as placed (plan 207,000) | | 182,001 cells and 64 SRAMs | sign-off figure `all_levels_cells` |
| die outline (L, bounding box) | goal at freeze: 232,240.6 um2 | 513.216 x 452.52 um, 232,240.5 um2 (226,440 inside the L) | sign-off `goals` |
| coverage of the RTL | 90% of lines and branches | top's bench: 99.4% lines, 99.0% branches; slice alone 100%, 98.8% | sign-off `coverage` |
| mutation check | 85% of 30, 70% of 20 in control | slice 28 of 30, 20 of 20; top 30 of 30, 19 of 20 | sign-off `mutants` |

Figures that rest on the SRAM's typical-only timing view are estimates: every
path through `fakeram_256x64` carries a 10% derate on that view.

## RTL freeze

The RTL is frozen at commit 85a7104. A later change needs a reason from a
report, a review finding or a failing test. The outlines at freeze stand as
goals on `die_area_um2` in both levels' locked limits (plan, section RTL
freeze and outline).

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  with R1 to R11, S1 to S6 and the two findings of the models, and the
  integration notes;
- the two Murphi models (`make model`, 6 configurations, each under five
  minutes) and their 15 rule switches, each of which gives a counterexample;
  every counterexample is a named directed case of the bench and passes;
- the full RTL at `PENDING_ENTRIES` = 24, frozen;
- the bench: 12 runs, 17.5 s of simulation, passing under the sign-off
  command, with coverage and mutation checks above their bars at both levels;
- the slice: routed to GDS, SIGNOFF PASS in its whole run (slice-10-eco);
- the top: SIGNOFF PASS in its whole run (top-08-chains), clock trunk, scan
  chains of at most 722 flops, routed to GDS with the slice GDS merged, every
  scan, AHB-Lite, clock and reset port on the top edge; flat timing of the
  nearest and farthest pair in both modes at both corners met, with every
  slice port within its partition budget (`make top-flat-timing`); skew,
  insertion, SLVT share, layers and the drop of both levels met
  (`make top-targets`);
- the project's own checks, each seen to fail on a damaged input: the
  four-state start (`make fourstate`, also a planted fault of the sign-off
  run), the shift simulations of the slice's 8 chains and the top's 73
  (`make scan-shift-slice`, `make scan-shift-top`), the equivalence proof of
  the placed slice, the floorplan check, flat timing and the targets script;
- `make signoff` and `make views` (hand-off GDS, LEF, Liberty per corner,
  netlist, SPEF and SDC of both levels in `build/handoff`).

Open or not done:

- `make signoff` has not been run as one command. Its steps were run one by
  one, and a clean copy of commit eb52c15 rebuilt both levels
  (`make slice-final slice-views top-final`, about 15 minutes on four
  threads) to the same netlists and DEF as the runs, with GDS that differ
  only in their structures' time stamps. The later scan changes of the top
  were rebuilt twice, in two work folders, to the same netlist and DEF.
- The sign-off DRC draws a fifth of the windows of each die (479 of 2,392 at
  the top). A second draw of the slice's windows (`--seed 2`) also passed;
  the windows that no run drew are unchecked.
- The hand-off SDC sources the sign-off command's helper for its port
  budgets, so an integrator needs that file or the budgets written out.
- Known weaknesses: a burst of invalidation misses to one slice completes at
  about one per three cycles, slower than its request rate (uniform traffic
  does not reach it); an AHB-Lite address phase given in the first three
  `fab_clk` edges after `fab_rst_n` rises is lost with an OKAY response, as
  the interface states. A bit of the slice's completion word while its valid
  is low, and the input queue's credit return during start-up, are caught only
  by the slice's own bench (`tb/tsd_slice_tb.sv`, which the sign-off counts
  outside a release). The top samples that word only while it is valid, and no
  request reaches a slice until at least 250 cycles after its start-up credits,
  so the top's control mutant of that credit return survives. An inverted
  clock on the input queue's clock gate survives at both levels, because the
  entry then loads the same word half a cycle early while it is free. Its
  flops would shift on the wrong edge in a scan chain, but the RTL has no
  chains. The ring's handling of a bad-parity word cannot be reached from the
  top, since the configuration master only sends good words; the scan reorder,
  targets and post-tree scripts of the two levels share some 15 to 20 lines
  each.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs, as
separate checks that it counts:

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

On this machine a clean copy of commit 79ce436 took about 20 minutes, 11 of
them in the first check, and 32 minutes while sign-off runs loaded the
machine.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`) |
| `make fourstate` | the whole design from an unknown start through both resets; no control output may be unknown |
| `make scan-shift-slice` | shifts random bits through every chain of the routed slice |
| `make scan-shift-top` | the same through all 73 chains of the routed top, with the slices' netlists |
| `make top-flat-timing` | flat timing of both levels' routed netlists and parasitics, each mode and corner, against the partition budgets |
| `make slice-targets`, `make top-targets` | the targets that sign-off does not measure: skew and insertion through both levels, SLVT share, utilization, layers, drop of both levels |
| `make views` | the hand-off views of both levels in `build/handoff` |
| `make slice-synth`, `slice-place`, `slice-final`, `slice-views` | the slice flow by stage |
| `make top-synth`, `top-place`, ... | the top flow by stage |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command, the project's own scripts and the views (`scripts/signoff.sh`; `THREADS=N`, `RECORD=--record`) |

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
| `scripts/` | scan, netlist and the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs, planted faults and a cell model |
| `tools/` | everything that names the team's tools |
