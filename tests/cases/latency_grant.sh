#!/usr/bin/env bash
# Latency against the grant's offset before the value flit, over several seeds of the patched bench
# Usage: latency_grant.sh WORK [SEED ...]; RTL_FILES and BENCH_FILES name the design's and the bench's files.
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=($(seq 1 32) 50)
fi
rtl_files=${RTL_FILES:?RTL_FILES not set}
bench_files=${BENCH_FILES:?BENCH_FILES not set}

mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/obj" --top-module reconciler_tb \
  models/kit_cells.v $rtl_files $bench_files > "$work/build.log" 2>&1

status=0
for seed in "${seeds[@]}"; do
  log=$work/seed_$seed.log
  "$work/obj/Vreconciler_tb" +test=latency_grant +trials=8 +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true
  if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "seed $seed: FAIL"
    grep -E '^(ERROR|CHECK|SUMMARY)' "$log" | head -10 || true
    status=1
  fi
done

# Fastest and slowest latency for each offset over all seeds
echo "offset   trials  fastest  slowest  bound"
cat "$work"/seed_*.log | awk '
  /^LATENCY grant / {
    key = $3
    if (!(key in trials)) { order[++count] = key; fastest[key] = 1e9; slowest[key] = 0 }
    trials[key] += $4
    if ($5 < fastest[key]) fastest[key] = $5
    if ($6 > slowest[key]) slowest[key] = $6
    bound[key] = $7
  }
  END {
    for (i = 1; i <= count; i++) {
      k = order[i]
      printf "%-8s %6d  %7d  %7d  %s\n", k, trials[k], fastest[k], slowest[k], bound[k]
    }
    if (count == 0) exit 1
  }' || { echo "latency-grant: no LATENCY lines"; status=1; }
exit $status
