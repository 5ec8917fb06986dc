#!/bin/bash
# ============================================================================
# run_bench.sh   build the kudu_llr testbench and run every run
# ============================================================================
#
# Usage: tb/run_bench.sh [--cases] [test ...]   (from anywhere; runs from the root)
#        --cases runs the directed cases of tb/cases.txt instead of tb/runs.txt

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-4}
period=0.941176
mkdir -p "$build/logs"

# Runs, one plusargs entry per line of the list
list=tb/runs.txt
if [ "${1:-}" = "--cases" ]; then
  list=tb/cases.txt
  shift
fi
runs=()
while IFS= read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -n "$line" ] && runs+=("$line")
done < "$list"

# Build
# A failed build must not leave an older binary to run.
rm -f "$build/obj/Vkudu_llr_tb"
verilator --binary --timing --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-ZERODLY \
  -Wno-MULTIDRIVEN -j "$threads" --timescale 1ns/1ps --top-module kudu_llr_tb -Irtl/common \
  rtl/common/kudu_pkg.sv rtl/quad/kudu_quad_pkg.sv rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv \
  rtl/models/*.sv tb/kudu_tb_pkg.sv tb/*.sv --Mdir "$build/obj" > "$build/logs/build.log" 2>&1
if [ ! -x "$build/obj/Vkudu_llr_tb" ]; then
  grep -E "%Error" "$build/logs/build.log" | head -20
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$run" | sed 's/.*+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vkudu_llr_tb" $run +period_ns=$period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s  %-58s %6.1f s  %s\n' "$verdict" "$name" "$seconds" "$figures"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
