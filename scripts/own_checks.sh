#!/bin/bash
# the project's own checks on the final layout, beside the sign-off command
set -uo pipefail

# ECO=1 checks the ECO revision, built in build/erc_slice_eco on the base's final database
eco=${ECO:-0}
if ((eco)); then
    build=${FLOW_BUILD:-build/erc_slice_eco}
    base_final=${BASE_ODB:-build/erc_slice/6_final.odb}
else
    build=${FLOW_BUILD:-build/erc_slice}
fi
final=${FINAL_ODB:-$build/6_final.odb}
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

eco_script() {
    BASE_ODB=$base_final ECO_ODB=$final openroad -no_init -no_splash -exit -threads 4 "$1"
}

# scan chains, and the check's own fault
if ((eco)); then
    step scan_shift scripts/scan_shift "$final" --work "$build/scan_shift"
else
    step scan_shift scripts/scan_shift "$final"
fi
step scan_shift_cut tests/cases/scan_shift_cut.py "$final"

# no control output unknown after reset
if ((eco)); then
    step xcheck_rtl scripts/xcheck rtl --design-json "$build/src/design.json" --slice-id 45524302 \
        --work "$build/xcheck/rtl"
    step xcheck_synth scripts/xcheck "$build/1_synth.v" --slice-id 45524302 --work "$build/xcheck/synth"
else
    step xcheck_rtl scripts/xcheck rtl
    step xcheck_synth scripts/xcheck "$build/1_synth.v"
fi
step xcheck_reset_cut tests/cases/xcheck_reset_cut.sh "$build/1_synth.v"

# floorplan and scan targets, SLVT share and utilization, on the final layout
step floorplan odb_script "$final" scripts/check_floorplan.tcl
step vt_share odb_script "$final" scripts/vt_share.tcl

# supply wiring, macros, clock leaves and scan links of the ECO against its start, and the faults
# that these checks must find
if ((eco)); then
    step eco_checks eco_script scripts/eco_checks.tcl
    step eco_check_faults eco_script tests/cases/eco_check_faults.tcl
fi

# the hand-off views read back against the final database, and the faults that the check must find
step views env VIEWS_BUILD="$build" openroad -no_init -no_splash -exit -threads 4 scripts/check_views.tcl
step views_fault env VIEWS_BUILD="$build" sh tests/cases/check_views_fault.sh

# the workload's port trace
if ((eco)); then
    step eco_trace bash scripts/eco_trace_compare.sh
    step eco_trace_cut bash tests/cases/eco_trace_cut.sh
else
    step trace bash scripts/trace_compare.sh "$bench_log"
fi

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "own checks: $passed passed, $failed failed"
((failed == 0))
