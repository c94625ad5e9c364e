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

# A group of checks in the background. It leaves its counts in a file, which
# collect adds to this shell's.
group() {
  local name=$1
  shift
  rm -f "$STEP_LOGS/$name.counts"
  (
    passed=0 failed=0 failures=()
    "$@"
    echo "$passed $failed ${failures[*]}" > "$STEP_LOGS/$name.counts"
  ) &
}

collect() {
  wait "$1"
  local counts
  if ! counts=$(cat "$STEP_LOGS/$2.counts" 2>/dev/null); then
    failed=$((failed + 1))
    failures+=("$2")
    echo "FAIL  $2 (the group left no counts)"
    return
  fi
  set -- $counts
  passed=$((passed + $1))
  failed=$((failed + $2))
  shift 2
  failures+=("$@")
}

slice_checks() {
  step slice_signoff make slice-signoff SLICE_THREADS="$check_threads" \
    SLICE_SIGNOFF_ARGS="--out build/signoff/tsd_slice $record $release"
  step slice_targets make slice-targets SLICE_THREADS="$check_threads"
  step slice_scan_shift make scan-shift-slice
}

top_checks() {
  step top_flat_timing make top-flat-timing TOP_THREADS="$check_threads"
  step top_scan_shift make scan-shift-top
  step fourstate make fourstate
}

# SLICE
build slice_layout make slice-final SLICE_THREADS="$threads"
build slice_views make slice-views SLICE_THREADS="$threads"

# TOP
# The top's release database is ECO 1's, which the top's flat timing, scan
# simulation, targets and sign-off run read (signoff/tsd_top_eco1.toml).
# The slice's checks run beside the top's layout. The top's sign-off run
# reads the slice's report (check levels), so it waits for them, and the
# targets script reads both reports for the drop of both levels.
group slice slice_checks
slice_group=$!
build top_layout make top-final TOP_THREADS="$threads"
# ECO 1 on the routed top. Its start must be release 1.0's database unchanged.
build top_eco_start make eco-start
build top_eco make eco1 TOP_THREADS="$threads"
group top top_checks
top_group=$!
collect "$slice_group" slice
step top_signoff make top-signoff TOP_THREADS="$threads" TOP_SIGNOFF_ARGS="$record $release"
collect "$top_group" top
step top_targets make top-targets TOP_THREADS="$check_threads"

summary
