#!/bin/bash
# Runs every testbench run on copies of the RTL whose partition has RGS_DEPTH 2 and 16.
set -euo pipefail
cd "$(dirname "$0")/.."

status=0
for depth in 2 16; do
  folder=build/sim/depth$depth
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
done
exit $status
