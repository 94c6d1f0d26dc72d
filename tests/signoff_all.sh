#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh : both levels to GDS, sign-off and the project's own checks
# ---------------------------------------------------------------------------
# Each step runs even when an earlier one failed; the last line counts them.
# The partition comes first, since the top's levels check reads its report.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=""

step() {
    local name=$1
    shift
    local log="build/signoff_all/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "   FAIL ($((SECONDS - start)) s)"
    fi
    grep -h "^SIGNOFF \|FLAT \|CLOCK \|TEST PASS\|SCAN \|passed, .* failed" "$log" | tail -3 | sed 's/^/   | /'
}

mkdir -p build/signoff_all

# partition: layout, views, sign-off and its own checks
step slice_layout make gds-slice views-slice
step slice_signoff signoff run signoff/tlc_slice.toml
step slice_checks make check-routed-slice check-ir-slice

# top of release 1.1 on the partition's views, then the reset-seed ECO on
# its routed database, sign-off of the changed top and its own checks
step top_layout make gds-top
step eco_model make eco-model-tests
step eco_layout make gds-seeds
step eco_signoff signoff run signoff/tlc_seeds.toml
step eco_checks make check-routed-seeds

# both levels, with the changed top
changed="build/signoff/tlc_seeds"
step flat_timing make flat-timing FLAT_TOP_DIR=$changed
step clock_slew make clock-slew CLOCK_TOP_DIR=$changed
step clock_slew_negative make clock-slew-negative CLOCK_TOP_DIR=$changed
step clock_tree make clock-tree CLOCK_TOP_DIR=$changed
step view_compare make view-compare VIEW_TOP_DIR=$changed
step view_compare_negative make view-compare-negative VIEW_TOP_DIR=$changed
step scan_slice make scan-sim-slice
step scan_top make scan-sim-top SCAN_TOP_NETLIST=build/tlc_seeds/eco.v
step own_simulation make sim-tests RTL_DIR=build/eco/rtl SIM_DIR=build/tb/sim_seeds

echo "signoff: $passed passed, $failed failed${failed_steps:+ (failed:$failed_steps)}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
