#!/bin/bash
# Continuous integration: sign-off of the sources, the depth regression, the flow at
# full size as far as it goes, early sign-off of each placed level and the project's
# own checks. Ends with one line "N passed, M failed".
set -uo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

# STEPS
# Each step writes its log and, when it ends, a status file with its exit code
# and run time. Steps that share no files run side by side, and the tally at the
# end reads them in a fixed order.
run() {
  local name=$1 start=$SECONDS
  shift
  echo "---- $name"
  "$@" > "$LOG_DIR/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$LOG_DIR/$name.status"
  return $status
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL as its last line and exit 0.
signoff_step() {
  local output status
  output=$(signoff run "$@" 2>&1)
  status=$?
  printf '%s\n' "$output"
  if [ $status -eq 0 ] && ! tail -n 1 <<< "$output" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
    status=1
  fi
  return $status
}

# Placed timing: negative slack fails unless signoff/pending lists it under the
# project's own key LEVEL_placed_slack.
placed_slack() {
  local level=$1 report=build/$1/reports/place.txt
  [ -s "$report" ] || { echo "no placement report $report"; return 1; }
  local wns
  wns=$(awk '$1 == "setup_wns_ps" { print $2 }' "$report")
  [ -n "$wns" ] || { echo "no setup_wns_ps in $report"; return 1; }
  echo "$level placed setup WNS $wns ps"
  if awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
    if grep -qE "^${level}_placed_slack[[:space:]]" signoff/pending 2>/dev/null; then
      echo "negative slack listed in signoff/pending under ${level}_placed_slack"
      return 0
    fi
    echo "negative slack not listed in signoff/pending under ${level}_placed_slack"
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

# SOURCES AND SIMULATION, BESIDE THE FLOW
# Each run builds the testbench three times (bench, coverage, mutants), and each build
# spends most of its time compiling one large file on one core. At three jobs a run
# made them one after another, and at nine it makes all three at once.
SOURCE_JOBS=9
run signoff_sources_top signoff_step signoff/vlrb_top.toml --only lock,design,bench,coverage,mutants \
  -j $SOURCE_JOBS --out build/ci/signoff_top &
run signoff_sources_part signoff_step signoff/vlrb_part.toml --only lock,design,bench,coverage,mutants \
  -j $SOURCE_JOBS --out build/ci/signoff_part &
{ run depth_regression make -s sim-depth; run xcheck make -s xcheck; run xcheck_fails make -s xcheck-fails; } &

# PARTITION
# The layout stages run one at a time at the default thread count, since their
# results repeat exactly only at a fixed count. The GDS merges run beside the
# later steps, which need only the databases and views.
run part_place make part-place
run part_slack placed_slack vlrb_part
run part_early make part-early &
run part_route make build/vlrb_part/final.odb part-views
run part_routed routed_clean vlrb_part
run part_equiv make equiv-part &
run part_gds make part-gds &
part_gds_job=$!

# TOP
run top_place make top-place
run top_slack placed_slack vlrb_top
{ run top_groute make top-groute THREADS=4; run top_early make top-early; } &
run top_route make build/vlrb_top/final.odb
run top_routed routed_clean vlrb_top
run slvt slvt_share
wait $part_gds_job
run top_gds make top-gds &

# CHECKS OF THE ROUTED LEVELS
run top_equiv make equiv-top &
{ run scan_shift make -s scan-shift; run scan_shift_fails make -s scan-shift-fails; } &
{
  run flat_timing listed_miss flat_timing make -s flat-timing THREADS=4
  run flat_timing_fails make -s flat-timing-fails THREADS=4
  run clock_skew listed_miss clock_latency_skew make -s clock-skew THREADS=4
  run clock_skew_fails make -s clock-skew-fails THREADS=4
} &
run b0_trial_fails make -s top-b0-trial-fails
run floorplan_check make check-floorplan
run floorplan_check_fails make check-floorplan-fails
wait

# TALLY
passed=0
failed=0
failures=()
for name in signoff_sources_top signoff_sources_part depth_regression xcheck xcheck_fails \
    part_place part_slack part_early part_route part_routed part_equiv part_gds \
    top_place top_slack top_groute top_early top_route top_routed slvt top_gds \
    top_equiv scan_shift scan_shift_fails flat_timing flat_timing_fails clock_skew clock_skew_fails \
    b0_trial_fails floorplan_check floorplan_check_fails; do
  if [ ! -s "$LOG_DIR/$name.status" ]; then
    echo "FAIL $name (it did not run to its end)"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi
  read -r status seconds < "$LOG_DIR/$name.status"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (${seconds} s, log: $LOG_DIR/$name.log)"
    tail -n 15 "$LOG_DIR/$name.log" | sed 's/^/    /'
  fi
done

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
