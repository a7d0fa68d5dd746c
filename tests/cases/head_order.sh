#!/usr/bin/env bash
# Head order cases A (run restart under a waiting head) and B (order error behind it), every grant gap, several seeds
# Usage: head_order.sh WORK [SEED ...]; the simulator is WORK/obj/Vreconciler_tb (bench_build.sh). HEAD_CASES picks
# other cases, for example HEAD_CASES=c for the order error on the head's own domain edge, d and e for cases A and B
# on instants that alternate between the head's domain and the others, or f for an order error behind a second waiting
# head that the lane's look-ahead reads from the FIFO (four trials, not four grant gaps).
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi
simulator=$work/obj/Vreconciler_tb
if [ ! -x "$simulator" ]; then
  echo "head-order: no simulator at $simulator"
  exit 1
fi

cases=(${HEAD_CASES:-a b})
for case in "${cases[@]}"; do
  rm -f "$work"/head_order_"$case"_*.log
done
status=0
for seed in "${seeds[@]}"; do
  for case in "${cases[@]}"; do
    log=$work/head_order_${case}_$seed.log
    "$simulator" +test=head_order_$case +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true
    label="seed $seed case ${case^^}"
    if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$(grep -c '^CHECK head order' "$log")" -eq 4 ]; then
      lookups=$(grep -c '^HEAD .* lookup: .* with the release in ' "$log" || true)
      if [ "$lookups" -gt 0 ]; then
        standing=$(sed -n 's/^HEAD .* lookup: .* with the release in \([0-9]*\)$/\1/p' "$log" | sort -u | tr '\n' ' ')
        echo "$label: PASS ($(grep -c '^HEAD .*, left in ' "$log") words at their edges, 4 grant gaps, first lookup" \
          "behind the head with the release in ${standing% } in $lookups gaps)"
      elif [ "$case" = f ]; then
        echo "$label: PASS ($(grep -c '^HEAD .*, left in ' "$log") words at their edges, 4 trials)"
      else
        echo "$label: PASS ($(grep -c '^HEAD .*, left in ' "$log") words at their edges, 4 grant gaps)"
      fi
    else
      echo "$label: FAIL ($(grep -c 'MISS$' "$log" || true) words in another instant, $(grep -c 'never left$' "$log" || true) never left)"
      grep -E '^(CHECK head order|HEAD .*(MISS|never left)$|HEAD .* lookup: |HEAD head order .*COUNT)|^ERROR' "$log" \
        | head -40 || true
      status=1
    fi
  done
done
exit $status
