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

# Routed level: router violations and setup or hold slack after extraction fail
# unless signoff/pending lists the level's routing or slack. The violations are
# those of the last stage that routed, the ECO stage where a level has one.
routed_clean() {
  local level=$1 route=build/$1/reports/route.txt final=build/$1/reports/final.txt
  [ -s build/$1/reports/eco.txt ] && route=build/$1/reports/eco.txt
  [ -s "$route" ] && [ -s "$final" ] || { echo "no route or final report for $level"; return 1; }
  local drc setup hold status=0
  drc=$(awk '$1 == "drc_violations" { print $2 }' "$route")
  setup=$(awk '$1 == "slow_setup_wns_ps" { print $2 }' "$final")
  hold=$(awk '$1 == "fast_hold_wns_ps" { print $2 }' "$final")
  [ -n "$drc" ] && [ -n "$setup" ] && [ -n "$hold" ] || { echo "unparsed figures in $route or $final"; return 1; }
  echo "$level routed: $drc router violations, setup WNS $setup ps (slow), hold WNS $hold ps (fast)"
  if [ "$drc" -ne 0 ] && ! grep -qE "^$level:routing" signoff/pending; then
    echo "router violations not listed in signoff/pending"
    status=1
  fi
  if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }' && ! grep -qE "^$level:slack" signoff/pending; then
    echo "negative routed slack not listed in signoff/pending"
    status=1
  fi
  return $status
}

# SLVT share of the cells, which the sign-off does not measure: at most 28% at
# the last stage each level has reached.
slvt_share() {
  local level report
  for level in vlrb_part vlrb_top; do
    report=""
    for stage in place route eco; do
      [ -s build/$level/reports/$stage.txt ] && report=build/$level/reports/$stage.txt
    done
    [ -n "$report" ] || { echo "no stage report for $level"; return 1; }
    local share
    share=$(awk '$1 == "slvt_pct" { print $2 }' "$report")
    [ -n "$share" ] || { echo "no slvt_pct in $report"; return 1; }
    echo "$level SLVT share $share% ($report)"
    awk -v s="$share" 'BEGIN { exit !(s > 28) }' && { echo "$level is over the 28% limit"; return 1; }
  done
  return 0
}

# A project check whose miss signoff/pending lists under KEY passes, and says so.
listed_miss() {
  local key=$1
  shift
  "$@" && return 0
  if grep -qE "^$key[[:space:]]" signoff/pending; then
    echo "the miss is listed in signoff/pending under $key"
    return 0
  fi
  echo "the miss is not listed in signoff/pending under $key"
  return 1
}

# SOURCES, IN THE BACKGROUND
signoff_step signoff_sources_top signoff/vlrb_top.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/ci/signoff_top &
top_job=$!
signoff_step signoff_sources_part signoff/vlrb_part.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/ci/signoff_part &
part_job=$!

# FLOW AND OWN CHECKS
step depth_regression make -s sim-depth
step xcheck make -s xcheck
step xcheck_fails make -s xcheck-fails
step part_place make part-place
step part_slack placed_slack vlrb_part
step part_early make part-early
step part_route make part-final part-views
step part_routed routed_clean vlrb_part
step part_equiv make equiv-part
step top_place make top-place
step top_slack placed_slack vlrb_top
step top_groute make top-groute
step top_early make top-early
step top_route make top-final
step top_routed routed_clean vlrb_top
step slvt slvt_share
step top_equiv make equiv-top
step scan_shift make -s scan-shift
step scan_shift_fails make -s scan-shift-fails
step flat_timing listed_miss flat_timing make -s flat-timing
step flat_timing_fails make -s flat-timing-fails
step clock_skew listed_miss clock_latency_skew make -s clock-skew
step clock_skew_fails make -s clock-skew-fails
step b0_trial_fails make -s top-b0-trial-fails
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
