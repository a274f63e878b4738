#!/usr/bin/env bash
# Four-state simulation of the pnt_top RTL in Icarus: no control output unknown after reset
#   tests/xprop/run.sh [+bad_reset]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/dft/xprop
mkdir -p "$work"

# RTL in the order of the design's file list
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pnt_top.json"))["files"]))')
for file in $files sim/fakeram_256x64.v sim/kit_cells.sv; do
  [ -f "$file" ] || { echo "XPROP FAIL: $file is missing"; exit 1; }
done

iverilog -g2012 -o "$work/sim.vvp" -s pnt_top_xprop_tb tests/xprop/pnt_top_xprop_tb.sv \
  $files sim/fakeram_256x64.v sim/kit_cells.sv > "$work/build.log" 2>&1 || {
  tail -n 30 "$work/build.log"
  echo "XPROP FAIL: the simulation does not build"
  exit 1
}
vvp -n "$work/sim.vvp" "$@" | tee "$work/sim.log"
grep -q '^XPROP PASS' "$work/sim.log" && ! grep -q 'XPROP FAIL' "$work/sim.log"
