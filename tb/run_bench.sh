#!/bin/bash
# ============================================================================
# run_bench.sh   build a testbench and run its runs
# ============================================================================
#
# Usage: tb/run_bench.sh [--cases | --quad] [test ...]   (from anywhere; runs from the root)
#        --cases runs the directed cases of tb/cases.txt instead of tb/runs.txt
#        --quad  runs kudu_quad_tb alone (tb/quad/cases.txt)

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-4}
period=0.941176

# Bench and list
top=kudu_llr_tb
sources=(rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv rtl/models/*.sv tb/kudu_tb_pkg.sv tb/*.sv)
list=tb/runs.txt
prefix=
case "${1:-}" in
  --cases)
    list=tb/cases.txt
    shift
    ;;
  --quad)
    top=kudu_quad_tb
    sources=(rtl/common/kudu_clock_gate.sv rtl/common/kudu_reset_sync.sv rtl/common/kudu_sync.sv
             rtl/quad/*.sv tb/quad/kudu_quad_tb.sv)
    list=tb/quad/cases.txt
    build=$build/quad
    prefix=quad,
    shift
    ;;
esac
mkdir -p "$build/logs"

# Runs, one plusargs entry per line of the list
runs=()
while IFS= read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -n "$line" ] && runs+=("$line")
done < "$list"

# Build
# A failed build must not leave an older binary to run.
rm -f "$build/obj/V$top"
verilator --binary --timing --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-ZERODLY -Wno-MULTIDRIVEN -j "$threads" \
  --timescale 1ns/1ps --top-module "$top" -Irtl/common rtl/common/kudu_pkg.sv rtl/quad/kudu_quad_pkg.sv \
  "${sources[@]}" --Mdir "$build/obj" > "$build/logs/build.log" 2>&1
if [ ! -x "$build/obj/V$top" ]; then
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
  name=$prefix$(echo "$run" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$run" | sed 's/.*+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/V$top" $run +period_ns=$period > "$log" 2>&1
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
