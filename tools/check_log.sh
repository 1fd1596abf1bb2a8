#!/bin/bash
set -u
log=$1
# Constraints that name nothing, exceptions left empty, failed SDC commands
# in synthesis, untimed registers and ports, and errors
pattern='^\[WARNING STA-[0-9]+\] .*not found|does nothing: one of its lists is empty|\[SDC-00[236]\]|^\[ERROR'
if grep -E "$pattern" "$log"; then
    echo "$log: constraints that match nothing or commands that failed (lines above)" >&2
    exit 1
fi
