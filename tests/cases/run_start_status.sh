#!/usr/bin/env bash
# STATUS across run starts: the instant that STATUS reads before and after the release enters instant 0, after
# power-up, after a stop and after a core reset in a run, several seeds
# Usage: run_start_status.sh WORK [SEED ...]; the simulator is WORK/obj/Vreconciler_tb (bench_build.sh).
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi
simulator=$work/obj/Vreconciler_tb
if [ ! -x "$simulator" ]; then
  echo "run-start-status: no simulator at $simulator"
  exit 1
fi

rm -f "$work"/run_start_status_*.log
status=0
for seed in "${seeds[@]}"; do
  log=$work/run_start_status_$seed.log
  "$simulator" +test=run_start_status +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true
  domains=$(sed -n 's/^NOTE  the design tracks \([0-9]*\) domains$/\1/p' "$log")
  entries=$(grep -c '^RUNSTATUS .*: STATUS.instant .* before instant 0, .* in it, \(PASS\|FAIL\)$' "$log" || true)
  passed=$(grep -c '^RUNSTATUS .*: STATUS.instant .* before instant 0, .* in it, PASS$' "$log" || true)
  label="seed $seed, $domains domains"
  if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$entries" -eq 3 ] && [ "$passed" -eq 3 ]; then
    echo "$label: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)"
  else
    echo "$label: FAIL ($passed of $entries run starts pass, 3 expected)"
    grep -E '^RUNSTATUS ' "$log" | sed 's/^/  /' || true
    grep -E '^ERROR' "$log" | head -8 | sed 's/^/  /' || true
    status=1
  fi
done
exit $status
