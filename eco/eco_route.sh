#!/bin/sh
# Routing of the ECO stage's changed nets: eco/eco_route.tcl, run again while the router stops with
# DRT-1231 (a pin without access point) on a pin that no earlier attempt named, ends with violations
# against held nets, or (with ECO_CHECK_RETRIES above 0) leaves markers that the router's checker
# finds on the merged database beside held nets (eco/eco_check.tcl), since the router reads held
# nets as special nets and keeps only their plain spacing. The pins go to the build folder's 5_eco_pins.txt and the held nets to
# 5_eco_more_nets.txt, and both are routed with the changed nets in the next attempt. The routed
# nets are spliced into the edited design's DEF, which becomes the stage's database. Arguments:
# the build folder and the thread count.
set -u
build=$1
threads=$2
pins=$build/5_eco_pins.txt
more=$build/5_eco_more_nets.txt
report=$build/reports/5_eco_drc.rpt
check=$build/reports/5_eco_check.rpt
: > "$pins"
: > "$more"
attempt=1
attempts=${ECO_ROUTE_ATTEMPTS:-2}
# Routing again for the checker's markers (the held nets beside them routed too) is off by default:
# on the current tree's final database it took the markers at routed nets from 63 to 83, and on its
# routing stage's database from 57 to 47, about half an hour an attempt, so neither cleared them.
check_retries=${ECO_CHECK_RETRIES:-0}
retries=0
checked=0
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
      FLOW_BUILD=$build FLOW_THREADS=$threads openroad -no_init -no_splash -exit -threads "$threads" \
        -log "$build/logs/5_eco_merge.log" eco/eco_merge.tcl || exit 1
      # the checker's markers between a routed net and a held one
      rm -f "$check"
      FLOW_BUILD=$build FLOW_THREADS=$threads openroad -no_init -no_splash -exit -threads "$threads" \
        -log "$build/logs/5_eco_check_$attempt.log" eco/eco_check.tcl || exit 1
      if [ ! -f "$check" ]; then
        echo "eco route: the check of attempt $attempt wrote no report" >&2
        exit 1
      fi
      python3 eco/eco_markers.py "$check" "$build/5_eco_routed_nets.txt" > "$build/5_eco_check_nets.txt" || exit 1
      added=0
      for net in $(cat "$build/5_eco_check_nets.txt"); do
        printf '%s\n' "$net" >> "$more"
        added=$((added + 1))
      done
      echo "eco route: attempt $attempt routed without violations; the check found $added held nets beside routed ones"
      if [ $added -eq 0 ]; then
        exit 0
      fi
      checked=$attempt
      if [ $retries -ge $check_retries ]; then
        markers=$(grep -c '^violation type' "$check")
        echo "eco route: the checker's $markers markers of attempt $attempt remain ($check)" >&2
        exit 0
      fi
      retries=$((retries + 1))
      attempt=$((attempt + 1))
      continue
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
# Markers that the checker still finds after the last attempt stay in the database, which the
# sign-off's routing and DRC checks then judge; a last attempt that the router itself left with
# violations, or that stopped, gives no database.
if [ $checked -eq $attempts ]; then
  markers=$(grep -c '^violation type' "$check")
  echo "eco route: the checker's $markers markers of attempt $attempts remain ($check)" >&2
  exit 0
fi
echo "eco route: no clean routing after $attempts attempts" >&2
rm -f "$build/5_eco.odb"
exit 1
