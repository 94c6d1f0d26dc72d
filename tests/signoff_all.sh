#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh : both levels to GDS, sign-off and the project's own checks
# ---------------------------------------------------------------------------
# Each step runs even when an earlier one failed; the last line counts them.
# The partition comes first, since the top's levels check reads its report
# of the same grade.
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
    grep -h "^SIGNOFF \|FLAT \|CLOCK \|VIEW \|TEST PASS\|SCAN \|passed, .* failed" "$log" | tail -3 | sed 's/^/   | /'
}

mkdir -p build/signoff_all

# RELEASE=1 signs both levels off at both grades with the release bars, which
# leave nothing open; the kit's DRC deck then runs without its extra rules
release=${RELEASE:+--release}

# partition: layout, views, sign-off at both grades and its own checks;
# the checks that read the layout alone run once
step slice_layout make gds-slice views-slice
step slice_signoff_133 signoff run signoff/tlc_slice.toml $release
step slice_signoff_150 signoff run signoff/tlc_slice_150.toml $release
step slice_checks_133 make check-routed-slice check-ir-slice check-spares-slice
step slice_checks_150 make check-macro-slack-slice check-macro-slack-negative-slice check-ir-slice GRADE=150

# top on the partition's views, its sign-off at both grades and its own checks
step top_layout make gds-top
step top_signoff_133 signoff run signoff/tlc.toml $release
step top_signoff_150 signoff run signoff/tlc_150.toml $release
step top_checks_133 make check-routed-top check-spares-top check-spare-capacity-top
step top_checks_150 make check-ir-split-top GRADE=150

# both levels at each grade
step flat_timing_133 make flat-timing
step clock_slew_133 make clock-slew
step clock_tree_133 make clock-tree
step view_compare_133 make view-compare
step flat_timing_150 make flat-timing GRADE=150
step clock_slew_150 make clock-slew GRADE=150
step clock_tree_150 make clock-tree GRADE=150
step view_compare_150 make view-compare GRADE=150

# bad inputs and simulations, the same at both grades
step flat_timing_negative make flat-timing-negative
step clock_slew_negative make clock-slew-negative
step view_compare_negative make view-compare-negative
step spares_negative make check-spares-negative
step scan_slice make scan-sim-slice
step scan_top make scan-sim-top
step own_simulation make sim-tests

echo "signoff: $passed passed, $failed failed${failed_steps:+ (failed:$failed_steps)}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
