#!/usr/bin/env bash
# usage: scripts/congestion_map.sh LEVEL OUT.png
# Global route of build/LEVEL/grt.odb again, OpenROAD's routing heat map dumped offscreen, and
# a small PNG of it (scripts/congestion_png.py).
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
png=$2
work=build/$level/congestion
mkdir -p "$work"
rm -f "$work/map.csv"
[ -f "build/$level/grt.odb" ] || { echo "build/$level/grt.odb is missing" >&2; exit 1; }
LEVEL=$level MAP=$work/map.csv QT_QPA_PLATFORM=offscreen FLOW_THREADS=${FLOW_THREADS:-8} \
  openroad -gui -no_splash -threads "${FLOW_THREADS:-8}" scripts/congestion_map.tcl > "$work/map.log" 2>&1 \
  || { tail -n 20 "$work/map.log" >&2; echo "congestion map of $level failed" >&2; exit 1; }
"${PYTHON_EXE:-python3}" scripts/congestion_png.py "$work/map.csv" "$png" 640
