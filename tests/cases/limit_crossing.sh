#!/usr/bin/env bash
# Builds the testbench under the credit-limit crossing model and runs the limit reload and limit reset step tests
# Usage: limit_crossing.sh WORK [SEED ...]; RTL_FILES and BENCH_FILES override the design's files.
set -euo pipefail

work=$1
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4)
fi
rtl_files=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench_files=${BENCH_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')}
wrapper=$(dirname "$0")/limit_crossing_tb.sv

# Trials per seed: 600 pending writes across a core reset, and 3 rounds of the reset steps (216 writes a round) with
# the ingress clock gated as the design gates it and again held running
reload_trials=600
step_rounds=3

# Robustness case outside the specification: core resets of 3 core cycles in one round of the steps
short_reset_ns=3.528

mkdir -p "$work"
rm -f "$work"/*.log
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 --Mdir "$work/obj" --top-module limit_crossing_tb \
  models/kit_cells.v $rtl_files $bench_files "$wrapper" > "$work/build.log" 2>&1
simulator=$work/obj/Vlimit_crossing_tb

# Held-copy monitors: changes at least 7 core cycles apart, and no link-side limit the copy never held
monitors() {
  grep -Eq '^MONITOR held copy: [0-9]+ changes, 0 closer than 7 core cycles, .*, 0 foreign link limits$' "$1"
}

monitor_figures() {
  sed -n 's/^MONITOR held copy: \([0-9]*\) changes, \([0-9]*\) closer than 7 core cycles, closest \([0-9.]*\) ns, \([0-9]*\) foreign link limits$/\1 changes, \2 closer than 7 cycles (closest \3 ns), \4 foreign/p' "$1"
}

bench_passed() {
  grep -qx 'BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

status=0
for seed in "${seeds[@]}"; do
  log=$work/seed_$seed.log
  "$simulator" +test=limit_reload +trials=$reload_trials +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true
  if bench_passed "$log" && monitors "$log"; then
    echo "seed $seed limit_reload: PASS ($reload_trials trials, $(grep -c 'takes' "$log" || true) limit loads inside the skew, $(monitor_figures "$log"))"
  else
    echo "seed $seed limit_reload: FAIL ($(monitor_figures "$log"))"
    grep -E '^(ERROR|NOTE .*takes|NOTE .*held copy changed|NOTE .*never had|CHECK|SUMMARY)' "$log" | head -20 || true
    status=1
  fi

  # A write stepped over each core cycle of a reset's start, every lane
  for gate in gated open; do
    log=$work/steps_${gate}_$seed.log
    option=
    if [ $gate = open ]; then
      option=+open_ingress
    fi
    "$simulator" +test=limit_reset_steps +rounds=$step_rounds +seed="$seed" +period_ns=1.176 $option > "$log" 2>&1 || true
    label="seed $seed limit_reset_steps, ingress clock $gate"
    if bench_passed "$log" && monitors "$log"; then
      echo "$label: PASS ($(awk '/^CROSSING STEP / {sum += $5} END {print sum + 0}' "$log") trials, $(grep -c 'takes' "$log" || true) limit loads inside the skew, $(monitor_figures "$log"))"
    else
      echo "$label: FAIL ($(monitor_figures "$log"))"
      grep -E '^(ERROR|CHECK|SUMMARY|NOTE .*held copy changed|NOTE .*never had)' "$log" | head -20 || true
      status=1
    fi
  done
done

# Offsets over all seeds
for gate in gated open; do
  echo "ingress clock $gate"
  echo "case               offset  trials  possible mixes  values outside  offsets missed"
  cat "$work"/steps_${gate}_*.log | awk '
    /^CROSSING STEP / {
      key = sprintf("%-18s %6d", $3, $4 + 0)
      if (!(key in trials)) order[++count] = key
      trials[key] += $5; mixes[key] += $7; outside[key] += $10; missed[key] += $13
    }
    END {
      for (i = 1; i <= count; i++) {
        k = order[i]
        printf "%s  %6d  %14d  %14d  %14d  %s\n", k, trials[k], mixes[k], outside[k], missed[k],
               (mixes[k] + outside[k] + missed[k] == 0) ? "PASS" : "FAIL"
      }
      if (count == 0) print "no step results"
    }'
done

# The tightest spacing: a copy in the cycle before the core reset is seen, and the reset's own change 7 cycles later
for gate in gated open; do
  cat "$work"/steps_${gate}_*.log | awk -v gate=$gate '
    /^MONITOR reset change:/ { runs++; tight += $11; if (runs == 1 || $5 < closest) closest = $5 }
    END { printf "ingress clock %s: %d reset changes of the copy within 7 core cycles of the change before, closest %.3f ns\n",
           gate, tight, closest }'
done

# Robustness: core resets below the minimum, judged by the spacing monitor alone. The foreign limits are counted, not
# judged, because a reset that short can end its link-side override before the reset's own change of the copy.
for seed in "${seeds[@]}"; do
  for gate in gated open; do
    log=$work/short_${gate}_$seed.log
    option=
    if [ $gate = open ]; then
      option=+open_ingress
    fi
    "$simulator" +test=limit_reset_steps +rounds=1 +seed="$seed" +period_ns=1.176 +limit_core_reset_ns=$short_reset_ns \
      $option > "$log" 2>&1 || true
    label="seed $seed short core reset, ingress clock $gate"
    figures="resets of $(sed -n 's/^MONITOR core reset: shortest \([0-9]*\) core cycles.*/\1/p' "$log") core cycles, $(grep -c '^STEP' "$log") steps, $(monitor_figures "$log")"
    if grep -q '^SUMMARY ' "$log" && grep -Eq '^MONITOR held copy: [0-9]+ changes, 0 closer than 7 core cycles' "$log"; then
      echo "$label: PASS ($figures)"
    else
      echo "$label: FAIL ($figures)"
      grep -E '^(NOTE .*held copy changed|SUMMARY)' "$log" | head -10 || true
      status=1
    fi
  done
done
exit $status
