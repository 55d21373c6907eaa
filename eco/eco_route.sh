#!/bin/sh
# Routing of the ECO stage's changed nets: eco/eco_route.tcl, run again at most five times while
# the router stops with DRT-1231 (a pin without access point) on a pin that no earlier attempt
# named, or ends with violations against held nets. The pins go to the build folder's
# 5_eco_pins.txt and the held nets of the violations to 5_eco_more_nets.txt, and both are routed
# with the changed nets in the next attempt. The routed nets are then spliced into the edited
# design's DEF, which becomes the stage's database. Arguments: the build folder and the thread count.
set -u
build=$1
threads=$2
pins=$build/5_eco_pins.txt
more=$build/5_eco_more_nets.txt
report=$build/reports/5_eco_drc.rpt
: > "$pins"
: > "$more"
attempt=1
while [ $attempt -le 5 ]; do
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
      FLOW_BUILD=$build FLOW_THREADS=$threads openroad -no_init -no_splash -exit -threads "$threads" \
        -log "$build/logs/5_eco_merge.log" eco/eco_merge.tcl
      exit $?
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
echo "eco route: no routed database after five attempts" >&2
exit 1
