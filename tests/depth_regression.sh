#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

root=${DEPTH_ROOT:-build/sim}

# STALL MEASUREMENT
# The stall figure drifts over tens of thousands of cycles, so the workload run takes the
# mean of many windows of 40,000 cycles, each from an empty block. Depth 2 needs the most
# windows, because its windows spread the most and its mean lies near its limit.
measure() {
  local depth=$1 limit=$2 windows=$3
  timeout 900 "$root/depth$depth/obj/vlrb_tb" +test=workload +windows="$windows" +window_cycles=40000 \
    +start_cycles=600 +stall_limit="$limit" > "$root/depth$depth/measure.log" 2>&1
}

# Prints the figures of one measurement and passes only on a clean BENCH PASS
verdict() {
  local log=$root/depth$1/measure.log
  grep -E '^(BENCH|FIGURE)' "$log" | sed "s/^/depth $1 measurement: /"
  grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
    || { echo "depth $1 measurement: failed, see $log"; return 1; }
}

status=0
declare -A measuring
for depth in 2 16; do
  folder=$root/depth$depth
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"

  # Only the partition's default changes; vlrb_top instantiates it without an override.
  pattern='^(\s*parameter\s+int\s+RGS_DEPTH\s*=\s*)[0-9]+'
  if [ "$(grep -cE "$pattern" "$folder/rtl/vlrb_part.sv")" -ne 1 ]; then
    echo "depth $depth: no single RGS_DEPTH default in vlrb_part.sv"
    exit 1
  fi
  sed -i -E "s/$pattern/\1$depth/" "$folder/rtl/vlrb_part.sv"
  grep -qE "^\s*parameter\s+int\s+RGS_DEPTH\s*=\s*$depth\b" "$folder/rtl/vlrb_part.sv"

  echo "RGS_DEPTH $depth"
  make -s sim-all SIM_RTL_DIR="$folder/rtl" SIM_DIR="$folder" || status=1

  if [ -x "$folder/obj/vlrb_tb" ]; then
    if [ "$depth" -eq 2 ]; then
      measure 2 15 96 &
    else
      measure 16 5 32 &
    fi
    measuring[$depth]=$!
  else
    echo "depth $depth measurement: no testbench binary"
    status=1
  fi
done

for depth in 2 16; do
  if [ -n "${measuring[$depth]:-}" ]; then
    wait "${measuring[$depth]}" || true
    verdict "$depth" || status=1
  fi
done
exit $status
