# Runs named steps one by one, with a log each under STEP_LOGS, and counts them.
# A step that can't run fails.
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $STEP_LOGS/$name.log:"
    tail -n 15 "$STEP_LOGS/$name.log" | sed 's/^/      /'
    return 1
  fi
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

summary() {
  echo
  if ((failed)); then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  ((failed == 0))
}
