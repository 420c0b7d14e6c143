#!/bin/bash
# Removes the reset of the partition's lane tag register from a copy of the RTL.
set -euo pipefail

file=$1/rel_read.sv
pattern="^\s*lane_tag <= '0;\s*$"

if [ "$(grep -cE "$pattern" "$file")" -ne 1 ]; then
  echo "$file: no single reset line of lane_tag"
  exit 1
fi
sed -i -E "/$pattern/d" "$file"
if grep -qE "$pattern" "$file"; then
  echo "$file: the reset line of lane_tag is still there"
  exit 1
fi
