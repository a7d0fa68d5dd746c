#!/usr/bin/env bash
# Look-ahead reads of every lane against its FIFO's unread entries, in the bench runs that carry traffic
# Usage: scan_window.sh WORK [SEED ...]; the simulator is WORK/obj/Vreconciler_tb (bench_build.sh). SCAN_WINDOW_TESTS
# names the bench tests. A run passes when the bench passes and each of the four lanes shows 0 reads outside.
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2)
fi
simulator=$work/obj/Vreconciler_tb
if [ ! -x "$simulator" ]; then
  echo "scan-window: no simulator at $simulator"
  exit 1
fi
tests=(${SCAN_WINDOW_TESTS:?SCAN_WINDOW_TESTS not set})

rm -f "$work"/scan_window_*.log
status=0
for test in "${tests[@]}"; do
  for seed in "${seeds[@]}"; do
    log=$work/scan_window_${test}_$seed.log
    "$simulator" +test="$test" +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true

    # One summary line a lane: reads, reads outside, scans, wrong results
    pattern='^SCAN lane [0-3]: [0-9]+ reads, [0-9]+ outside, [0-9]+ scans, [0-9]+ wrong$'
    lanes=$(grep -Ec "$pattern" "$log" || true)
    clean=$(grep -E "$pattern" "$log" | grep -c ' 0 outside,' || true)
    figures=$(grep -E "$pattern" "$log" | awk '{ r = r " " $4; o = o " " $6; s = s " " $8; w = w " " $10 }
      END { printf "reads%s, outside%s, scans%s, wrong%s", r, o, s, w }' || true)

    label="$test seed $seed"
    if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$lanes" -eq 4 ] && [ "$clean" -eq 4 ]; then
      echo "$label: PASS ($figures)"
    else
      echo "$label: FAIL ($figures; $lanes of 4 lanes reported)"
      grep -E '^ERROR' "$log" | head -8 | sed 's/^/  /' || true
      status=1
    fi
  done
done
exit $status
