#!/bin/bash
# Propagated clocks on a database without a tree: the clock gates alone spread the arrivals far
# past the bound, so port_skew must fail on its verdict lines.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/erc_slice/3_place.odb}
cd "$root"

output=$(CLOCKS=propagated ODB=$database openroad -no_init -no_splash -exit scripts/port_skew.tcl 2>&1)
status=$?
echo "$output" | grep -E '^(port_skew|clock |FAIL)'
if [ $status -ne 0 ] && echo "$output" | grep -q '^clock clk .* FAIL$'; then
  echo "port_skew_untreed: PASS, port_skew failed on the spread"
  exit 0
fi
echo "port_skew_untreed: FAIL, port_skew exit status $status"
exit 1
