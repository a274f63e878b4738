#!/usr/bin/env bash
# Datapath unit testbenches: vectors from the model, each bench run on good vectors,
# on a corrupted expected file and on a copy of its unit with one fault put in.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_datapath}
simulator=${SIMULATOR:-verilator}
jobs=${JOBS:-4}
kit_cells=${KIT_CELLS:-$root/sim/kit_cells.sv}
python=${PYTHON:-python3}

passed=0
failed=0

note() {
  echo "$*"
}

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

if [ ! -f "$kit_cells" ]; then
  note "no model of the kit clock gate: $kit_cells (set KIT_CELLS)"
  echo "0 passed, 1 failed"
  exit 1
fi
for tool in "$python" "$simulator"; do
  if [ "$tool" = icarus ]; then
    tool=iverilog
  fi
  if ! command -v "$tool" > /dev/null; then
    note "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$build/vectors" "$build/bin" "$build/logs" "$build/faults"

# build NAME TOP "SOURCES" [PARAMETER=VALUE]
build_bench() {
  local name=$1
  local top=$2
  local sources=$3
  local parameter=${4:-}
  local log=$build/logs/build_$name.log
  rm -f "$build/bin/$name"
  if [ "$simulator" = icarus ]; then
    local define=()
    if [ -n "$parameter" ]; then
      define=(-P "$top.$parameter")
    fi
    iverilog -g2012 -s "$top" "${define[@]}" -o "$build/bin/$name" $sources "$kit_cells" > "$log" 2>&1
  else
    local define=()
    if [ -n "$parameter" ]; then
      define=(-G"$parameter")
    fi
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module "$top" "${define[@]}" \
      -Mdir "$build/bin/$name.dir" -o "../$name" $sources "$kit_cells" > "$log" 2>&1
  fi
}

# run NAME BINARY VECTORS EXPECT(pass|fail)
run_bench() {
  local name=$1
  local binary=$2
  local vectors=$3
  local expect=$4
  local log=$build/logs/$name.log
  if [ ! -x "$build/bin/$binary" ]; then
    result fail "$name (bench did not build, see $build/logs/build_$binary.log)"
    return
  fi
  if [ "$simulator" = icarus ]; then
    timeout 600 vvp -n "$build/bin/$binary" +vectors="$vectors" > "$log" 2>&1
  else
    timeout 600 "$build/bin/$binary" +vectors="$vectors" > "$log" 2>&1
  fi
  local summary
  summary=$(grep -E "mismatches" "$log" | tail -1)
  local verdict=none
  if grep -qx "PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    verdict=pass
  elif grep -qx "FAIL" "$log"; then
    verdict=fail
  fi
  if [ "$expect" = pass ] && [ "$verdict" = pass ]; then
    result pass "$name: $summary"
  elif [ "$expect" = fail ] && [ "$verdict" = fail ]; then
    result pass "$name fails as it must: $summary"
  else
    result fail "$name: expected $expect, got $verdict, see $log"
  fi
}

# vectors UNIT FOLDER ARGUMENTS...
make_vectors() {
  local unit=$1
  local folder=$2
  shift 2
  if ! "$python" "$root/tests/unit/gen_vectors.py" "$unit" "$folder" "$@" > "$build/logs/vectors_$(basename "$folder").log" 2>&1; then
    result fail "vectors for $(basename "$folder") (see $build/logs/vectors_$(basename "$folder").log)"
    return 1
  fi
  note "$(tail -1 "$build/logs/vectors_$(basename "$folder").log")"
}

# fault UNIT_FILE COPY SED_EXPRESSION: a copy of a unit with one change, which must apply
make_fault() {
  local source=$root/rtl/$1
  local copy=$build/faults/$2
  sed "$3" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    result fail "fault $2 did not change $1"
    return 1
  fi
}

gate=$root/rtl/pnt_clock_gate.sv

# rotator, every angle at every width
for width in 14 15 16 17 18; do
  make_vectors rotator "$build/vectors/rotator$width" --width "$width" || continue
  build_bench "rotator$width" rotator_tb "$root/tests/unit/rotator/rotator_tb.sv $root/rtl/pnt_rotator.sv $gate" "ROT_WIDTH=$width"
  run_bench "rotator$width" "rotator$width" "$build/vectors/rotator$width" pass
done

# complex multiplier at every width
for width in 14 15 16 17 18; do
  make_vectors cmul "$build/vectors/cmul$width" --width "$width" --count 30000 --seed "$width" || continue
  build_bench "cmul$width" cmul_tb "$root/tests/unit/cmul/cmul_tb.sv $root/rtl/pnt_cmul.sv $gate" "ROT_WIDTH=$width"
  run_bench "cmul$width" "cmul$width" "$build/vectors/cmul$width" pass
done

# vectoring CORDIC, QPSK strip, Gold sequence, regression
make_vectors cordic "$build/vectors/cordic" --count 50000 &&
  build_bench cordic cordic_tb "$root/tests/unit/cordic/cordic_tb.sv $root/rtl/pnt_cordic_vector.sv $gate" &&
  run_bench cordic cordic "$build/vectors/cordic" pass
make_vectors strip "$build/vectors/strip" --count 40000 &&
  build_bench strip strip_tb "$root/tests/unit/strip/strip_tb.sv $root/rtl/pnt_qpsk_strip.sv $gate" &&
  run_bench strip strip "$build/vectors/strip" pass
make_vectors pilot_gen "$build/vectors/pilot_gen" --count 40000 &&
  build_bench pilot_gen pilot_gen_tb "$root/tests/unit/pilot_gen/pilot_gen_tb.sv $root/rtl/pnt_pilot_gen.sv $gate" &&
  run_bench pilot_gen pilot_gen "$build/vectors/pilot_gen" pass
make_vectors regress "$build/vectors/regress" --count 3000 &&
  build_bench regress regress_tb "$root/tests/unit/regress/regress_tb.sv $root/rtl/pnt_regress.sv $gate" &&
  run_bench regress regress "$build/vectors/regress" pass

# every bench must catch a corrupted expected file
make_vectors rotator "$build/vectors/rotator16_corrupt" --width 16 --corrupt &&
  run_bench rotator16_corrupt rotator16 "$build/vectors/rotator16_corrupt" fail
make_vectors cmul "$build/vectors/cmul16_corrupt" --width 16 --count 30000 --seed 16 --corrupt &&
  run_bench cmul16_corrupt cmul16 "$build/vectors/cmul16_corrupt" fail
for unit in cordic strip pilot_gen regress; do
  count=40000
  if [ "$unit" = regress ]; then
    count=3000
  fi
  make_vectors "$unit" "$build/vectors/${unit}_corrupt" --count "$count" --corrupt &&
    run_bench "${unit}_corrupt" "$unit" "$build/vectors/${unit}_corrupt" fail
done

# and a unit with one fault put in
make_fault pnt_rotator.sv rotator_atan.sv "s/3:       return 16'd1297;/3:       return 16'd1298;/" &&
  build_bench rotator_atan rotator_tb "$root/tests/unit/rotator/rotator_tb.sv $build/faults/rotator_atan.sv $gate" "ROT_WIDTH=16" &&
  run_bench rotator_atan rotator_atan "$build/vectors/rotator16" fail
make_fault pnt_cmul.sv cmul_round.sv "s/FULL'(1 << (ROT_WIDTH - 3))/FULL'(1 << (ROT_WIDTH - 4))/g" &&
  build_bench cmul_round cmul_tb "$root/tests/unit/cmul/cmul_tb.sv $build/faults/cmul_round.sv $gate" "ROT_WIDTH=16" &&
  run_bench cmul_round cmul_round "$build/vectors/cmul16" fail
make_fault pnt_cordic_vector.sv cordic_atan.sv "s/9:       return 16'd20;/9:       return 16'd21;/" &&
  build_bench cordic_atan cordic_tb "$root/tests/unit/cordic/cordic_tb.sv $build/faults/cordic_atan.sv $gate" &&
  run_bench cordic_atan cordic_atan "$build/vectors/cordic" fail
make_fault pnt_qpsk_strip.sv strip_sign.sv "s/out_im <= im_by_real - re_by_imag;/out_im <= im_by_real + re_by_imag;/" &&
  build_bench strip_sign strip_tb "$root/tests/unit/strip/strip_tb.sv $build/faults/strip_sign.sv $gate" &&
  run_bench strip_sign strip_sign "$build/vectors/strip" fail
make_fault pnt_pilot_gen.sv pilot_gen_tap.sv "s/state\[3\] ^ state\[2\] ^ state\[1\] ^ state\[0\]/state[3] ^ state[1] ^ state[0]/" &&
  build_bench pilot_gen_tap pilot_gen_tb "$root/tests/unit/pilot_gen/pilot_gen_tb.sv $build/faults/pilot_gen_tap.sv $gate" &&
  run_bench pilot_gen_tap pilot_gen_tap "$build/vectors/pilot_gen" fail
make_fault pnt_regress.sv regress_recip.sv "s/4'd3:    return 17'd21846;/4'd3:    return 17'd21845;/" &&
  build_bench regress_recip regress_tb "$root/tests/unit/regress/regress_tb.sv $build/faults/regress_recip.sv $gate" &&
  run_bench regress_recip regress_recip "$build/vectors/regress" fail
make_fault pnt_regress.sv regress_rejoin.sv "s/trusted & ~angle_rejoin :/trusted :/" &&
  build_bench regress_rejoin regress_tb "$root/tests/unit/regress/regress_tb.sv $build/faults/regress_rejoin.sv $gate" &&
  run_bench regress_rejoin regress_rejoin "$build/vectors/regress" fail
make_fault pnt_regress.sv regress_trust.sv "s/(trusted & ~distrust) | update_1/trusted | update_1/" &&
  build_bench regress_trust regress_tb "$root/tests/unit/regress/regress_tb.sv $build/faults/regress_trust.sv $gate" &&
  run_bench regress_trust regress_trust "$build/vectors/regress" fail
make_fault pnt_regress.sv regress_pause.sv "s/paused <= !angle_valid & (paused | idle\[10\]);/paused <= 1'b0;/" &&
  build_bench regress_pause regress_tb "$root/tests/unit/regress/regress_tb.sv $build/faults/regress_pause.sv $gate" &&
  run_bench regress_pause regress_pause "$build/vectors/regress" fail
make_fault pnt_regress.sv regress_pause_early.sv "s/(paused | idle\[10\])/(paused | (\&idle[9:0]) | idle[10])/" &&
  build_bench regress_pause_early regress_tb "$root/tests/unit/regress/regress_tb.sv $build/faults/regress_pause_early.sv $gate" &&
  run_bench regress_pause_early regress_pause_early "$build/vectors/regress" fail

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
