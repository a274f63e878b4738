#!/usr/bin/env bash
# usage: [STAGE=cts ITERATIONS=10] scripts/congestion_map.sh LEVEL OUT.png
# Global route of build/LEVEL/STAGE.odb (grt by default) again, OpenROAD's routing heat map
# dumped offscreen, and a small PNG of it (scripts/congestion_png.py). With ITERATIONS, the
# global route stops after that many congestion iterations and keeps what overflow is left, for
# an early look at a stage that has not been routed yet.
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
png=$2
stage=${STAGE:-grt}
work=build/$level/congestion_$stage
mkdir -p "$work"
rm -f "$work/map.csv"
[ -f "build/$level/$stage.odb" ] || { echo "build/$level/$stage.odb is missing" >&2; exit 1; }
LEVEL=$level STAGE=$stage ITERATIONS=${ITERATIONS:-} MAP=$work/map.csv QT_QPA_PLATFORM=offscreen FLOW_THREADS=${FLOW_THREADS:-8} \
  openroad -gui -no_splash -threads "${FLOW_THREADS:-8}" scripts/congestion_map.tcl > "$work/map.log" 2>&1 \
  || { tail -n 20 "$work/map.log" >&2; echo "congestion map of $level failed" >&2; exit 1; }
"${PYTHON_EXE:-python3}" scripts/congestion_png.py "$work/map.csv" "$png" 640
