#!/bin/sh
# Detailed routing of the post-route repair stage: flow/repair_route.tcl, run again while the router stops with
# DRT-1231 on a pin that no earlier attempt named (at most five attempts). Arguments: the build
# folder and the thread count.
set -u
build=$1
threads=$2
pins=$build/5_4_repair_pins.txt
: > "$pins"
attempt=1
while [ $attempt -le 5 ]; do
  log=$build/logs/5_4_repair_route_$attempt.log
  if REPAIR_PINS_FILE=$pins FLOW_THREADS=$threads openroad -no_init -no_splash -exit -threads "$threads" \
      flow/repair_route.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  cat "$log"
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "repair route: attempt $attempt failed without DRT-1231" >&2
    exit 1
  fi
  if grep -Fxq "$pin" "$pins"; then
    echo "repair route: pin $pin again without access point" >&2
    exit 1
  fi
  printf '%s\n' "$pin" >> "$pins"
  echo "repair route: attempt $attempt stopped on DRT-1231 at $pin"
  attempt=$((attempt + 1))
done
echo "repair route: no routed database after five attempts" >&2
exit 1
