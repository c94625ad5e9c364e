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

summary() {
  echo
  if ((failed)); then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  ((failed == 0))
}
