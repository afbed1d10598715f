#!/bin/sh
# ============================================================================
# check_log.sh : layout log lines that stop the flow
# ============================================================================
# check_log.sh LOG: fails on an error, and on a constraint that names nothing
# or does nothing.
log=$1
status=0
if grep -E '^\[ERROR ' "$log"; then
    status=1
fi
if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
    echo "check_log: a constraint names an object that the design lacks" >&2
    status=1
fi
exit $status
