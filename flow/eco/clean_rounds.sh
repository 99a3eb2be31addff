#!/bin/bash
# Marker rounds of the row's late ECO, closed by the router's own check over
# the whole row rather than by its count in the scratch copy
#
#   flow/eco/clean_rounds.sh IN.odb FROZEN.rpt DIR OUT.odb [ROUNDS]
#
# Each round runs flow/eco/check_markers.tcl over IN (the whole row, in
# bands) and flow/eco/new_markers.py against FROZEN.rpt (the same check on
# the frozen row); with no new marker, IN is copied to OUT and the script
# ends with status 0. Otherwise flow/eco/route_row.py repairs the new
# markers in a region of their own boxes (ECO_MARKER_REPORT), every wire
# there kept as a routed wire, and its result is the next round's IN. After
# ROUNDS rounds (3 unless given) a last check decides: new markers left
# give status 1. DIR keeps every round's reports, logs and databases, and
# DIR/nets.txt names the nets that the rounds routed again or moved.
# Environment: route_row.py's (ECO_LEFS, ECO_THREADS, ECO_SIGNAL_LAYERS,
# ECO_CLOCK_LAYERS), and ECO_CHECK_THREADS (3 unless set).
set -euo pipefail
if [ $# -lt 4 ]; then
  sed -n '2,/^set -e/p' "$0" | sed '$d'
  exit 2
fi
in=$1 frozen=$2 dir=$3 out=$4 rounds=${5:-3}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$dir"
: > "$dir/nets.txt"
[ -s "$frozen" ] || { echo "clean_rounds: no frozen marker report $frozen"; exit 1; }

check() {  # check ROUND: 0 when IN has no new marker, 1 when it has some
  ECO_IN=$in ECO_OUT=$dir/check$1.rpt openroad -no_init -no_splash -exit -threads "${ECO_CHECK_THREADS:-3}" \
    "$here/check_markers.tcl" > "$dir/check$1.log" 2>&1 || true
  tail -n 1 "$dir/check$1.log" | grep -qx 'check_markers: done' \
    || { echo "clean_rounds: the check of round $1 did not end, see $dir/check$1.log"; exit 1; }
  if python3 "$here/new_markers.py" "$dir/check$1.rpt" "$frozen" "$dir/new$1.rpt" > "$dir/new$1.log" 2>&1; then
    cat "$dir/new$1.log"
    return 0
  fi
  cat "$dir/new$1.log"
  grep -q 'new markers, more than' "$dir/new$1.log" \
    || { echo "clean_rounds: the comparison of round $1 failed"; exit 1; }
  return 1
}

for round in $(seq 1 "$rounds"); do
  if check "$round"; then
    cp "$in" "$out"
    echo "clean_rounds: no new marker after $((round - 1)) rounds"
    exit 0
  fi
  ECO_IN=$in ECO_OUT=$dir/round$round.def openroad -no_init -no_splash -exit -threads 1 \
    "$here/to_def.tcl" > "$dir/round$round.def.log" 2>&1 || true
  tail -n 1 "$dir/round$round.def.log" | grep -qx 'to_def: done' \
    || { echo "clean_rounds: no DEF in round $round"; exit 1; }
  : > "$dir/round$round.none"
  if ! ECO_MARKER_REPORT=$dir/new$round.rpt ECO_NEW_CELLS= ECO_END_ITER=${ECO_END_ITER:-24} ECO_MARKERS_LEFT=1000 \
      openroad -python -no_init -no_splash -exit "$here/route_row.py" "$in" "$dir/round$round.def" \
      "$dir/round$round.none" "$dir/round$round.odb" "$dir/round${round}_drc.rpt" > "$dir/round$round.log" 2>&1; then
    tail -n 20 "$dir/round$round.log"
    echo "clean_rounds: round $round stopped"
    exit 1
  fi
  grep '^route_row:' "$dir/round$round.log"
  cat "$dir/round${round}_nets.txt" >> "$dir/nets.txt"
  rm -f "$dir/round$round.def"
  in=$dir/round$round.odb
done
if check final; then
  cp "$in" "$out"
  echo "clean_rounds: no new marker after $rounds rounds"
  exit 0
fi
echo "clean_rounds: new markers left after $rounds rounds, see $dir/newfinal.rpt"
exit 1
