#!/bin/sh
# Stage launcher
# Usage: run_stage.sh LEVEL STAGE COMMAND...
# The log goes to build/LEVEL/logs/STAGE.log, and the stage fails on a non-zero exit or a tool error.
set -u
level=$1
stage=$2
shift 2
log=build/$level/logs/$stage.log
mkdir -p build/$level/logs
echo "flow: $level $stage started $(date '+%H:%M:%S'), log $log"
start=$(date +%s)
( "$@" ) >"$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q '^\[ERROR' "$log"; then
  status=1
fi
echo "flow: $level $stage took ${elapsed} s, exit $status" | tee -a "$log"
if [ $status -ne 0 ]; then
  tail -n 20 "$log"
  exit $status
fi
