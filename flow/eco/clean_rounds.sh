#!/bin/bash
# Marker rounds of the row's late ECO, closed by the router's own check over
# the whole row rather than by its count in the scratch copy
#
#   flow/eco/clean_rounds.sh IN.odb FROZEN.rpt CHANGED.txt DIR OUT.odb [ROUNDS]
#
# Each round runs flow/eco/check_markers.tcl over IN (the whole row, in
# bands) and flow/eco/new_markers.py --pairs against FROZEN.rpt (the same
# check on the frozen row): markers between two nets that the frozen row
# lacks. flow/eco/confirm_markers.tcl checks each of them again in a box of
# its own, and those that it finds again stand. With none standing, IN is
# copied to OUT and the script ends with status 0.
# Otherwise each such marker's signal nets lose their wires, and
# flow/eco/clean_db.tcl routes them again in the database itself, every
# other wire kept; its result is the next round's IN. Both nets of a marker
# go, also one that the ECO left alone (not named in CHANGED.txt or by an
# earlier round): the router is deterministic, so a net routed again beside
# the same wires gives the same marker (trial eco-m, whose rounds took only
# the ECO's nets, met the same pairs in round after round). Supply nets keep
# their wires. After ROUNDS rounds (3 unless given) a last check decides:
# markers left give status 1. DIR keeps every round's reports, logs and
# databases, and DIR/nets.txt names the nets that the rounds routed again.
# Each round routes with the router's passes 0 to 6: its first three passes
# take up no kept wire and left the same markers round after round (trial
# eco-m: 23 standing, then 19 with both nets of each marker routed again),
# while passes 3 to 6 repair the router's own markers, kept wires included
# (a test on that database: the router's count went 600, 477, 476, 5, 1, 1,
# 1, 298 nets changed, and 1 of the 19 markers stood).
# Kept nets whose wires would stop the router on DRT-1231 are routed again
# from the start: flow/eco/stray_access.py finds them in each round's IN
# (a kept wire's end on a pin, on a gcell line, with every access point of
# the pin's class on the other side). A stop on DRT-1231 all the same adds
# the pin's net and runs the round again.
# ECO_FIRST_NETS, when set, names nets that an earlier step left without
# wires (the hold stage's delay cells, flow/eco/hold.tcl): round 0 routes
# them, ahead of the first check, in the same way. With ECO_FIRST_CHECK=1
# the check runs once before round 0, on IN as it stands, and the nets of
# its standing markers are routed in round 0 with them, so that the
# markers of the first routing round and the delay cells' nets take one
# round between them.
# Environment: clean_db.tcl's (ECO_THREADS, ECO_SIGNAL_LAYERS,
# ECO_CLOCK_LAYERS, ECO_CLEAN_END_ITER: 6 unless set), ECO_CHECK_THREADS
# (3 unless set), ECO_FIRST_NETS and ECO_FIRST_CHECK.
set -euo pipefail
export ECO_CLEAN_END_ITER=${ECO_CLEAN_END_ITER:-6}
if [ $# -lt 5 ]; then
  sed -n '2,/^set -e/p' "$0" | sed '$d'
  exit 2
fi
in=$1 frozen=$2 changed=$3 dir=$4 out=$5 rounds=${6:-3}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$dir"
: > "$dir/nets.txt"
[ -s "$frozen" ] || { echo "clean_rounds: no frozen marker report $frozen"; exit 1; }
[ -s "$changed" ] || { echo "clean_rounds: no list of changed nets $changed"; exit 1; }

check() {  # check ROUND: 0 when IN has no new marker, 1 when it has some
  ECO_IN=$in ECO_OUT=$dir/check$1.rpt openroad -no_init -no_splash -exit -threads "${ECO_CHECK_THREADS:-3}" \
    "$here/check_markers.tcl" > "$dir/check$1.log" 2>&1 || true
  tail -n 1 "$dir/check$1.log" | grep -qx 'check_markers: done' \
    || { echo "clean_rounds: the check of round $1 did not end, see $dir/check$1.log"; exit 1; }
  if python3 "$here/new_markers.py" "$dir/check$1.rpt" "$frozen" "$dir/found$1.rpt" --pairs > "$dir/found$1.log" 2>&1; then
    cat "$dir/found$1.log"
    : > "$dir/new$1.rpt"
    return 0
  fi
  cat "$dir/found$1.log"
  grep -q 'new markers, more than' "$dir/found$1.log" \
    || { echo "clean_rounds: the comparison of round $1 failed"; exit 1; }
  # Only the markers that a check of a box of their own finds again stand
  ECO_IN=$in ECO_MARKERS=$dir/found$1.rpt ECO_OUT=$dir/new$1.rpt openroad -no_init -no_splash -exit \
    -threads "${ECO_CHECK_THREADS:-3}" "$here/confirm_markers.tcl" > "$dir/confirm$1.log" 2>&1 || true
  tail -n 1 "$dir/confirm$1.log" | grep -qx 'confirm_markers: done' \
    || { echo "clean_rounds: the confirmation of round $1 did not end, see $dir/confirm$1.log"; exit 1; }
  grep '^confirm_markers: [0-9]* of' "$dir/confirm$1.log"
  [ -s "$dir/new$1.rpt" ] && return 1
  return 0
}

route_round() {  # route_round ROUND: routes DIR/roundROUND.nets in IN, whose result becomes IN
  local round=$1 status=0
  ECO_THREADS=${ECO_THREADS:-4} openroad -python -no_init -no_splash -exit "$here/stray_access.py" "$in" \
    "$dir/round$round.stray" "$dir/round$round.nets" > "$dir/round$round.stray.log" 2>&1 \
    || { tail -n 5 "$dir/round$round.stray.log"; echo "clean_rounds: the access point query of round $round failed"; exit 1; }
  tail -n 1 "$dir/round$round.stray.log"
  cat "$dir/round$round.stray" >> "$dir/round$round.nets"
  # A stop on DRT-1231 names a kept net, which joins the nets routed again
  # (six times at most)
  for attempt in 1 2 3 4 5 6 7; do
    status=0
    ECO_IN=$in ECO_NETS=$dir/round$round.nets ECO_OUT=$dir/round$round.odb ECO_DRC=$dir/round${round}_drc.rpt \
      openroad -no_init -no_splash -exit "$here/clean_db.tcl" > "$dir/round$round.log" 2>&1 || status=$?
    if [ "$status" = 3 ] && [ "$attempt" -lt 7 ]; then
      grep '^clean_db: DRT-1231' "$dir/round$round.log"
      cat "$dir/round$round.nets.more" >> "$dir/round$round.nets"
      rm -f "$dir/round$round.nets.more"
      continue
    fi
    break
  done
  if [ "$status" != 0 ] || ! tail -n 1 "$dir/round$round.log" | grep -qx 'clean_db: done'; then
    tail -n 20 "$dir/round$round.log"
    echo "clean_rounds: round $round stopped"
    exit 1
  fi
  grep '^clean_db:' "$dir/round$round.log"
  cat "$dir/round$round.nets" >> "$dir/nets.txt"
  in=$dir/round$round.odb
}

marker_nets() {  # marker_nets ROUND OUT: the signal nets of round ROUND's standing markers, into OUT
  python3 - "$dir/new$1.rpt" "$changed" "$dir/nets.txt" "$2" <<'PY'
import re, sys
report, changed, earlier, out = sys.argv[1:]
known = set()
for path in (changed, earlier):
    known |= {line.strip().replace("\\", "") for line in open(path) if line.strip()}
chosen = set()
kept = set()
for sources in re.findall(r"srcs: (.*)", open(report).read()):
    # The report keeps the database's escapes (g_lane\[1\]...), the lists may not
    names = [name for name in re.findall(r"net:(\S+)", sources) if name not in ("VDD", "VSS")]
    if not names:
        sys.exit(f"clean_rounds: a marker between supply nets: {sources.strip()}")
    chosen |= set(names)
    kept |= {name for name in names if name.replace("\\", "") not in known}
open(out, "w").write("\n".join(sorted(chosen)) + "\n")
print(f"clean_rounds: {len(chosen)} nets to route again, {len(kept)} of them kept by the ECO until now")
PY
}

# Nets that an earlier step left without wires (ECO_FIRST_NETS) are routed
# in round 0, ahead of the first check
if [ -n "${ECO_FIRST_NETS:-}" ]; then
  [ -s "$ECO_FIRST_NETS" ] || { echo "clean_rounds: no list of nets $ECO_FIRST_NETS"; exit 1; }
  sort -u "$ECO_FIRST_NETS" > "$dir/round0.nets"
  echo "clean_rounds: $(wc -l < "$dir/round0.nets") nets of $ECO_FIRST_NETS to route in round 0"
  # With ECO_FIRST_CHECK=1 the check runs first, on IN as it stands, and
  # the nets of its standing markers join round 0
  if [ "${ECO_FIRST_CHECK:-0}" = 1 ] && ! check 0; then
    marker_nets 0 "$dir/round0.markers"
    sort -u "$dir/round0.nets" "$dir/round0.markers" > "$dir/round0.all"
    mv "$dir/round0.all" "$dir/round0.nets"
    echo "clean_rounds: $(wc -l < "$dir/round0.nets") nets to route in round 0 with those of the standing markers"
  fi
  route_round 0
fi

for round in $(seq 1 "$rounds"); do
  if check "$round"; then
    cp "$in" "$out"
    echo "clean_rounds: no new marker after $((round - 1)) rounds"
    exit 0
  fi
  # The nets to route again: both nets of each standing marker
  marker_nets "$round" "$dir/round$round.nets"
  route_round "$round"
done
if check final; then
  cp "$in" "$out"
  echo "clean_rounds: no new marker after $rounds rounds"
  exit 0
fi
echo "clean_rounds: new markers left after $rounds rounds, see $dir/newfinal.rpt"
exit 1
