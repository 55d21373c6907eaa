#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out"
failed=0

# run one model; fault 0 must pass, any other fault must stop on its message
run() {
  local model=$1 fault=$2 expect=$3
  local name=$model
  [ "$fault" -ne 0 ] && name=$model.fault$fault
  local log=$out/$name.log

  if ! grep -q '^  FAULT: 0;$' "$root/model/$model.m"; then
    echo "FAIL $name: no FAULT constant in model/$model.m"
    failed=1
    return
  fi
  sed "s/^  FAULT: 0;$/  FAULT: $fault;/" "$root/model/$model.m" > "$out/$name.m"

  if ! rumur --threads "$threads" --deadlock-detection stuck \
      --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $out/$name.rumur.log)"
    failed=1
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $out/$name.cc.log)"
    failed=1
    return
  fi

  local start end rc
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  end=$(date +%s)
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: ran past $limit s"
    failed=1
  elif [ "$fault" -eq 0 ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log" && ! grep -q 'not hit' "$log"; then
      echo "PASS $name: $states in $((end - start)) s"
    else
      echo "FAIL $name: $(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')$(grep 'not hit' "$log" | sed 's/^[[:space:]]*/ /')"
      failed=1
    fi
  else
    if [ "$rc" -eq 1 ] && grep -A2 'error trace for the error' "$log" | grep -qF "$expect"; then
      echo "PASS $name: stops on \"$expect\" after $states"
    else
      echo "FAIL $name: expected \"$expect\" (see $log)"
      failed=1
    fi
  fi
}

run protocol 0 ""
run protocol 1 "every outstanding lookup is held exactly once"
run protocol 2 "outstanding miss IDs belong to issued entries of the same key"
run protocol 3 "a pending line's owner exists and matches"
run protocol 4 "response queue overflow"
run protocol 5 "a valid line holds its own key's row"

run pipeline 0 ""
run pipeline 1 "victim counter differs from the reference"
run pipeline 2 "victim counters were never read"
run pipeline 3 "replay count misses a merged lookup"
run pipeline 4 "candidate counter differs from the reference"
run pipeline 5 "victim counter differs from the reference"
run pipeline 6 "victim counters were never read"
run pipeline 7 "victim counters were never read"
run pipeline 8 "victim counters were never read"

exit $failed
