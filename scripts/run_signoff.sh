#!/usr/bin/env bash
# Sign-off of every level on the final layouts, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-6}
# SIGNOFF_RECORD=1 writes the levels' figures to runs/signoff.csv, after a
# change that moves them; commit the file with the change.
record=()
if [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then
    record=(--record)
fi

source scripts/steps.sh
step_banner() {
    echo "SIGNOFF STEP: $1"
}

# LEVELS
# The slice first, since the top's levels check reads its verdict.
step "slice, functional power" signoff run signoff/lltlb_slice.toml -j "$jobs" "${record[@]}"
# The shift-power run is whole as well: the top counts each slice with the
# power of the slice's own run of the same variant only if that run passed.
step "slice, shift power" signoff run signoff/lltlb_slice.toml -j "$jobs" -D power_variant=-shift "${record[@]}"
step "top, functional power" signoff run signoff/lltlb_top.toml -j "$jobs" "${record[@]}"
step "top, shift power" signoff run signoff/lltlb_top.toml -j "$jobs" -D power_variant=-shift -D slice_variant=-shift \
    --only power,ir

# OWN CHECKS
step "own checks" make check-own

steps_verdict "SIGNOFF STEPS FAILED" "SIGNOFF STEPS PASSED"
