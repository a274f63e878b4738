#!/bin/sh
# Flat timing of pnt_top in every mode at SS and FF, after pnt_layer alone in the same modes and corners

set -u
cd "$(dirname "$0")/.."

out=${FLAT_DIR:-build/flat}
threads=${FLAT_THREADS:-1}
# A flat session holds about 7 GB.
jobs=${FLAT_JOBS:-4}
sta=${STA:-sta}
modes="func shift capture"
corners="SS FF"

mkdir -p "$out"

# one session: DESIGN MODE CORNER
if [ $# -eq 3 ]; then
  name=$1_$2_$3
  rm -rf "$out/$name"
  CORNER=$3 MODE=$2 FLAT_DESIGN=$1 FLAT_OUT=$out/$name \
    "$sta" -no_init -threads "$threads" -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
  status=$?
  if [ ! -s "$out/$name/summary.txt" ]; then
    mkdir -p "$out/$name"
    echo "$1 $2 $3 ended with status $status and wrote no summary, see $out/$name.log, FAIL" > "$out/$name/summary.txt"
  fi
  echo "[flat] $(cat "$out/$name/summary.txt")"
  exit $status
fi

rm -f "$out/summary.txt"

# The partition alone comes first, since every flat session compares its partitions with it.
failed=0
for design in pnt_layer pnt_top; do
  for mode in $modes; do
    for corner in $corners; do
      echo "$design $mode $corner"
    done
  done | xargs -P "$jobs" -L 1 "$0" || failed=1
done

for design in pnt_layer pnt_top; do
  for mode in $modes; do
    for corner in $corners; do
      cat "$out/${design}_${mode}_$corner/summary.txt"
    done
  done
done > "$out/summary.txt"

echo "[flat] summary in $out/summary.txt"
cat "$out/summary.txt"
exit $failed
