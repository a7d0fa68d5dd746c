#!/usr/bin/env bash
# Throughput behind waiting heads: the full-slot drain (full), one bank (bank) and 1,000 empty instants (empty)
# Usage: throughput.sh WORK [SEED ...]; the simulator is WORK/obj/Vreconciler_tb (bench_build.sh). THROUGHPUT_CASES
# picks some of the cases, for example THROUGHPUT_CASES=empty, or the drains with a late first grant (full_late,
# bank_late, bank_repeat with the previous run's last grant repeated, and bank_delay and pair_delay once for each first
# grant delay in THROUGHPUT_BANK_DELAYS and THROUGHPUT_PAIR_DELAYS), which are not run unless named.
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi
simulator=$work/obj/Vreconciler_tb
if [ ! -x "$simulator" ]; then
  echo "throughput: no simulator at $simulator"
  exit 1
fi

cases=(${THROUGHPUT_CASES:-full bank empty})
runs=()
for case in "${cases[@]}"; do
  rm -f "$work"/throughput_"$case"_[0-9]*.log
  case $case in
    bank_delay) delays=(${THROUGHPUT_BANK_DELAYS:-284}) ;;
    pair_delay) delays=(${THROUGHPUT_PAIR_DELAYS:-40}) ;;
    *) delays=(-) ;;
  esac
  for delay in "${delays[@]}"; do
    runs+=("$case $delay")
  done
done
status=0
for seed in "${seeds[@]}"; do
  for run in "${runs[@]}"; do
    read -r case delay <<< "$run"
    options=(+test=throughput_"$case" +seed="$seed" +period_ns=1.176)
    log=$work/throughput_${case}_$seed.log
    if [ "$delay" != - ]; then
      options+=(+grant_delay="$delay")
      log=$work/throughput_${case}_${delay}_$seed.log
    fi
    "$simulator" "${options[@]}" > "$log" 2>&1 || true
    domains=$(sed -n 's/^NOTE  the design tracks \([0-9]*\) domains$/\1/p' "$log")

    # One result line for the drain, one for each bank whose two domains are tracked, five for the empty instants
    case $case in
      full)
        expected=1
        results=$(grep -c '^THROUGHPUT full: ' "$log" || true)
        ;;
      bank)
        expected=$(( ${domains:-8} - 8 ))
        results=$(grep -Ec '^THROUGHPUT bank [0-9]+: ' "$log" || true)
        ;;
      full_late)
        expected=1
        results=$(grep -Ec '^THROUGHPUT full late: [0-9]+ words' "$log" || true)
        ;;
      bank_late|bank_repeat)
        expected=1
        results=$(grep -Ec "^THROUGHPUT bank 0 ${case#bank_}: [0-9]+ words" "$log" || true)
        ;;
      bank_delay|pair_delay)
        expected=1
        results=$(grep -Ec "^THROUGHPUT (bank 0|banks 0 and 3) delay $delay: [0-9]+ words" "$log" || true)
        ;;
      *)
        expected=5
        results=$(grep -Ec '^THROUGHPUT empty .* cycles an instant, limit [0-9]+, (PASS|OVER)$' "$log" || true)
        ;;
    esac

    label="seed $seed case $case, $domains domains"
    [ "$delay" = - ] || label="seed $seed case $case delay $delay, $domains domains"
    if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$expected" -gt 0 ] \
      && [ "$results" -eq "$expected" ]; then
      echo "$label: PASS"
    else
      echo "$label: FAIL ($results of $expected results)"
      status=1
    fi
    grep -E '^THROUGHPUT (full|bank [0-9]+|banks 0 and 3)( late| repeat| delay [0-9]+)?( port [01])?: ' "$log" \
      | sed 's/^/  /' || true
    grep -E '^THROUGHPUT empty .* cycles an instant' "$log" | sed 's/^/  /' || true
    grep -E '^THROUGHPUT .*, over [0-9]+$' "$log" | head -6 | sed 's/^/  /' || true
    grep -E '^ERROR' "$log" | head -8 | sed 's/^/  /' || true
  done
done
exit $status
