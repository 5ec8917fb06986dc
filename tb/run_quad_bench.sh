#!/bin/bash
# ============================================================================
# run_quad_bench.sh   build the kudu_quad testbench and run its cases
# ============================================================================
#
# Usage: tb/run_quad_bench.sh     (from anywhere; runs from the root)

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}/quad
threads=${BENCH_THREADS:-4}
period=0.941176
mkdir -p "$build/logs"

# Runs, one plusargs entry per line of tb/quad/cases.txt
runs=()
while IFS= read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -n "$line" ] && runs+=("$line")
done < tb/quad/cases.txt

# Build
rm -f "$build/obj/Vkudu_quad_tb"
verilator --binary --timing --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j "$threads" \
  --timescale 1ns/1ps --top-module kudu_quad_tb -Irtl/common \
  rtl/common/kudu_pkg.sv rtl/quad/kudu_quad_pkg.sv rtl/common/kudu_clock_gate.sv \
  rtl/common/kudu_reset_sync.sv rtl/common/kudu_sync.sv rtl/quad/*.sv \
  tb/quad/kudu_quad_tb.sv --Mdir "$build/obj" > "$build/logs/build.log" 2>&1
if [ ! -x "$build/obj/Vkudu_quad_tb" ]; then
  grep -E "%Error" "$build/logs/build.log" | head -20
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run
passed=0
failed=0
for run in "${runs[@]}"; do
  name=quad,$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vkudu_quad_tb" $run +period_ns=$period > "$log" 2>&1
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
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
