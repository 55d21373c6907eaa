#!/bin/bash
# Shell for make (make SHELL=scripts/timed_shell.sh) that logs each recipe line's wall time and
# peak resident memory, for the stage table of a run record. The log is $TIMED_SHELL_LOG
# (default build/stage_times.log): one line a recipe line, seconds, peak MiB, exit code and the
# line's first 200 characters.
log=${TIMED_SHELL_LOG:-build/stage_times.log}
[ "$1" = "-c" ] && shift
mkdir -p "$(dirname "$log")"
tmp=$(mktemp)
/usr/bin/time -o "$tmp" -f '%e %M' /bin/bash -c "$1"
status=$?
read -r seconds kib < <(tail -n 1 "$tmp")
rm -f "$tmp"
printf '%s\t%s s\t%d MiB\texit %d\t%s\n' "$(date -u +%FT%TZ)" "$seconds" $((kib / 1024)) "$status" \
  "$(echo "$1" | tr '\n' ' ' | cut -c1-200)" >> "$log"
exit $status
