#!/bin/sh
# Routing of the ECO stage's changed nets.
#
# Attempts: eco/eco_route.tcl routes the changed nets around every other net, held as a special
# net on its own wires, and runs again while the router stops with DRT-1231 (a pin without access
# point) on a pin that no earlier attempt named, or ends with violations against held nets. The
# pins go to the build folder's 5_eco_pins.txt and the held nets to 5_eco_more_nets.txt, and both
# are routed with the changed nets in the next attempt. The routed nets are spliced into the edited
# design's DEF (5_eco.def), and eco/eco_merge.tcl makes it the stage's database.
#
# Repair rounds: the router keeps only plain spacing against special nets, so the router's checker
# runs on the merged database (eco/eco_check.tcl), with every net regular. Each of its markers at a
# routed net becomes a routing obstruction, and eco/eco_repair.tcl routes the routed nets that the
# markers name again, alone (eco/eco_markers.py). A round is kept only if it leaves fewer markers at
# routed nets than the database before it. A round can leave a short that a later round clears, so
# the stage ends on the last database whose markers hold no short, since a short fails LVS where a
# spacing marker fails only its rule. The markers left then stay for sign-off to judge. Arguments:
# the build folder and the thread count.
set -u
build=$1
threads=$2
pins=$build/5_eco_pins.txt
more=$build/5_eco_more_nets.txt
report=$build/reports/5_eco_drc.rpt
check=$build/reports/5_eco_check.rpt
blocks=$build/5_eco_blocks.txt
: > "$pins"
: > "$more"
: > "$blocks"
attempt=1
attempts=${ECO_ROUTE_ATTEMPTS:-2}
rounds=${ECO_REPAIR_ROUNDS:-6}

run() {
  # a session of OpenROAD on the build folder, its log named by the first argument
  name=$1
  script=$2
  FLOW_BUILD=$build FLOW_THREADS=$threads openroad -no_init -no_splash -exit -threads "$threads" \
    -log "$build/logs/$name.log" "$script" > /dev/null
}

merge_and_check() {
  # the merged database and the checker's report on it; prints the markers at routed nets
  run "5_eco_merge_$1" eco/eco_merge.tcl || return 1
  rm -f "$check"
  run "5_eco_check_$1" eco/eco_check.tcl || return 1
  if [ ! -f "$check" ]; then
    echo "eco route: the check $1 wrote no report" >&2
    return 1
  fi
  python3 eco/eco_markers.py "$check" "$build/5_eco_routed_nets.txt" "$build/5_eco_repair_nets.txt" \
    "$build/5_eco_blocks_next.txt" > "$build/reports/5_eco_markers_$1.sum" 2> "$build/reports/5_eco_markers_$1.txt" || return 1
  sed -n 's/^eco markers: \([0-9][0-9]*\) markers at routed nets.*/\1/p' "$build/reports/5_eco_markers_$1.sum"
}

routed=0
while [ $attempt -le $attempts ]; do
  log=$build/logs/5_eco_route_$attempt.log
  rm -f "$report"
  if ECO_PINS_FILE=$pins ECO_NETS_FILE=$more FLOW_BUILD=$build FLOW_THREADS=$threads openroad -no_init -no_splash -exit \
      -threads "$threads" eco/eco_route.tcl > "$log" 2>&1; then
    cat "$log"
    if [ ! -f "$report" ]; then
      echo "eco route: attempt $attempt wrote no violation report" >&2
      exit 1
    fi
    count=$(grep -c '^violation type' "$report")
    if [ "$count" -eq 0 ]; then
      python3 eco/eco_splice.py "$build/5_eco_edit.def" "$build/5_eco_route.def" "$build/5_eco_routed_nets.txt" \
        "$build/5_eco.def" || exit 1
      routed=1
      break
    fi
    # the held nets among the violations' sources
    added=0
    for net in $(sed -n 's/^[[:space:]]*srcs:\(.*\)$/\1/p' "$report" | tr ' ' '\n' | sed -n 's/^net://p' | sort -u); do
      case $net in VDD|VSS) continue ;; esac
      if grep -Fxq "$net" "$build/5_eco_routed_nets.txt"; then continue; fi
      printf '%s\n' "$net" >> "$more"
      added=$((added + 1))
    done
    echo "eco route: attempt $attempt ended with $count violations, $added held nets among them routed next"
    if [ $added -eq 0 ]; then
      echo "eco route: the violations are between routed nets alone" >&2
      exit 1
    fi
  else
    cat "$log"
    pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
      echo "eco route: attempt $attempt failed without DRT-1231" >&2
      exit 1
    fi
    if grep -Fxq "$pin" "$pins"; then
      echo "eco route: pin $pin again without access point" >&2
      exit 1
    fi
    printf '%s\n' "$pin" >> "$pins"
    echo "eco route: attempt $attempt stopped on DRT-1231 at $pin"
  fi
  attempt=$((attempt + 1))
done
if [ $routed -eq 0 ]; then
  echo "eco route: no clean routing after $attempts attempts" >&2
  rm -f "$build/5_eco.odb"
  exit 1
fi

: > "$build/5_eco_blocks_next.txt"
markers=$(merge_and_check 0) || exit 1
[ -n "$markers" ] || { echo "eco route: the markers of check 0 were not counted" >&2; exit 1; }
echo "eco route: the checker finds $markers markers at routed nets after attempt $attempt"

# the last database without a short at a routed net
count_shorts() {
  list=$build/reports/5_eco_markers_$1.txt
  if [ ! -f "$list" ]; then
    echo "eco route: check $1 wrote no marker list" >&2
    exit 1
  fi
  shorts=$(grep -c '^eco markers: Short ' "$list")
}
keep_clean() {
  cp "$build/5_eco.def" "$build/5_eco_clean.def"
  cp "$check" "$build/reports/5_eco_check_clean.rpt"
  clean=$1
  clean_markers=$markers
}
clean=
count_shorts 0
[ "$shorts" -gt 0 ] || keep_clean 0

round=1
while [ "$markers" -gt 0 ] && [ $round -le $rounds ]; do
  cat "$build/5_eco_blocks_next.txt" >> "$blocks"
  cp "$build/5_eco.def" "$build/5_eco_kept.def"
  cp "$check" "$build/reports/5_eco_check_kept.rpt"
  cp "$build/5_eco_repair_nets.txt" "$build/5_eco_repair_nets_$round.txt"
  echo "eco route: repair round $round routes $(grep -c . "$build/5_eco_repair_nets_$round.txt") nets with $(grep -c . "$blocks") obstructions"
  rm -f "$build/reports/5_eco_repair_drc.rpt"
  export ECO_REPAIR_NETS="$build/5_eco_repair_nets_$round.txt" ECO_BLOCKS_FILE="$blocks"
  if ! run "5_eco_repair_$round" eco/eco_repair.tcl; then
    echo "eco route: repair round $round stopped (logs/5_eco_repair_$round.log); the database before it is kept" >&2
    cp "$build/5_eco_kept.def" "$build/5_eco.def"
    cp "$build/reports/5_eco_check_kept.rpt" "$check"
    run "5_eco_merge_kept" eco/eco_merge.tcl || exit 1
    break
  fi
  left=$(grep -c '^violation type' "$build/reports/5_eco_repair_drc.rpt")
  echo "eco route: repair round $round ended with $left router violations"
  python3 eco/eco_splice.py "$build/5_eco_kept.def" "$build/5_eco_repair.def" "$build/5_eco_repair_nets_$round.txt" \
    "$build/5_eco.def" || exit 1
  : > "$build/5_eco_blocks_next.txt"
  after=$(merge_and_check "$round") || exit 1
  [ -n "$after" ] || { echo "eco route: the markers of check $round were not counted" >&2; exit 1; }
  echo "eco route: the checker finds $after markers at routed nets after repair round $round"
  if [ "$after" -ge "$markers" ]; then
    echo "eco route: repair round $round did not lower the markers ($markers to $after); the database before it is kept"
    cp "$build/5_eco_kept.def" "$build/5_eco.def"
    cp "$build/reports/5_eco_check_kept.rpt" "$check"
    run "5_eco_merge_kept" eco/eco_merge.tcl || exit 1
    break
  fi
  markers=$after
  count_shorts "$round"
  [ "$shorts" -gt 0 ] || keep_clean "$round"
  round=$((round + 1))
done
if [ "$shorts" -gt 0 ] && [ -n "$clean" ]; then
  echo "eco route: $shorts of the $markers markers at routed nets are shorts; the database after round $clean is kept ($clean_markers markers, no short)"
  cp "$build/5_eco_clean.def" "$build/5_eco.def"
  cp "$build/reports/5_eco_check_clean.rpt" "$check"
  run "5_eco_merge_clean" eco/eco_merge.tcl || exit 1
  markers=$clean_markers
fi
if [ "$markers" -gt 0 ]; then
  echo "eco route: $markers markers at routed nets remain ($check); sign-off judges them" >&2
fi
exit 0
