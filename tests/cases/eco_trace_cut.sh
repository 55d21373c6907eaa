#!/bin/bash
# copies of the logs of scripts/eco_trace_compare.sh with one transfer changed by hand, each of which the comparison must refuse
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${ECO_TRACE_BUILD:-build/eco_trace}
limit=${ECO_TRACE_LIMIT:-255}
cut=$work/cut
base=$work/base.log
reset_run=$work/eco_limit_0.log
limit_run=$work/eco_limit_$limit.log

for log in "$base" "$reset_run" "$limit_run"; do
    if [[ ! -s $log ]]; then
        echo "eco_trace_cut: FAIL, no log at $log (run scripts/eco_trace_compare.sh first)"
        exit 1
    fi
done
mkdir -p "$cut"

compare() {
    python3 scripts/eco_trace_compare.py --reference tests/cases/workload_trace.txt --base "$1" \
        --run "0=$2" --run "$limit=$3" --report "$cut/report.txt"
}

# the logs as they are must pass
if ! compare "$base" "$reset_run" "$limit_run" >"$cut/clean.txt"; then
    echo "eco_trace_cut: FAIL, the comparison fails on the logs as they are"
    cat "$cut/clean.txt"
    exit 1
fi

# one hit's data changed, in a set that no tie admission touched, after the first difference from the base run
python3 - "$limit_run" "$cut/changed_hit.log" "$base" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
base = [l for l in open(sys.argv[3]).read().split("\n") if l.startswith("TRACE")]
eco = [l for l in lines if l.startswith("TRACE") and "addr=014" not in l]
first_difference = next(int(e.split()[1]) for b, e in zip(base, eco) if b != e)
tie_sets = {l.split()[4] for l in lines if l.startswith("DECISION") and "rule=tie " in l}
keys = {}
for i, line in enumerate(lines):
    words = line.split()
    if line.startswith("TRACE") and words[2] == "lkp":
        keys[words[4]] = words[3][4:]
    if line.startswith("TRACE") and words[2] == "resp" and words[4] == "hit=1" and int(words[1]) > first_difference:
        key = int(keys[words[3]], 16)
        tie_set = "set=%02x" % ((key >> 24) ^ ((key >> 16) & 255) ^ ((key >> 8) & 255) ^ (key & 255)) in tie_sets
        if not tie_set:
            lines[i] = line[:-1] + ("0" if line[-1] != "0" else "1")
            print("eco_trace_cut: changed %s" % line)
            break
open(sys.argv[2], "w").write("\n".join(lines))
EOF

# one response's data changed in the run at the reset limit, which has no tie admission
awk '/^TRACE .* resp / && ++n == 100 { sub(/.$/, $0 ~ /0$/ ? "1" : "0") } { print }' "$reset_run" >"$cut/changed_reset.log"

# one lookup key changed in the base run
awk '/^TRACE .* lkp / && ++n == 50 { sub(/key=./, "key=f") } { print }' "$base" >"$cut/changed_base.log"

failures=0
check() {
    local name=$1 expected=$2
    shift 2
    local output status
    output=$(compare "$@" 2>&1)
    status=$?
    if ((status != 0)) && grep -q "$expected" <<<"$output"; then
        echo "eco_trace_cut: $name refused: $(grep -m1 'ECO TRACE FAIL' <<<"$output")"
    else
        echo "eco_trace_cut: $name NOT refused (status $status)"
        echo "$output"
        failures=$((failures + 1))
    fi
}

check "changed hit" "not attributed to a tie admission" "$base" "$reset_run" "$cut/changed_hit.log"
check "changed response at the reset limit" "traces differ with no tie admission" "$base" "$cut/changed_reset.log" "$limit_run"
check "changed base lookup" "differs from tests/cases/workload_trace.txt" "$cut/changed_base.log" "$reset_run" "$limit_run"

if ((failures)); then
    echo "eco_trace_cut: FAIL, $failures changed inputs passed"
    exit 1
fi
echo "eco_trace_cut: PASS, the comparison refused all 3 changed inputs"
