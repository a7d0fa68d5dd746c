#!/usr/bin/env bash
# Landing checks: the extra bench against its patch; lock, design, bench, coverage and mutants; the head-order, latency, edge-carry, early-allowance, throughput, run-start head and status, look-ahead window and lane pass tests; the flow through placement; early sign-off; floorplan targets; gated share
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

# Sign-off's extra bench must match the bench patch that it is made from
run_check extra_bench make extra-bench-check

# Sign-off's function checks run beside the project's own bench tests, each in a folder of its own.
echo "=== function: signoff run signoff/reconciler.toml --only lock,design,bench,coverage,mutants"
signoff run signoff/reconciler.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
  > build/ci/function.log 2>&1 &
function_pid=$!
run_check tests make head-order head-order-own-domain latency-phase edge-carry early-cases throughput run-start-head run-start-status throughput-late scan-window lane-pass
if wait $function_pid; then
  passed=$((passed + 1))
  echo "PASS function"
else
  failed=$((failed + 1))
  echo "FAIL function (build/ci/function.log)"
fi
tail -n 25 build/ci/function.log

run_check flow make place
run_check early signoff run signoff/reconciler.toml --early build/reconciler/5_place.odb
run_check floorplan make floorplan-check
run_check floorplan_fault make floorplan-check-fault
run_check gated_share openroad -exit -no_init scripts/gated_share.tcl

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
