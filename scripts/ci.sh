#!/usr/bin/env bash
# Checks run on every landing; prints one line per check and the closing count
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/ci
export TMPDIR=/tmp

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# function: model, datapath units, bench, coverage and mutants at both levels
check model python3 model/gen_cases.py --check
check units tests/unit/run_units.sh
check signoff-pnt_layer signoff run signoff/pnt_layer.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_pnt_layer
check signoff-pnt_top signoff run signoff/pnt_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_pnt_top
check xprop tests/xprop/run.sh

# make's plan: each level's finish reads its own last ECO round
check make-plan python3 scripts/check_make_plan.py

# flow through global placement of the partition, early sign-off and floorplan targets
check flow make ci-flow

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
