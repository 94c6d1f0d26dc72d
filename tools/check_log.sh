#!/bin/sh
# -----------------------------------------------------------------------------
# check_log.sh : fail a layout stage on constraints that match nothing
# -----------------------------------------------------------------------------
# check_log.sh LOG
# laypnr only warns where an SDC object query finds nothing (STA-0363 to
# STA-0368 and the like); the flow treats that as an error.

set -e
log=$1
if [ ! -s "$log" ]; then
    echo "check_log.sh: no log $log" >&2
    exit 1
fi
if grep -E '\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|matches nothing)' "$log"; then
    echo "check_log.sh: a constraint in $log matches nothing" >&2
    exit 1
fi
