#!/bin/bash
# workload port traces of the base and ECO revisions, at the reset TIE_LIMIT and at a programmed one
#   scripts/eco_trace_compare.sh          build both benches, run, compare
#   ECO_TRACE_BUILD=DIR ECO_TRACE_LIMIT=N set the work folder (default build/eco_trace) and the programmed limit (default 255)
set -euo pipefail
cd "$(dirname "$0")/.."

work=${ECO_TRACE_BUILD:-build/eco_trace}
limit=${ECO_TRACE_LIMIT:-255}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

if [[ ! $limit =~ ^[0-9]+$ ]] || ((limit == 0 || limit > 255)); then
    echo "ECO TRACE FAIL: ECO_TRACE_LIMIT=$limit is not a table ID from 1 to 255" >&2
    exit 1
fi
if [[ ! -f $kit_cells ]]; then
    echo "ECO TRACE FAIL: no cell models at $kit_cells" >&2
    exit 1
fi

# patched copy, as make eco-source applies the patches
rm -rf "$work"
mkdir -p "$work/eco_src"
cp -R rtl tb models "$work/eco_src/"
for patch in eco/rtl.patch eco/bench.patch; do
    patch -p1 -d "$work/eco_src" -i "$PWD/$patch" --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- >"$work/patch.log" ||
        { echo "ECO TRACE FAIL: $patch does not apply (see $work/patch.log)" >&2; exit 1; }
done

# the clock gate instantiates the kit's cell, whose Verilog model is read as a library
build_bench() {
    local root=$1 object=$2
    (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 --build-jobs 2 --Mdir "$object" --top-module erc_slice_tb -o bench \
        -Itb -Irtl -v "$kit_cells" models/*.sv $sources) >"$object.log" 2>&1 ||
        { echo "ECO TRACE FAIL: the bench in $root does not build (see $object.log)" >&2; exit 1; }
}

echo "building the base and ECO benches"
build_bench . "$PWD/$work/base_obj"
build_bench "$work/eco_src" "$PWD/$work/eco_obj"

# two runs at a time
run_bench() {
    local object=$1 log=$2
    shift 2
    timeout 120 "$object/bench" +verilator+seed+1 +test=workload "$@" +period_ns="$period" >"$log" 2>&1 || true
}

echo "running the workload: base, ECO at TIE_LIMIT 0 and at $limit"
run_bench "$work/base_obj" "$work/base.log" &
run_bench "$work/eco_obj" "$work/eco_limit_0.log" &
wait
run_bench "$work/eco_obj" "$work/eco_limit_$limit.log" +tie_limit="$limit"

python3 scripts/eco_trace_compare.py --reference tests/cases/workload_trace.txt --base "$work/base.log" \
    --run "0=$work/eco_limit_0.log" --run "$limit=$work/eco_limit_$limit.log" --report "$work/report.txt"
