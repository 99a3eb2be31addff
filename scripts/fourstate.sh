#!/usr/bin/env bash
# Four-state Icarus simulation of the top from reset with unknown state
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/fourstate
mkdir -p "$build"

# timescale first, then packages, gcd_pkg ahead of the ones that import it
sources=(tb/fourstate_tb.sv rtl/common/gcd_pkg.sv)
for file in rtl/*/*_pkg.sv; do
  [ "$file" = rtl/common/gcd_pkg.sv ] || sources+=("$file")
done
for file in rtl/common/*.sv rtl/models/*.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/row/*.sv rtl/outer/*.sv rtl/top/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

if ! iverilog -g2012 -s fourstate_tb -o "$build/sim" "${sources[@]}" > "$build/build.log" 2>&1; then
  head -20 "$build/build.log"
  echo "FOURSTATE FAIL: build failed, see $build/build.log"
  exit 1
fi

status=0
timeout 900 vvp -n "$build/sim" > "$build/run.log" 2>&1 || status=$?
grep -E 'FOURSTATE|codeword left' "$build/run.log" | head -25
if [ "$status" -ne 0 ] || grep -q 'FOURSTATE FAIL' "$build/run.log" || ! grep -q '^FOURSTATE PASS$' "$build/run.log"; then
  echo "four-state simulation failed (exit $status), see $build/run.log"
  exit 1
fi
