#!/bin/bash
# the checks of every change: sign-off's function group, the trace, the flow to global placement,
# the floorplan targets and the early sign-off of the placed database
set -uo pipefail

config=signoff/erc_slice.toml

# The stamps of a build folder hold the flow's settings, so every make call on it takes the same
# ones. A call with other settings synthesizes and places it again.
flow=(FLOW_BUILD=build/ci/erc_slice FLOW_QUICK=1)

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

verdict() {
    local report=$1
    tail -1 "$report"
    ! grep -q '^SIGNOFF FAIL\|^SIGNOFF ERROR' "$report"
}

signoff_run() {
    local out=$1
    shift
    signoff run "$config" "$@" --out "$out" 2>&1 | tee "$out.log"
    verdict "$out.log"
}

eco_signoff_run() {
    local out=$1
    shift
    signoff run signoff/erc_slice_eco.toml "$@" --out "$out" 2>&1 | tee "$out.log"
    verdict "$out.log"
}

mkdir -p build/ci

step lock signoff lock
step function signoff_run build/ci/function --only lock,design,bench,coverage,mutants
step trace bash scripts/trace_compare.sh build/ci/function/bench/run.test=workload.log
step flow make -s place "${flow[@]}"
step flow-faults make -s flow-faults "${flow[@]}"
step floorplan make -s check-floorplan check-floorplan-faults "${flow[@]}"
step early signoff_run build/ci/early --early build/ci/erc_slice/3_place.odb
# the ECO revision's patches still apply, and its bench passes on the patched RTL
step eco-source make -s eco-source
step eco-function eco_signoff_run build/ci/eco_function --only lock,design,bench

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
