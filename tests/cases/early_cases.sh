#!/usr/bin/env bash
# Early allowance cases: a write in flight ahead of the last snapshot update, the last snapshot update in the output
# register, and a snapshot update behind one that lands on the grant, over several seeds
# Usage: early_cases.sh WORK [SEED ...]; the simulator is WORK/obj/Vreconciler_tb (bench_build.sh). EARLY_CASES picks
# some of the cases (in_flight, output, behind).
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi
simulator=$work/obj/Vreconciler_tb
if [ ! -x "$simulator" ]; then
  echo "early-cases: no simulator at $simulator"
  exit 1
fi

# Smallest and largest figure that a pattern catches in the trial lines, as "low to high"
span() {
  local values
  values=$(grep -oE "$2" "$1" | grep -oE '[0-9]+' | sort -n || true)
  if [ -z "$values" ]; then
    echo "none"
  else
    echo "$(head -n 1 <<< "$values") to $(tail -n 1 <<< "$values")"
  fi
}

cases=(${EARLY_CASES:-in_flight output behind})
for case in "${cases[@]}"; do
  rm -f "$work"/early_"$case"_*.log
done
status=0
for seed in "${seeds[@]}"; do
  for case in "${cases[@]}"; do
    log=$work/early_${case}_$seed.log
    "$simulator" +test=early_$case +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true
    label="seed $seed case $case"
    trials=$(grep -c "^EARLY $case trial " "$log" || true)
    misses=$(grep -c "^EARLY $case trial .*MISS" "$log" || true)
    good=$(sed -nE "s/^EARLY early_$case: ([0-9]+) of ([0-9]+) trials.*/\1 \2/p" "$log")
    case $case in
      in_flight)
        figures="write held $(span "$log" 'write held [0-9]+ cycles') cycles in its queue, second update last of the snapshot with the first in flight for $(span "$log" 'in flight for [0-9]+ cycles') cycles" ;;
      output)
        figures="first update held $(span "$log" 'held [0-9]+ cycles in the output') cycles in the output register, second behind it as the last of the snapshot for $(span "$log" 'snapshot for [0-9]+ cycles') cycles" ;;
      behind)
        figures="first update in the second stage with the second still in the snapshot for $(span "$log" 'still in the snapshot for [0-9]+ cycles') cycles" ;;
      *)
        echo "$label: FAIL (unknown case)"
        status=1
        continue ;;
    esac
    if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$trials" -gt 0 ] && [ "$misses" -eq 0 ] \
      && [ "$good" = "$trials $trials" ]; then
      echo "$label: PASS ($trials trials, $figures, $(grep -oE 'COUNT_LATE [0-9]+' "$log" | tail -n 1))"
    else
      good=${good:-0 0}
      echo "$label: FAIL ($trials trials, $misses with a word out of its instant, ${good/ / of } trials good; $figures)"
      grep -E '^(EARLY .*MISS|ERROR|SUMMARY)' "$log" | head -20 || true
      status=1
    fi
  done
done
exit $status
