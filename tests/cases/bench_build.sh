#!/usr/bin/env bash
# Builds the testbench for the test runs of tests/tests.mk
# Usage: bench_build.sh WORK; RTL_FILES and BENCH_FILES name the design's and the bench's files. The simulator is
# WORK/obj/Vreconciler_tb.
set -euo pipefail

work=$1
rtl_files=${RTL_FILES:?RTL_FILES not set}
bench_files=${BENCH_FILES:?BENCH_FILES not set}

mkdir -p "$work"
rm -f "$work/obj/Vreconciler_tb"

# RTL without the look-ahead pass (CUT_LOOKAHEAD=1) takes the bench without the probes of the pass's names.
if [ "${CUT_LOOKAHEAD:-0}" = 1 ]; then
  mkdir -p "$work/bench"
  cut=()
  for file in $bench_files; do
    if grep -q '// RTL probes begin, look-ahead$' "$file"; then
      sed '/\/\/ RTL probes begin, look-ahead$/,/\/\/ RTL probes end$/d' "$file" > "$work/bench/$(basename "$file")"
      cut+=("$work/bench/$(basename "$file")")
    else
      cut+=("$file")
    fi
  done
  bench_files=${cut[*]}
fi
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/obj" --top-module reconciler_tb \
  models/kit_cells.v $rtl_files $bench_files > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20 || tail -n 20 "$work/build.log"
  echo "bench build failed, see $work/build.log"
  exit 1
fi
tail -n 1 "$work/build.log"
