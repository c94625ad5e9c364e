#!/usr/bin/env bash
# Both levels from the checkout to GDS, then the sign-off command and the project's own checks on each.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff-steps
mkdir -p "$STEP_LOGS"
source scripts/steps.sh
threads=${THREADS:-8}
record=${RECORD:-}

# A build step that fails ends the run, since every later step reads its results.
build() {
  step "$@" || { summary; exit 1; }
}

# SLICE
build slice_layout make slice-final SLICE_THREADS="$threads"
build slice_views make slice-views SLICE_THREADS="$threads"
step slice_signoff make slice-signoff SLICE_THREADS="$threads" \
  SLICE_SIGNOFF_ARGS="--out build/signoff/tsd_slice $record"
step slice_targets make slice-targets SLICE_THREADS="$threads"
step slice_scan_shift make scan-shift-slice

# TOP
build top_layout make top-final TOP_THREADS="$threads"
step top_signoff make top-signoff TOP_THREADS="$threads" TOP_SIGNOFF_ARGS="$record"
step top_flat_timing make top-flat-timing TOP_THREADS="$threads"
step top_targets make top-targets TOP_THREADS="$threads"
step top_scan_shift make scan-shift-top
step fourstate make fourstate

# HAND-OFF
step views make views TOP_THREADS="$threads" SLICE_THREADS="$threads"

summary
