# ============================================================================
# steps.sh : step runner and tally shared by ci.sh and signoff.sh
# ============================================================================

# The caller sets STEP_DIR. A step passes on exit status 0 alone; its log and
# status stay in STEP_DIR.
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$STEP_DIR/$name.log" 2>&1
  local status=$?
  echo "$status $(( $(date +%s) - start ))" > "$STEP_DIR/$name.status"
  return $status
}

# Prints a line a step and the count, and fails if any step failed or did
# not run. Steps named in the second argument also need SIGNOFF PASS in
# their log, since an open sign-off run exits with 0.
tally() {
  local expected=$1
  local whole_runs=${2:-}
  local passed=0
  local failed=0
  local name status seconds verdict
  for name in $expected; do
    if [ ! -f "$STEP_DIR/$name.status" ]; then
      echo "FAIL $name: not run, a step it needs failed"
      failed=$((failed + 1))
      continue
    fi
    read -r status seconds < "$STEP_DIR/$name.status"
    verdict=""
    if [[ " $whole_runs " == *" $name "* ]]; then
      verdict=" $(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$STEP_DIR/$name.log" | tail -1)"
      [[ $verdict == *"SIGNOFF PASS"* ]] || [ "$status" -ne 0 ] || status=1
    fi
    if [ "$status" -eq 0 ]; then
      echo "PASS $name ($seconds s)$verdict"
      passed=$((passed + 1))
    else
      echo "FAIL $name ($seconds s, exit $status)$verdict, log $STEP_DIR/$name.log"
      grep -E '^(FAIL|SIGNOFF|ERROR)|fail ' "$STEP_DIR/$name.log" | head -20 | sed 's/^/     /'
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
