#!/bin/bash
# Fails on a log line that shows a constraint naming nothing or a command
# that the timer dropped.
set -u
log=$1
pattern='^\[WARNING STA-[0-9]+\] .*not found|does nothing: one of its lists is empty|\[SDC-00[236]\]|^\[ERROR'
if grep -E "$pattern" "$log"; then
    echo "$log: constraints that match nothing or commands that failed (lines above)" >&2
    exit 1
fi
