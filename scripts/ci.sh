#!/usr/bin/env bash
# Runs each continuous-integration step, counts the results and fails when any step fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

run_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
    fi
    grep -E "^(PASS|FAIL|SIGNOFF) " "$log" | sed 's/^/   /' || true
}

# FUNCTION
run_step bench make bench
run_step mutants make mutants
run_step coverage make coverage
run_step four_state make four-state
run_step eco_bench make eco-bench
run_step eco_bench_10ns make bench-period BENCH_SOURCES=1.1 PERIOD_NS=10.0
run_step grade_bench make grade-bench
run_step grade_coverage make grade-coverage
run_step grade_mutants make grade-mutants
run_step sw_bench make sw-bench
run_step sw_coverage make sw-coverage
run_step sw_mutants make sw-mutants

# LAYOUT THROUGH PLACEMENT
run_step place make place
run_step equivalence make equivalence
run_step early make early
run_step floorplan make check-floorplan
run_step grade_place make grade-place
run_step grade_equivalence make grade-equivalence
run_step grade_early make grade-early
run_step grade_floorplan make grade-check-floorplan

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
