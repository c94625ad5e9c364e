#!/usr/bin/env bash
# Both levels from the checkout to GDS, then the sign-off command and the project's own checks on each.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff-steps
mkdir -p "$STEP_LOGS"
source scripts/steps.sh
threads=${THREADS:-8}
check_threads=${CHECK_THREADS:-6}
record=${RECORD:-}
release=${RELEASE:-}

# A build step that fails ends the run, since every later step reads its
# results. Checks already running in the background finish first.
build() {
  step "$@" || { wait; summary; exit 1; }
}

# The slice's checks in one grade: base (release 1.2's) or ghz, named by its
# flow variant.
slice_checks() {
  local variant=$1 name=tsd_slice
  if [ "$variant" = ghz ]; then name=tsd_slice_ghz; fi
  step ${name}_signoff make slice-signoff SLICE_VARIANT="$variant" SLICE_THREADS="$check_threads" \
    SLICE_SIGNOFF_ARGS="--out build/signoff/$name $record $release"
  step ${name}_targets make slice-targets SLICE_VARIANT="$variant" SLICE_THREADS="$check_threads"
  step ${name}_scan_shift make scan-shift-slice SLICE_VARIANT="$variant"
}

# The project's own checks on one top: the compact outline's (release 1.2's)
# or the 1 GHz grade's, named by its flow variant.
top_checks() {
  local variant=$1
  step top_flat_timing_$variant make top-flat-timing TOP_FINAL_VARIANT="$variant" TOP_THREADS="$check_threads"
  if [ "$variant" = compact ]; then
    step top_flat_timing_bad_input make top-flat-timing-bad-input TOP_FINAL_VARIANT=compact
    step top_flat_timing_untimed_input make top-flat-timing-untimed-input TOP_FINAL_VARIANT=compact \
      TOP_THREADS="$check_threads"
  fi
  step top_scan_shift_$variant make scan-shift-top TOP_FINAL_VARIANT="$variant"
  step top_power_sources_$variant make check-power-sources TOP_VARIANT="$variant"
  step top_spine_wires_$variant make spine-wires TOP_FINAL_VARIANT="$variant"
}

top_signoff() {
  local variant=$1
  step top_signoff_$variant make top-signoff TOP_FINAL_VARIANT="$variant" TOP_THREADS="$threads" \
    TOP_SIGNOFF_ARGS="$record $release"
  step top_targets_$variant make top-targets TOP_FINAL_VARIANT="$variant" TOP_THREADS="$check_threads"
}

# SLICES
build slice_layout make slice-final SLICE_THREADS="$threads"
build slice_views make slice-views SLICE_THREADS="$threads"
build slice_ghz_layout make slice-final SLICE_VARIANT=ghz SLICE_THREADS="$threads"
build slice_ghz_views make slice-views SLICE_VARIANT=ghz SLICE_THREADS="$threads"

# TOPS
# Two tops are built, both on the compact outline: release 1.2's with the
# base grade's slice, and the 1 GHz grade's with its own netlist and the
# grade's slice. Release 1.1's top (ECO 1 on release 1.0's layout) and the
# comparisons with the released DEFs rebuild the slice of those releases, so
# they run at the commit that the README names, not here.
#
# A top's sign-off run reads its slice's report (check levels), so it waits
# for that slice's run. The tops' runs go one after the other: side by side,
# on eight threads each, two of them ran out of the machine's 47 GB (the
# kernel killed a routing tile of 15 GB and the run's own process of 14.6 GB,
# beside the other run's 10 GB). The grade's slice is signed off beside the
# compact top's run. The targets script reads both levels' reports for the
# drop.
group slice slice_checks base
slice_group=$!
build top_compact_layout make top-final TOP_VARIANT=compact TOP_THREADS="$threads"
build top_ghz_layout make top-final TOP_VARIANT=ghz TOP_THREADS="$threads"
# The tops' shift simulations read one set of cell models, written once here.
build scan_cells make "$PWD/build/scan/cells.v"
group top_compact top_checks compact
compact_group=$!
group top_ghz top_checks ghz
ghz_group=$!
step fourstate make fourstate
step epoch make epoch-bench
collect "$slice_group" slice
collect "$compact_group" top_compact
collect "$ghz_group" top_ghz
group slice_ghz slice_checks ghz
slice_ghz_group=$!
top_signoff compact
collect "$slice_ghz_group" slice_ghz
top_signoff ghz

summary
