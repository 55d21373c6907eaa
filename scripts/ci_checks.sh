#!/bin/bash
set -uo pipefail

logs=build/ci/logs
steps=(lock function trace flow flow-faults floorplan early eco-source eco-function)

# Two lanes run side by side on three cores: the function groups of both revisions on two, and the
# flow with its checks on one. The early run follows the placement and takes the function lane's
# two cores, which are free by then.
function_jobs=2
flow_threads=1
early_jobs=2

# The stamps of a build folder hold the flow's settings, so every make call on it takes the same
# ones. A call with other settings synthesizes and places it again.
flow=(FLOW_BUILD=build/ci/erc_slice FLOW_QUICK=1 FLOW_THREADS=$flow_threads)

# step NAME COMMAND: the output goes to the step's own log, printed at the end in order
step() {
    local name=$1
    shift
    local start=$SECONDS
    local result=FAIL
    if "$@" >"$logs/$name.log" 2>&1; then
        result=pass
    fi
    echo "$result $((SECONDS - start))" >"$logs/$name.result"
    echo "--- $name: $result, $((SECONDS - start)) s"
}

passed() {
    [[ $(cut -d' ' -f1 "$logs/$1.result" 2>/dev/null) == pass ]]
}

# A run passes on signoff's exit status and its verdict line together, so that a killed run,
# which leaves no verdict, fails.
signoff_run() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    tail -1 "$out.log"
    ((status == 0)) &&
        tail -1 "$out.log" | grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' &&
        ! grep -q '^SIGNOFF FAIL\|^SIGNOFF ERROR' "$out.log"
}

rm -rf "$logs"
mkdir -p "$logs"

# lock, the function group and trace, then the ECO revision's patches and its bench
(
    step lock signoff lock
    step function signoff_run signoff/erc_slice.toml build/ci/function -j "$function_jobs" \
        --only lock,design,bench,coverage,mutants
    step trace bash scripts/trace_compare.sh build/ci/function/bench/run.test=workload.log
    step eco-source make -s eco-source
    step eco-function signoff_run signoff/erc_slice_eco.toml build/ci/eco_function -j "$function_jobs" \
        --only lock,design,bench
) &

# flow to global placement and its checks
(
    step flow make -s place "${flow[@]}"
    if passed flow; then
        # the early run only reads the placed database
        step early signoff_run signoff/erc_slice.toml build/ci/early -j "$early_jobs" \
            --early build/ci/erc_slice/3_place.odb &
        step flow-faults make -s flow-faults "${flow[@]}"
        step floorplan make -s check-floorplan check-floorplan-faults "${flow[@]}"
        wait
    else
        # each make call tries the placement again, so they take turns
        step flow-faults make -s flow-faults "${flow[@]}"
        step floorplan make -s check-floorplan check-floorplan-faults "${flow[@]}"
        step early signoff_run signoff/erc_slice.toml build/ci/early -j "$early_jobs" \
            --early build/ci/erc_slice/3_place.odb
    fi
) &

wait

count=0
failures=()
for name in "${steps[@]}"; do
    echo
    echo "=== $name"
    cat "$logs/$name.log" 2>/dev/null
    if passed "$name"; then
        count=$((count + 1))
        echo "=== $name: pass"
    else
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
done

echo
for name in "${steps[@]}"; do
    result="not run"
    seconds=0
    read -r result seconds 2>/dev/null <"$logs/$name.result"
    echo "--- $name: $result, $seconds s"
done
echo "--- all: $SECONDS s"

echo
if ((${#failures[@]})); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $count passed, ${#failures[@]} failed"
((${#failures[@]} == 0))
