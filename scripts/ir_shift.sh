#!/usr/bin/env bash
# Static IR drop at scan shift power: the partition from its landings, then the top from its
# bumps with every partition drawing the partition's shift power
#   scripts/ir_shift.sh [--layer-db ODB] [--layer-spef SPEF] [--top-db ODB] [--top-spef SPEF|none]
#                       [--layer-lib LIB] [--layer-sources TOML] [--top-sources TOML]
# Defaults are the routed databases of both levels and the feed points in signoff/sources.
# --top-spef none estimates the top's wires from its placement. Results go to build/ir/.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# [power] corner of the sign-off configurations
corner=SS
threads=${IR_THREADS:-4}
layer_db=build/pnt_layer/final.odb
layer_spef=build/pnt_layer/route.spef
layer_lib=build/pnt_layer/final/pnt_layer_$corner.lib
top_db=build/pnt_top/final.odb
top_spef=build/pnt_top/route.spef
layer_sources=signoff/sources/pnt_layer.toml
top_sources=signoff/sources/pnt_top.toml
out=build/ir

while [ $# -gt 0 ]; do
  case "$1" in
    --layer-db) layer_db=$2; shift ;;
    --layer-spef) layer_spef=$2; shift ;;
    --layer-lib) layer_lib=$2; shift ;;
    --top-db) top_db=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --layer-sources) layer_sources=$2; shift ;;
    --top-sources) top_sources=$2; shift ;;
    --out) out=$2; shift ;;
    *) echo "IR SHIFT FAIL: unknown argument $1"; exit 2 ;;
  esac
  shift
done

failed=0

# run_level LEVEL ENV...: one session, which must end with its PASS or FAIL line and may give
# no warning or error from the grid analysis
run_level() {
  local level=$1
  shift
  local folder=$out/$level
  rm -rf "$folder"
  mkdir -p "$folder"
  env IR_LEVEL=$level IR_OUT=$folder IR_CORNER=$corner "$@" \
    openroad -no_init -exit -threads "$threads" scripts/ir_shift.tcl > "$folder/run.log" 2>&1
  local status=$?
  if grep -E '^\[(WARNING|ERROR) PSM-' "$folder/run.log"; then
    echo "IR SHIFT FAIL: the grid analysis of $level warned, see $folder/run.log"
    status=1
  fi
  if ! grep -q "^IR SHIFT \(PASS\|FAIL\): $level$" "$folder/run.log"; then
    grep -E '^(Error|\[ERROR)' "$folder/run.log" | tail -n 5
    echo "IR SHIFT FAIL: $level did not run to its verdict, see $folder/run.log"
    status=1
  fi
  grep -E '^(level|power|SRAM|drop) ' "$folder/run.log"
  return $status
}

# partition
run_level pnt_layer IR_DB="$layer_db" IR_SPEF="$layer_spef" IR_SOURCES="$layer_sources" || failed=1
layer_mw=$(awk '$1 == "FIGURE" && $2 == "power_mw" {print $3}' "$out/pnt_layer/report.txt" 2>/dev/null)
if [ -z "$layer_mw" ]; then
  echo "IR SHIFT FAIL: no shift power for the partition, so the top is not analysed"
  exit 1
fi

# top
top_env=(IR_DB="$top_db" IR_SOURCES="$top_sources" IR_BLOCK_LIB="$layer_lib" IR_BLOCK_MW="$layer_mw")
if [ "$top_spef" != none ]; then
  top_env+=(IR_SPEF="$top_spef")
fi
run_level pnt_top "${top_env[@]}" || failed=1

# both levels together against the 2.4% at 1.0 times the load
for net in VDD VSS; do
  awk -v net=$net '$1 == "FIGURE" && $2 == "drop_" net "_pct" {sum += $3; count++}
    END {if (count == 2) printf "drop %s, both levels: %.3f%% of the 2.4%% left at 1.0 times the load\n", net, sum}' \
    "$out/pnt_layer/report.txt" "$out/pnt_top/report.txt" 2>/dev/null
done

if [ $failed -ne 0 ]; then
  echo "IR SHIFT FAIL"
  exit 1
fi
echo "IR SHIFT PASS"
