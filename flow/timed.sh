#!/usr/bin/env bash
# Runs COMMAND and adds its name, start, end, wall seconds and status to TIMES_FILE
set -u
name=$1
shift
start=$(date +%s)
status=0
"$@" || status=$?
end=$(date +%s)
times=${TIMES_FILE:-build/times.txt}
mkdir -p "$(dirname "$times")"
printf '%s %s %s %d %d\n' "$name" "$(date -u -d "@$start" +%FT%TZ)" "$(date -u -d "@$end" +%FT%TZ)" \
  $((end - start)) $status >> "$times"
exit $status
