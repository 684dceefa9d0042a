#!/bin/bash
set -u
label=$1
log=$2
pattern=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E '^(CHECK|  (XPROP|SCAN|BIST|STUCK)|chain|scan)' "$log" | head -n 12

# A crash or a missing input must not pass for the planted fault, so the
# log has to show the fault's own message as well.
if [ $status -ne 0 ] && grep -Eq -- "$pattern" "$log"; then
    echo "SEEN TO FAIL: $label"
    exit 0
fi
echo "NOT SEEN TO FAIL: $label (exit $status, no line matching '$pattern')"
exit 1
