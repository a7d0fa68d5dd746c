#!/usr/bin/env bash
# Latency of single updates at every launch phase of the value flit, over several seeds
# Usage: latency_phase.sh WORK [SEED ...]; the simulator is WORK/obj/Vreconciler_tb (bench_build.sh).
# LATENCY_TEST names another test that prints the same table, for example LATENCY_TEST=latency_cross.
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=($(seq 1 16))
fi
test=${LATENCY_TEST:-latency_phase}
table=${test#latency_}
simulator=$work/obj/Vreconciler_tb
if [ ! -x "$simulator" ]; then
  echo "${test//_/-}: no simulator at $simulator"
  exit 1
fi

rm -f "$work"/"$test"_*.log
status=0
for seed in "${seeds[@]}"; do
  log=$work/${test}_$seed.log
  "$simulator" +test="$test" +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true
  if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "seed $seed: FAIL"
    grep -E '^(ERROR|SUMMARY)' "$log" | head -24 || true
    status=1
  fi
done

# Rows over all seeds; the phase is that of the first trial at the slowest latency
echo "row            trials  fastest  slowest  over 18  slowest at: launch after link_clk rise, before A (ns)  spread"
cat "$work"/"$test"_*.log | awk -v table="$table" '
  $1 == "LATENCY" && $2 == table {
    key = $3
    if (!(key in trials)) { order[++count] = key; fastest[key] = 1e9; slowest[key] = -1 }
    trials[key] += $4
    over[key] += $7
    if ($5 < fastest[key]) fastest[key] = $5
    if ($6 > slowest[key]) { slowest[key] = $6; launch[key] = $8; before[key] = $9 }
  }
  $1 == "SPREAD" && $2 == table {
    for (i = 4; i <= NF; i++) { split($i, pair, ":"); spread[$3, pair[1]] += pair[2]; seen[pair[1]] = 1 }
  }
  END {
    for (i = 1; i <= count; i++) {
      k = order[i]
      text = ""
      for (n = 0; n < 64; n++)
        if ((k, n) in spread) text = text " " n ":" spread[k, n]
      printf "%-12s %8d %8d %8d %8d  %0.3f %0.3f %s\n", k, trials[k], fastest[k], slowest[k], over[k], launch[k],
             before[k], text
    }
    if (count == 0) exit 1
  }' || { echo "${test//_/-}: no LATENCY lines"; status=1; }
exit $status
