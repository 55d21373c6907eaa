#!/bin/sh
# check_views must fail on a LEF one placement site too wide and on a Liberty without miss_valid
set -u
build=${VIEWS_BUILD:-build/erc_slice}
design=${DESIGN:-erc_slice}
good=$build/views
faulty=$build/views_fault
rm -rf "$faulty"
mkdir -p "$faulty"
for file in "$good"/*; do ln -s "$(realpath "$file")" "$faulty/"; done

# wider abstract
rm "$faulty/$design.lef"
awk '/^  SIZE / { $2 = $2 + 0.054; print "  " $0; next } { print }' "$good/$design.lef" > "$faulty/$design.lef"

# slow view without one output pin
rm "$faulty/${design}_SS.lib"
awk '/^    pin\("miss_valid"\)/ { skip = 1 } !skip { print } skip && /^    }$/ { skip = 0 }' "$good/${design}_SS.lib" > "$faulty/${design}_SS.lib"

log=$faulty/check.log
VIEWS_BUILD=$build VIEWS=$faulty VIEWS_CORNERS=SS openroad -no_init -no_splash -exit -threads 4 scripts/check_views.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|check_views)' "$log"
missed=0
if [ $status -eq 0 ]; then echo "fault test: the check passed"; missed=1; fi
if ! grep -q "^FAIL .*$design.lef is .* by .* um, the die" "$log"; then echo "fault test: the wrong size went unseen"; missed=1; fi
if ! grep -q "^FAIL .*${design}_SS.lib lacks the port miss_valid" "$log"; then echo "fault test: the missing pin went unseen"; missed=1; fi
if [ $missed -eq 0 ]; then echo "fault test: both faults seen"; fi
exit $missed
