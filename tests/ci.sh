#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : the checks run on every landing
# ---------------------------------------------------------------------------
# Each step runs even when an earlier one failed; the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=""

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
    fi
}

mkdir -p build/ci

# reference model and its generated cases
step model_tests python3 tests/model/test_model.py
step cases_current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# specification, design description and testbench at both levels
# mutants are drawn at the top, whose RTL holds every module
step signoff_slice_bench signoff run signoff/tlc_slice.toml --only lock,design,bench,coverage --out build/ci/signoff_slice
step signoff_top_bench signoff run signoff/tlc.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# the testbench and its coverage again at the 150 MHz grade's period
step signoff_slice_bench_150 signoff run signoff/tlc_slice_150.toml --only lock,design,bench,coverage --out build/ci/signoff_slice_150
step signoff_top_bench_150 signoff run signoff/tlc_150.toml -j 8 --only lock,design,bench,coverage --out build/ci/signoff_top_150

# partition through placement, its floorplan and scan targets, and equivalence
step slice_place make place-slice detail-slice
step slice_floorplan make check-floorplan-slice
step slice_equivalence make equiv-slice
step slice_early signoff run signoff/tlc_slice.toml --early build/tlc_slice/placed.def --out build/ci/early_slice
step slice_early_150 signoff run signoff/tlc_slice_150.toml --early build/tlc_slice/placed.def --out build/ci/early_slice_150

# top through placement on the partition's views, and its floorplan check
step top_place make views-slice detail-top
step top_floorplan make check-floorplan-top
step top_early signoff run signoff/tlc.toml --early build/tlc/4_detail.def --out build/ci/early_top
step top_early_150 signoff run signoff/tlc_150.toml --early build/tlc/4_detail.def --out build/ci/early_top_150

echo "ci: $passed passed, $failed failed${failed_steps:+ (failed:$failed_steps)}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
