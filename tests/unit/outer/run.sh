#!/bin/bash
# Build and run the gcd_outer unit bench; scratch goes to build/outer/unit
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
work=${OUTER_UNIT_WORK:-$repo/build/outer/unit}
rtl=${OUTER_RTL:-$repo/rtl/outer}
seed=${OUTER_SEED:-7}
simulator=${OUTER_SIMULATOR:-verilator}

mkdir -p "$work"
python3 "$repo/tests/unit/outer/outer_cases.py" "$work/cases" --seed "$seed"

# every file under the partition, packages first
sources=(
  "$repo/rtl/common/gcd_pkg.sv"
  "$rtl/gcd_outer_pkg.sv"
  "$repo/rtl/common/gcd_clock_gate.sv"
  "$repo/rtl/common/gcd_sram_128x64.sv"
  "$repo/rtl/models/fakeram7_128x64.sv"
  "$repo/tb/models/ICGx1_ASAP7_75t_R.sv"
)
for file in "$rtl"/*.sv; do
  case "$file" in
    */gcd_outer_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

if [ "$simulator" = icarus ]; then
  # four-state run of the same vectors
  iverilog -g2012 -o "$work/tb_gcd_outer.vvp" -s tb_gcd_outer \
    "${sources[@]}" "$repo/tests/unit/outer/tb_gcd_outer.sv" > "$work/build.log" 2>&1 || {
    tail -40 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }
  vvp -n "$work/tb_gcd_outer.vvp" +cases="$work/cases" | tee "$work/sim.log"
else
  # per-slice gated clocks drive one array from several blocks
  verilator --binary --timing -j 2 -Wno-MULTIDRIVEN -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    --top-module tb_gcd_outer -Mdir "$work/obj" -o tb_gcd_outer \
    "${sources[@]}" "$repo/tests/unit/outer/tb_gcd_outer.sv" > "$work/build.log" 2>&1 || {
    tail -40 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }
  "$work/obj/tb_gcd_outer" +cases="$work/cases" | tee "$work/sim.log"
fi
grep -q "^[0-9]* passed, 0 failed$" "$work/sim.log"
