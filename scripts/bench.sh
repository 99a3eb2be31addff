#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs the named tests (default: all)
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
period_ns=1.176
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(clean workload levels novalid uncorrectable ties overflow ring backpressure reset_core reset_ring reset_both)
fi

# packages first, gcd_pkg ahead of the ones that import it
sources=(rtl/common/gcd_pkg.sv)
for file in rtl/*/*_pkg.sv; do
  [ "$file" = rtl/common/gcd_pkg.sv ] || sources+=("$file")
done
for file in rtl/common/*.sv rtl/models/*.sv tb/models/*.sv rtl/row/*.sv rtl/outer/*.sv rtl/top/*.sv tb/*.sv; do
  case "$file" in
    *_pkg.sv | tb/fourstate_tb.sv) ;;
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
  timeout 600 "$build/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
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
