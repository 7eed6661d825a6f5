#!/bin/bash
# Runs one layout step of the ECO, and runs it once more when OpenROAD stopped on a signal.
# usage: scripts/eco_crash_retry.sh LOG COMMAND...
# LOG is the step's OpenROAD log. The timer's threaded search stopped twice with ORD-2018 and
# signal 6 on repair rounds whose input had passed the same step before (runs/eco12-01.rst,
# runs/release-1.2.rst), so a step that ends on a signal is run again on the same input, and its
# first log is kept beside it as NAME.crash.log. Any other failure, and a second stop, end the step
# with its status.
log=$1
shift
"$@"
status=$?
if [ $status -eq 0 ]; then
    exit 0
fi
if [ -f "$log" ] && grep -q '^Signal [0-9]* received' "$log"; then
    cp "$log" "${log%.log}.crash.log"
    echo "eco_crash_retry: OpenROAD stopped on a signal (log kept as ${log%.log}.crash.log); the step runs once more"
    "$@"
    exit $?
fi
exit $status
