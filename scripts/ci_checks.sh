#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
start=$SECONDS

# build/ is a link to a cache outside the checkout on the team's machines;
# a clean clone gets a folder of its own.
mkdir -p build
jobs=${CI_JOBS:-8}
checks=lock,design,bench,mutants

# Every step runs, so that one landing shows all that fails.
source scripts/steps.sh
step_banner() {
    echo "CI: $1 ($(( (SECONDS - start) / 60 )) min)"
}

# SOURCES
step "sources of the slice" \
    signoff run signoff/lltlb_slice.toml -j $jobs --only $checks --out build/ci/lltlb_slice
step "sources of the top" \
    signoff run signoff/lltlb_top.toml -j $jobs --only $checks --out build/ci/lltlb_top

# DESIGN RULES
# Rules inside the block that no port shows, judged on the RTL.
step "design rules" make check-rules

# RESET SKEW
# Every mix of early and late reset arrival in the register crossing.
step "reset skew" make check-reset-skew

# FLOW
# The slice through global placement with its checks and the equivalence
# check of its placed netlist, then the top placed on the placed slice's
# views with its own equivalence check. The same views let the top's early
# run time the paths into and out of the slices.
step "flow" make ci SLICE_VIEW_STAGE=views
step "views of the placed slice" make views-slice

# EARLY SIGN-OFF
step "early sign-off of the slice" \
    signoff run signoff/lltlb_slice.toml -j $jobs --early build/lltlb_slice/place/lltlb_slice.def \
    --out build/ci/lltlb_slice.early
step "early sign-off of the top" \
    signoff run signoff/lltlb_top.toml -j $jobs -D slice_views=build/lltlb_slice/views \
    --early build/lltlb_top/synth/lltlb_top.v --out build/ci/lltlb_top.early

# FLOORPLAN AND SCAN TARGETS
step "floorplan check of the slice" \
    scripts/check_floorplan.py lltlb_slice build/lltlb_slice/place/lltlb_slice.def --pending signoff/pending

echo "CI: finished in $(( (SECONDS - start) / 60 )) min"
steps_verdict "CI FAIL" "CI PASS"
