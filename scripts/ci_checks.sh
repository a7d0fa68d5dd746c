#!/usr/bin/env bash
# Landing checks: lock, design, bench, coverage and mutants of releases 1.1, 1.2 and 1.3; the flow through placement; early sign-off; floorplan targets; gated share
set -uo pipefail

passed=0
failed=0
mkdir -p build/ci

run_check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (build/ci/$name.log)"
  fi
  tail -n 25 "build/ci/$name.log"
}

# The three releases' function checks run side by side, each in a folder of its own.
function_check() {
  local name=$1
  local config=$2
  echo "=== $name: signoff run $config --only lock,design,bench,coverage,mutants"
  signoff run "$config" --only lock,design,bench,coverage,mutants --out "build/ci/$name" > "build/ci/$name.log" 2>&1
  echo $? > "build/ci/$name.status"
}

run_check eco_source make eco-source
run_check eco13_source make release13-eco-source
function_check function signoff/reconciler.toml &
function_check eco_function signoff/reconciler_eco.toml &
function_check eco13_function signoff/reconciler_eco13.toml &
wait
for name in function eco_function eco13_function; do
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (build/ci/$name.log)"
  fi
  tail -n 25 "build/ci/$name.log"
done
run_check flow make place
run_check early signoff run signoff/reconciler.toml --early build/reconciler/5_place.odb
run_check floorplan openroad -exit -no_init scripts/check_floorplan.tcl
run_check gated_share openroad -exit -no_init scripts/gated_share.tcl

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
