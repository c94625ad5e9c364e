# Rodna-TSD: translation sharer directory

The translation sharer directory of a 64-core server processor records which
cores' TLBs may hold each translation, so that an invalidation by address is
multicast only to those cores. One directory serves one compute die. It is
built in ASAP7 for a core clock of 850 MHz as the top level `tsd_top` around
eight copies of one hardened slice partition, `tsd_slice`, with 64 SRAM
macros (`fakeram_256x64`) in all.

![The routed top level: eight slices in four mirrored bands along the spine, the hub in the spine, the notch at the lower right](doc/images/tsd_top.png)

*The routed top (`make top-routed-image`, scaled down). The routed slice is in `doc/images/tsd_slice_routed.png`.*

**Status: not signed off.** The slice passes every sign-off check but its
mutation bar and its figure record. The top is routed to GDS and its sign-off
is open (see below). Both levels' open items stand in `signoff/pending`.

## Targets and results

The figures come from the layouts and runs of commit 31a45e6 ("Top flow:
scan, clock trunk, routing, GDS and flat timing"), whose RTL and bench are
those of this commit. Each row names the run that made it; run records are
in `runs/`, and `runs/runs.csv` holds the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| throughput, uniform hashing | at least 1.98 requests per cycle | 2.000 | bench `+test=workload` (sign-off `bench`) |
| invalidation latency, no contention | at most 14 cycles | 9 | bench `+test=latency` |
| fills into a full directory | reported | 1.98 requests per cycle | bench `+test=fill_full` |
| invalidations alone | reported | 1.99 requests per cycle | bench `+test=inv_only` |
| core clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns | slice +115 ps setup; top +100 ps setup (estimate: a sign-off reading of the timing, logic, power and ir groups only) | slice-09-signoff; top-05-views |
| hold at FF | 0 ps | slice +9.0 ps; top +5.3 ps (same reading) | slice-09-signoff; top-05-views |
| clock skew through the hierarchy | at most 100 ps | 66 ps at SS (flat) | top-05-views, `scripts/flat_timing.tcl` |
| clock insertion through the hierarchy | at most 600 ps | 438 ps at SS (slice registers behind the top's tree) | top-05-views |
| slice register skew, insertion | (share of the above) | 25.5 ps, 188.5 ps | slice-09-signoff |
| SLVT share of cells | at most 35% | slice 1.0% | `make slice-targets` |
| static IR drop, slice share | at most 0.4% | 0.19% | slice-08-pdn, slice-09-signoff |
| static IR drop, top share | at most 1.6% | 3.5% (open) | the same reading, `ir` |
| partition outline, utilization | about 1:2, 54% | 190.08 x 95.04 um, 52.1% | slice-09-signoff |
| channels between partitions | at most 12 um | 5.184 um | top-02-place |
| routing layers | slice M1 to M6, top to M7, M8 and M9 power | as limited; nothing of the slice above M6 | slice-09-signoff, `make slice-targets` |
| slice cells (planned 24,000, locked ceiling 48,000) | size check: 1.5 x 48,000 | 17,522 at `PENDING_ENTRIES` = 24 | slice-09-signoff `size` |
| top cells (planned 15,000, locked ceiling 30,000) | size check: 1.5 x 30,000 | 41,825 logic cells | the same reading |
| whole design as placed (plan 207,000) | | about 182,000 cells and 64 SRAMs | 8 x slice + top |
| die outline (L, bounding box) | | 513.216 x 452.52 um, 226,440 um2 | top-02-place |

Figures that rest on the SRAM's typical-only timing view are estimates: every
path through `fakeram_256x64` carries a 10% derate on that view.

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  with R1 to R11, S1 to S6 and the two findings of the models, and the
  integration notes;
- the two Murphi models (`make model`, 6 configurations, each under five
  minutes) and their 15 rule switches, each of which gives a counterexample;
- the full RTL at `PENDING_ENTRIES` = 24, the value in 8 to 24 nearest the
  planned slice size (run slice-01-synth);
- the bench: 12 runs, 10 s of simulation, passing under the sign-off
  command; the mutation check of `tsd_top` catches 30 of 30 over all
  modules and 19 of 20 in control logic;
- the slice: routed, every sign-off check passes but the two below;
- the top: placed, clock tree, routed to GDS with the slice GDS merged; flat
  timing of the nearest and farthest pair in both modes at both corners met
  (top-05-views);
- the four-state start check (`make fourstate`), the slice's shift
  simulation through all eight chains (`make scan-shift-slice`), the
  equivalence proof of the placed slice, and the floorplan check, each also
  seen to fail on a damaged input.

Open (each in `signoff/pending` with its figure, or listed here):

- `tsd_slice:mutants`: the slice's own draw catches 21 of 30 over all
  modules (bar 85%) and 19 of 20 in control logic (bar 70%, passes). The
  survivors are in the pending table's replay order and single entries'
  acknowledgment terms.
- `tsd_slice:record`: `runs/signoff.csv` holds the slice's layout, timing
  and logic figures from a `--record` run with `--only`; no whole run has
  compared them yet.
- The top's sign-off: no whole run has been made. A reading of its timing,
  logic, power and ir groups gave the figures above and a static IR drop of
  3.5% against its 1.6% share (`tsd_top:ir` in `signoff/pending`); the DRC,
  LVS and levels checks of the top have not been read.
- The top's shift simulation through its own nine chains has not been run;
  only the slice's has.
- The models' counterexamples are named as directed bench cases in
  `doc/models.rst`. The bench reaches their orders inside its runs, but not
  as cases of those names, and the cases for the two model findings
  (`hint_during_fill`, `fill_lost_in_reset`) are open.
- Coverage is not yet in CI, and RTL freeze is not declared.
- Known weaknesses: a burst of invalidation misses to one slice completes at
  about one per three cycles, slower than its request rate (uniform traffic
  does not reach it); an AHB-Lite address phase given in the first three
  `fab_clk` edges after `fab_rst_n` rises is lost with an OKAY response, as
  the interface states; one control mutant (the input queue's credit return
  during start-up) cannot be reached from the ports; the ring's handling of
  a bad-parity word cannot be reached from the top either, since the
  configuration master only sends good words.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs, as
separate checks that it counts:

- the sign-off command's `lock`, `design`, `bench` and `mutants` checks of
  `tsd_top`, and `lock` and `design` of `tsd_slice`;
- the slice's flow through global placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply;
- the proof that the netlist of that placement equals the RTL;
- `signoff run --early` on both levels;
- `scripts/check_floorplan.py`, which holds the placed slice to the floorplan
  and scan targets;
- each of the project's own checks once on a damaged input, where it must
  fail.

On this machine a clean copy took about 16 minutes for the first check (the
mutation check is most of it) and 12 minutes for the rest.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi protocol models (needs the Debian package `rumur`) |
| `make fourstate` | the whole design from an unknown start through both resets; no control output may be unknown |
| `make scan-shift-slice` | shifts random bits through every chain of the routed slice |
| `make slice-synth`, `slice-place`, `slice-final`, `slice-views` | the slice flow by stage |
| `make top-synth`, `top-place`, ... | the top flow by stage |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command and the project's own scripts |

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
| `tb/` | the self-checking testbench, the reference model, the four-state and scan shift benches |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the flow settings and scripts of each level |
| `scripts/` | scan, netlist and the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs, planted faults and a cell model |
| `tools/` | everything that names the team's tools |
