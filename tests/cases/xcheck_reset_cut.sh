#!/bin/bash
# a copy of the synthesized netlist whose core reset no longer reaches its synchronizer
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/erc_slice/1_synth.v}
work=$root/build/xcheck/reset_cut
mkdir -p "$work"

sed "s/\.RESETN(rst_n)/.RESETN(1'b1)/" "$netlist" > "$work/reset_cut.v"
cuts=$(grep -c "\.RESETN(1'b1)" "$work/reset_cut.v")
echo "xcheck_reset_cut: rst_n removed from $cuts synchronizer flops"
if [ "$cuts" -eq 0 ]; then
  echo "xcheck_reset_cut: FAIL, no rst_n connection found in $netlist"
  exit 1
fi

output=$("$root/scripts/xcheck" "$work/reset_cut.v" --work "$work/run" 2>&1)
status=$?
echo "$output" | grep -v '^+ '
if [ $status -ne 0 ] && echo "$output" | grep -q "unknown control outputs"; then
  echo "xcheck_reset_cut: PASS, xcheck failed on unknown outputs"
  exit 0
fi
echo "xcheck_reset_cut: FAIL, xcheck exit status $status"
exit 1
