#!/bin/bash
# the project's own checks on the final layout, beside the sign-off command
set -uo pipefail

build=${FLOW_BUILD:-build/erc_slice}
final=$build/6_final.odb
bench_log=${BENCH_LOG:-build/signoff/erc_slice/bench/run.test=workload.log}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

odb_script() {
    ODB=$1 openroad -no_init -no_splash -exit -threads 4 "$2"
}

# scan chains, and the check's own fault
step scan_shift scripts/scan_shift "$final"
step scan_shift_cut tests/cases/scan_shift_cut.py "$final"

# no control output unknown after reset
step xcheck_rtl scripts/xcheck rtl
step xcheck_synth scripts/xcheck "$build/1_synth.v"
step xcheck_reset_cut tests/cases/xcheck_reset_cut.sh "$build/1_synth.v"

# floorplan and scan targets, SLVT share and utilization, on the final layout
step floorplan odb_script "$final" scripts/check_floorplan.tcl
step vt_share odb_script "$final" scripts/vt_share.tcl

# the workload's port trace
step trace bash scripts/trace_compare.sh "$bench_log"

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "own checks: $passed passed, $failed failed"
((failed == 0))
