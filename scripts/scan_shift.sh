#!/usr/bin/env bash
# Scan shift simulation of a final netlist in Icarus
#   scripts/scan_shift.sh NETLIST                      partition (pnt_layer)
#   scripts/scan_shift.sh TOP_NETLIST LAYER_NETLIST    block top (pnt_top) with its partition
# Options: --ss (stagger cells at their SS delay instead of FF), --seed N, --quiet PS (the
# tester's wait before a test control changes, shorter than the 10 ns rule only to see the
# protocol check fail).
# SCAN_LAYER_LEF names the partition's LEF for the top's structure check
# (default build/pnt_layer/pnt_layer.lef).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

delay_cell_ps=43
seed=1
extra=()
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --ss) delay_cell_ps=88 ;;
    --seed) seed=$2; shift ;;
    --quiet) extra+=("+quiet=$2"); shift ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) netlists+=("$(realpath "$1")") ;;
  esac
  shift
done
if [ ${#netlists[@]} -lt 1 ]; then
  echo "usage: $0 NETLIST [LAYER_NETLIST] [--ss] [--seed N]" >&2
  exit 2
fi
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: $netlist does not exist"; exit 1; }
done

if grep -q '^module pnt_top\b' "${netlists[0]}"; then
  top=pnt_top
  [ ${#netlists[@]} -eq 2 ] || { echo "SCAN SHIFT FAIL: pnt_top needs the pnt_layer netlist too"; exit 1; }
else
  top=pnt_layer
fi
# each delay setting has its own folder, so that the FF and SS runs can go side by side
work=build/dft/scan_shift/${top}_${delay_cell_ps}ps
mkdir -p "$work"

# cell models
models=build/dft/scan_shift/liberty_models.v
if [ ! -s "$models" ] || [ tests/scan/liberty_models.tcl -nt "$models" ]; then
  MODELS_OUT=$models MODELS_SKIP="HB4xp67_ASAP7_75t_R" yosys -q -c tests/scan/liberty_models.tcl > build/dft/scan_shift/models.log
fi

# Clock gates take the model in scan_cells.sv. Cells without a model must be physical only
# (taps), and get an empty module.
cells=$work/netlist_cells.sv
: > "$cells"
defined=$(cat "$models" tests/scan/scan_cells.sv sim/fakeram_256x64.v "${netlists[@]}" |
  sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(cat "${netlists[@]}" | sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) [^ ]* *(.*/\1/p' | sort -u)
for cell in $used; do
  case "$cell" in
    module|input|output|wire|assign) continue ;;
  esac
  if grep -qx "$cell" <<< "$defined"; then
    continue
  fi
  if [[ "$cell" == ICG* ]]; then
    echo "\`SCAN_CLOCK_GATE($cell)" >> "$cells"
  elif ! cat "${netlists[@]}" | grep -E "^ *$cell " | grep -qv '();'; then
    echo "module $cell; endmodule" >> "$cells"
  else
    echo "SCAN SHIFT FAIL: no simulation model for $cell"
    exit 1
  fi
done

# Expected lengths and polarities from the netlists' structure
expected=$work/expected.txt
layer_netlist=${netlists[-1]}
SCAN_DESIGN=$layer_netlist SCAN_TOP=pnt_layer SCAN_REPORT=$work/pnt_layer_chains.rpt \
  openroad -no_init -exit -threads 4 scripts/check_scan_chains.tcl > "$work/pnt_layer_chains.log" 2>&1 || {
  tail -n 20 "$work/pnt_layer_chains.log"
  echo "SCAN SHIFT FAIL: the partition's chains do not pass the structure check"
  exit 1
}
layer_rows=$(awk '$1 ~ /^[0-9]+$/ && $3 ~ /^scan_out/ {print $2}' "$work/pnt_layer_chains.rpt")
if [ "$top" = pnt_layer ]; then
  for length in $layer_rows; do
    echo "$length $((length % 2))"
  done > "$expected"
else
  SCAN_DESIGN=${netlists[0]} SCAN_TOP=pnt_top SCAN_REPORT=$work/pnt_top_chains.rpt \
    SCAN_LEFS=${SCAN_LAYER_LEF:-build/pnt_layer/pnt_layer.lef} \
    openroad -no_init -exit -threads 4 scripts/check_scan_chains.tcl > "$work/pnt_top_chains.log" 2>&1 || {
    tail -n 20 "$work/pnt_top_chains.log"
    echo "SCAN SHIFT FAIL: the top's chains do not pass the structure check"
    exit 1
  }
  # A partition chain gains a root-clock flop at each end and, for group g, g flops on the way
  # in and g on the way out (rtl/pnt_scan_retime.sv). The retiming keeps its polarity.
  : > "$expected"
  for layer in 0 1 2 3 4 5 6 7; do
    for length in $layer_rows; do
      echo "$((length + 2 + 2 * (layer % 4))) $((length % 2))" >> "$expected"
    done
  done
  for length in $(awk '$1 ~ /^[0-9]+$/ && $3 ~ /^scan_out/ {print $2}' "$work/pnt_top_chains.rpt"); do
    echo "$length $((length % 2))" >> "$expected"
  done
fi

# Build and run
iverilog -g2012 -o "$work/sim.vvp" -s ${top}_scan_tb -DSCAN_DELAY_CELL_PS=$delay_cell_ps \
  tests/scan/scan_cells.sv "$cells" tests/scan/scan_shifter.sv tests/scan/${top}_scan_tb.sv \
  "$models" sim/fakeram_256x64.v "${netlists[@]}" > "$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log"
  echo "SCAN SHIFT FAIL: the simulation does not build"
  exit 1
}
vvp -n "$work/sim.vvp" +expected="$expected" +seed="$seed" ${extra[@]+"${extra[@]}"} | tee "$work/sim.log"
grep -q '^SCAN SHIFT PASS$' "$work/sim.log" && ! grep -q 'SCAN SHIFT FAIL' "$work/sim.log"
