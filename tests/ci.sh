#!/bin/bash
# Continuous integration: sign-off of the sources, the depth regression, the flow at
# full size as far as it goes, early sign-off of each placed level and the floorplan
# check. Ends with one line "N passed, M failed".
set -uo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log: $LOG_DIR/$name.log)"
    tail -n 15 "$LOG_DIR/$name.log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  echo "---- $name"
  "$@" > "$LOG_DIR/$name.log" 2>&1
  record "$name" $?
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL as its last line and exit 0.
signoff_step() {
  local name=$1
  shift
  signoff run "$@" > "$LOG_DIR/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! tail -n 1 "$LOG_DIR/$name.log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
    status=1
  fi
  return $status
}

# Placed timing: negative slack fails unless signoff/pending lists the level's slack.
placed_slack() {
  local level=$1 report=build/$1/reports/place.txt
  [ -s "$report" ] || { echo "no placement report $report"; return 1; }
  local wns
  wns=$(awk '$1 == "setup_wns_ps" { print $2 }' "$report")
  [ -n "$wns" ] || { echo "no setup_wns_ps in $report"; return 1; }
  echo "$level placed setup WNS $wns ps"
  if awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
    if grep -qE "^$level:slack" signoff/pending 2>/dev/null; then
      echo "negative slack listed in signoff/pending"
      return 0
    fi
    echo "negative slack not listed in signoff/pending"
    return 1
  fi
}

# SOURCES, IN THE BACKGROUND
signoff_step signoff_sources_top signoff/vlrb_top.toml --only lock,design,bench,mutants -j 3 \
  --out build/ci/signoff_top &
top_job=$!
signoff_step signoff_sources_part signoff/vlrb_part.toml --only lock,design,bench,mutants -j 3 \
  --out build/ci/signoff_part &
part_job=$!

# FLOW AND OWN CHECKS
step depth_regression make -s sim-depth
step xcheck make -s xcheck
step xcheck_fails make -s xcheck-fails
step part_place make part-place part-views
step part_slack placed_slack vlrb_part
step part_early make part-early
step part_equiv make equiv-part
step top_place make top-place
step top_slack placed_slack vlrb_top
step top_groute make top-groute
step top_early make top-early
step top_equiv make equiv-top
step floorplan_check make check-floorplan
step floorplan_check_fails make check-floorplan-fails

wait $top_job
record signoff_sources_top $?
wait $part_job
record signoff_sources_part $?

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
