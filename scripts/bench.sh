#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs the named tests (default: all)
# BENCH_ROOT: folder with rtl/ and tb/ (default: the checkout); BENCH_BUILD: build folder;
# BENCH_EXPECT: expectation file of each vector set (default expect.hex)
set -euo pipefail
cd "$(dirname "$0")/.."

root=${BENCH_ROOT:+$BENCH_ROOT/}
build=${BENCH_BUILD:-build/bench}
plusargs=()
if [ -n "${BENCH_EXPECT:-}" ]; then
  plusargs+=("+expect=$BENCH_EXPECT")
fi
period_ns=1.176
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(clean workload levels novalid uncorrectable ties overflow ring backpressure reset_core reset_ring reset_both)
fi

# packages first, gcd_pkg ahead of the ones that import it
sources=("${root}rtl/common/gcd_pkg.sv")
for file in "${root}"rtl/*/*_pkg.sv; do
  [ "$file" = "${root}rtl/common/gcd_pkg.sv" ] || sources+=("$file")
done
for file in "${root}"rtl/common/*.sv "${root}"rtl/models/*.sv "${root}"tb/models/*.sv "${root}"rtl/row/*.sv \
    "${root}"rtl/outer/*.sv "${root}"rtl/top/*.sv "${root}"tb/*.sv; do
  case "$file" in
    *_pkg.sv | */fourstate_tb.sv) ;;
    *) sources+=("$file") ;;
  esac
done

mkdir -p "$build/logs"
echo "building $build/obj/bench"
# An elaboration $error (such as the row control's lane count check) is only
# a warning under -Wno-fatal, so it is made an error again.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR \
    --x-initial unique --x-assign unique --build-jobs 3 \
    --top-module garonne_gcd_tb -Mdir "$build/obj" -o bench "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log" || tail -20 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi

# Verilator's own report follows $finish, so the verdict is the last line before it.
failures=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log="$build/logs/$test.log"
  start=$(date +%s.%N)
  status=0
  timeout 600 "$build/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" ${plusargs[@]+"${plusargs[@]}"} > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
    detail=$(grep -m 1 '^FIGURE' "$log" || true)
  else
    verdict=FAIL
    failures=$((failures + 1))
    detail=$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || echo "$last (exit $status)")
  fi
  printf '%-14s %s %6.1f s  %s\n' "$test" "$verdict" "$seconds" "$detail"
done
printf 'total %.1f s, %d of %d tests failed; logs in %s/logs\n' \
  "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures" "${#tests[@]}" "$build"
[ "$failures" -eq 0 ]
