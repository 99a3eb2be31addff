#!/usr/bin/env bash
# Probe: scripts/sram_checks.tcl on every level's sign-off run, both modes,
# setup at SS and hold at FF, under the SDCs in one folder.
#   scripts/sram_checks.sh BUILD SDC_FOLDER OUT [RUN...]
# BUILD is a build folder after a release run (signoff-full/, flow results,
# liberty/); SDC_FOLDER holds gcd_row.sdc, gcd_outer.sdc and garonne_gcd.sdc
# (constraints/ for the committed ones); OUT gets one report per run and
# summary.txt, one line per run; RUN names the sign-off runs to read
# (default all five). Prints figures, passes or fails nothing.
set -euo pipefail
cd "$(dirname "$0")/.."
build=$(realpath "$1")
sdcs=$(realpath "$2")
out=$3
shift 3
only=("$@")
mkdir -p "$out"
out=$(realpath "$out")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=$build/flow/results/asap7

# run folder, level, SDC, partition views (top only)
runs=(
  "gcd_row gcd_row gcd_row.sdc"
  "gcd_outer gcd_outer gcd_outer.sdc"
  "garonne_gcd garonne_gcd garonne_gcd.sdc base"
  "gcd_row_eco gcd_row gcd_row.sdc"
  "garonne_gcd_eco garonne_gcd garonne_gcd.sdc eco"
)
: > "$out/summary.txt"
for entry in "${runs[@]}"; do
  read -r run level sdc row_views <<< "$entry"
  if [ ${#only[@]} -gt 0 ] && [[ " ${only[*]} " != *" $run "* ]]; then
    continue
  fi
  for mode in func shift; do
    for corner in slow fast; do
      macro_libs=""
      if [ -n "${row_views:-}" ]; then
        macro_libs="$results/gcd_row/$row_views/gcd_row_$corner.lib $results/gcd_outer/base/gcd_outer_$corner.lib"
      fi
      report=$out/$run-$mode-$corner.txt
      PROBE_LEVEL=$level PROBE_RUN=$build/signoff-full/$run PROBE_SDC=$sdcs/$sdc PROBE_MODE=$mode \
        PROBE_CORNER=$corner PROBE_SEQ_LIBERTY=$build/liberty PROBE_MACRO_LIBS="$macro_libs" \
        PROBE_OUT=$report FLOW_HOME=$flow_home \
        sta -no_splash -exit scripts/sram_checks.tcl > "$report.log" 2>&1 ||
        { echo "sram_checks: $run $mode $corner failed, see $report.log"; tail -n 3 "$report.log"; exit 1; }
      echo "$run $mode $corner: $(grep -m1 '^worst' "$report" || echo 'no constrained SRAM input')" >> "$out/summary.txt"
    done
  done
done
cat "$out/summary.txt"
