#!/bin/sh
# Routing of the ECO stage's changed nets: eco/eco_route.tcl, run again while the router stops with
# DRT-1231 (a pin without access point) on a pin that no earlier attempt named, at most five
# attempts. The pins go to the build folder's 5_eco_pins.txt, whose nets are routed too in the next
# attempt. The routed nets are then spliced into the edited design's DEF, which becomes the stage's
# database. Arguments: the build folder and the thread count.
set -u
build=$1
threads=$2
pins=$build/5_eco_pins.txt
: > "$pins"
attempt=1
while [ $attempt -le 5 ]; do
  log=$build/logs/5_eco_route_$attempt.log
  if ECO_PINS_FILE=$pins FLOW_BUILD=$build FLOW_THREADS=$threads openroad -no_init -no_splash -exit \
      -threads "$threads" eco/eco_route.tcl > "$log" 2>&1; then
    cat "$log"
    python3 eco/eco_splice.py "$build/5_eco_edit.def" "$build/5_eco_route.def" "$build/5_eco_routed_nets.txt" \
      "$build/5_eco.def" || exit 1
    FLOW_BUILD=$build FLOW_THREADS=$threads openroad -no_init -no_splash -exit -threads "$threads" \
      -log "$build/logs/5_eco_merge.log" eco/eco_merge.tcl
    exit $?
  fi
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
  attempt=$((attempt + 1))
done
echo "eco route: no routed database after five attempts" >&2
exit 1
