#!/usr/bin/env bash
# Sign-off of every level on the final layouts, then the project's own checks.
# Usage: run_signoff.sh [--clear | --verdict | STEP]
# With no argument every step runs in turn. make signoff runs each STEP as a
# target of its own, so that make -j runs them side by side, and then asks
# for the verdict of their records.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-6}
# SIGNOFF_RECORD writes the figures of each whole run of the levels that it
# names to runs/signoff.csv, after a change that moves them; commit the file
# with the change. SIGNOFF_RELEASE applies the release bars to each whole run
# of the levels that it names: every check runs, an item on the pending list
# fails, and the figures must agree with runs/signoff.csv. Each takes 1 (both
# levels), slice or top. A release run can't write the record, so one level
# can't take both in one invocation. The top's shift-power run judges power
# and IR alone, so it stays a partial run without either.
level_flags() {
    local level=$1 flags=()
    case ${SIGNOFF_RECORD:-0} in 1|"$level") flags+=(--record) ;; esac
    case ${SIGNOFF_RELEASE:-0} in 1|"$level") flags+=(--release) ;; esac
    if ((${#flags[@]} == 2)); then
        echo "run_signoff.sh: the $level runs can't both write the record and apply the release bars" >&2
        return 2
    fi
    if ((${#flags[@]})); then
        printf '%s\n' "${flags[@]}"
    fi
}
for level in slice top; do
    level_flags "$level" > /dev/null || exit 2
done
mapfile -t slice_flags < <(level_flags slice)
mapfile -t top_flags < <(level_flags top)

source scripts/steps.sh
steps_dir=build/signoff/steps
step_banner() {
    echo "SIGNOFF STEP: $1"
}

# STEPS
# The top's levels check reads the verdict of the slice's run of the same
# power variant, so each top run comes after that slice run. The shift-power
# slice run is whole as well: the top counts each slice with the power of
# the slice's own run only if that run passed. Flat timing peaks near 10 GB
# a session, as a top run does, so beside the sign-off runs it times one
# session at a time.
declare -A names=(
    [slice-func]="slice, functional power"
    [slice-shift]="slice, shift power"
    [top-func]="top, functional power"
    [top-shift]="top, shift power"
    [own-checks]="own checks"
    [ir-flat]="flat IR drop"
    [handoff]="hand-off"
)
order=(slice-func slice-shift top-func top-shift ir-flat own-checks)

run_step() {
    local name=${names[$1]}
    case $1 in
        slice-func)
            step "$name" signoff run signoff/lltlb_slice.toml -j "$jobs" "${slice_flags[@]}" ;;
        slice-shift)
            step "$name" signoff run signoff/lltlb_slice.toml -j "$jobs" -D power_variant=-shift "${slice_flags[@]}" ;;
        top-func)
            step "$name" signoff run signoff/lltlb_top.toml -j "$jobs" "${top_flags[@]}" ;;
        top-shift)
            step "$name" signoff run signoff/lltlb_top.toml -j "$jobs" -D power_variant=-shift \
                -D slice_variant=-shift --only power,ir ;;
        ir-flat)
            step "$name" make --no-print-directory check-ir-flat ;;
        own-checks)
            step "$name" make --no-print-directory check-own CHECK_FLAT_JOBS="${SIGNOFF_FLAT_JOBS:-1}" ;;
        handoff)
            step "$name" make --no-print-directory handoff ;;
    esac
}

verdict() {
    local key labels=()
    for key in "${order[@]}" handoff; do
        labels+=("${names[$key]}")
    done
    failed=()
    steps_verdict "SIGNOFF STEPS FAILED" "SIGNOFF STEPS PASSED" "${labels[@]}"
}

case ${1:-} in
    "")
        rm -rf "$steps_dir"
        slice_func=1
        slice_shift=1
        run_step slice-func && slice_func=0
        run_step slice-shift && slice_shift=0
        ((slice_func)) || run_step top-func
        ((slice_shift)) || run_step top-shift
        run_step ir-flat
        run_step own-checks
        run_step handoff
        verdict ;;
    --clear)
        rm -rf "$steps_dir" ;;
    --verdict)
        verdict ;;
    *)
        if [[ -z ${names[$1]:-} ]]; then
            echo "run_signoff.sh: no step $1 (${!names[*]})"
            exit 2
        fi
        run_step "$1" ;;
esac
