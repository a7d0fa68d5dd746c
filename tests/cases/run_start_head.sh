#!/usr/bin/env bash
# Run start under a waiting head with a new plan, with PERIOD[0] at 100, 50 and 20 in the new run, several seeds
# Usage: run_start_head.sh WORK [SEED ...]; the simulator is WORK/obj/Vreconciler_tb (bench_build.sh). RESTART_PERIODS
# picks some of the periods, for example RESTART_PERIODS=20.
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi
simulator=$work/obj/Vreconciler_tb
if [ ! -x "$simulator" ]; then
  echo "run-start-head: no simulator at $simulator"
  exit 1
fi

periods=(${RESTART_PERIODS:-100 50 20})
for period in "${periods[@]}"; do
  rm -f "$work"/run_start_head_"$period"_*.log
done
status=0
for seed in "${seeds[@]}"; do
  for period in "${periods[@]}"; do
    log=$work/run_start_head_${period}_$seed.log
    "$simulator" +test=run_start_head +head_period="$period" +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true
    domains=$(sed -n 's/^NOTE  the design tracks \([0-9]*\) domains$/\1/p' "$log")
    verdict=$(grep -E "^RESTART period $period: [0-9]+ of [0-9]+ words" "$log" || true)
    summary=${verdict#RESTART period $period: }
    summary=${summary%, PASS}
    summary=${summary%, FAIL}
    label="seed $seed PERIOD[0] $period, $domains domains"
    if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [[ $verdict == *", PASS" ]]; then
      echo "$label: PASS ($summary)"
    else
      echo "$label: FAIL (${summary:-no result line})"
      grep -E '^RESTART .*(MISS|never left)$|^RESTART period [0-9]+: (the release|COUNT_LATE)' "$log" | sed 's/^/  /' \
        || true
      grep -E '^ERROR' "$log" | head -8 | sed 's/^/  /' || true
      status=1
    fi
  done
done
exit $status
