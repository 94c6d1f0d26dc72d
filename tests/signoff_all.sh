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
step slice_checks make check-routed-slice check-ir-slice check-spares-slice

# top on the partition's views, its sign-off and its own checks
step top_layout make gds-top
step top_signoff signoff run signoff/tlc.toml
step top_checks make check-routed-top check-spares-top check-spare-capacity-top

# both levels
step flat_timing make flat-timing
step clock_slew make clock-slew
step clock_slew_negative make clock-slew-negative
step clock_tree make clock-tree
step view_compare make view-compare
step view_compare_negative make view-compare-negative
step scan_slice make scan-sim-slice
step scan_top make scan-sim-top
step own_simulation make sim-tests
step spares_negative make check-spares-negative

# the metal-only ECO rehearsal on the routed top, its sign-off and checks;
# the release does not rest on it
step rehearsal_model make eco-model-tests
step rehearsal_layout make gds-rehearsal
step rehearsal_negative make eco-rehearsal-negative
step rehearsal_signoff signoff run signoff/tlc_rehearsal.toml
step rehearsal_checks make check-routed-rehearsal

echo "signoff: $passed passed, $failed failed${failed_steps:+ (failed:$failed_steps)}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
