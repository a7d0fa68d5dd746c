#!/usr/bin/env bash
# Landing checks: lock, design, bench, coverage and mutants of releases 1.1 and 1.2; the flow through placement; early sign-off; floorplan targets; gated share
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

run_check function signoff run signoff/reconciler.toml --only lock,design,bench,coverage,mutants
run_check eco_source make eco-source
run_check eco_function signoff run signoff/reconciler_eco.toml --only lock,design,bench,coverage,mutants
run_check flow make place
run_check early signoff run signoff/reconciler.toml --early build/reconciler/5_place.odb
run_check floorplan openroad -exit -no_init scripts/check_floorplan.tcl
run_check gated_share openroad -exit -no_init scripts/gated_share.tcl

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
