#!/usr/bin/env bash
# Look-ahead pass of one lane: scenarios a to c and random runs on the lane bench
# Usage: lane_pass.sh WORK LANE_RTL; prints one verdict a run and fails when any run fails or gives none.
set -euo pipefail

work=$1
lane=$2
mkdir -p "$work"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
  --Mdir "$work/obj" --top-module lane_pass_tb rtl/reconciler_pkg.sv rtl/sync_cell.sv rtl/sram_2clk_64x64.sv \
  models/fakeregfile_64x64.v rtl/lane_fifo.sv "$lane" tests/cases/lane_pass_tb.sv > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20 || tail -n 20 "$work/build.log"
  echo "lane-pass: bench build failed, see $work/build.log"
  exit 1
fi

status=0
runs=("+scenario=a" "+scenario=b" "+scenario=c")
for seed in 1 2 3 4 5 6 7 8; do
  runs+=("+scenario=r +seed=$seed")
done
for run in "${runs[@]}"; do
  log=$work/$(echo "$run" | tr -d '+' | tr ' =' '__').log
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/Vlane_pass_tb" $run > "$log" 2>&1 || true
  verdict=$(grep -E '^LANE (PASS|FAIL)' "$log" || echo "LANE FAIL no verdict")
  echo "$run: $verdict"
  case $verdict in
    "LANE PASS"*) ;;
    *) status=1; grep -E '^(FAULT|UNSAFE)' "$log" | head -3 | sed 's/^/  /' || true ;;
  esac
done
exit $status
