#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with a count line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A sign-off run exits 0 on PARTIAL and OPEN as well as on PASS, so the verdict line is read.
verdict_ok() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

mkdir -p build/ci

step model-test make model-test
step cases-check make cases-check
step bench verdict_ok build/ci/bench.log make bench
step mutants verdict_ok build/ci/mutants.log make mutants
step coverage verdict_ok build/ci/coverage.log make coverage
step tile-gp make tile-gp
step tile-early verdict_ok build/ci/tile_early.log make tile-early
step floorplan-check make floorplan-check
step segment-early verdict_ok build/ci/segment_early.log make segment-early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
