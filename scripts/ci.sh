#!/usr/bin/env bash
# Runs each continuous-integration step, counts the results and fails when any step fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.summary

run_step() {
    local lane=$1
    local name=$2
    shift 2
    local log=build/ci/$name.log
    local start=$SECONDS
    {
        echo "== $name: $*"
        if "$@" > "$log" 2>&1; then
            echo "passed" > build/ci/$name.result
            echo "   passed in $((SECONDS - start)) s"
        else
            echo "failed" > build/ci/$name.result
            echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
            tail -25 "$log" | sed 's/^/   | /'
        fi
        grep -E "^(PASS|FAIL|SIGNOFF) " "$log" | sed 's/^/   /' || true
    } >> build/ci/$lane.summary
}

# FUNCTION AND LAYOUT, IN SIX LANES
# Each release's steps stay in one lane, since steps of one release share its copy and keys.
{
    run_step first bench make bench
    run_step first mutants make mutants
    run_step first coverage make coverage
    run_step first four_state make four-state
    run_step first eco_bench make eco-bench
    run_step first eco_bench_10ns make bench-period BENCH_SOURCES=1.1 PERIOD_NS=10.0
} &
{
    run_step second grade_bench make grade-bench
    run_step second grade_coverage make grade-coverage
    run_step second grade_mutants make grade-mutants
    run_step second grade_place make grade-place
    run_step second grade_equivalence make grade-equivalence
    run_step second grade_early make grade-early
    run_step second grade_floorplan make grade-check-floorplan
} &
{
    run_step third sw_bench make sw-bench
    run_step third sw_coverage make sw-coverage
    run_step third sw_mutants make sw-mutants
    run_step third place make place
    run_step third equivalence make equivalence
    run_step third early make early
    run_step third floorplan make check-floorplan
} &
{
    run_step fourth lp_bench make lp-bench
    run_step fourth lp_coverage make lp-coverage
    run_step fourth lp_mutants make lp-mutants
    run_step fourth lp_place make lp-place
    run_step fourth lp_equivalence make lp-equivalence
    run_step fourth lp_early make lp-early
    run_step fourth lp_floorplan make lp-check-floorplan
} &
{
    run_step fifth wm_bench make wm-bench
    run_step fifth wm_coverage make wm-coverage
    run_step fifth wm_mutants make wm-mutants
    run_step fifth wm_place make wm-place
    run_step fifth wm_equivalence make wm-equivalence
    run_step fifth wm_early make wm-early
    run_step fifth wm_floorplan make wm-check-floorplan
} &
{
    run_step sixth al_bench make al-bench
    run_step sixth al_coverage make al-coverage
    run_step sixth al_mutants make al-mutants
    run_step sixth al_place make al-place
    run_step sixth al_equivalence make al-equivalence
    run_step sixth al_early make al-early
    run_step sixth al_floorplan make al-check-floorplan
} &
wait
cat build/ci/first.summary build/ci/second.summary build/ci/third.summary build/ci/fourth.summary \
    build/ci/fifth.summary build/ci/sixth.summary

# RESULTS
# A step without a result file did not run to its end, and counts as failed.
steps="bench mutants coverage four_state eco_bench eco_bench_10ns grade_bench grade_coverage
    grade_mutants sw_bench sw_coverage sw_mutants place equivalence early floorplan grade_place
    grade_equivalence grade_early grade_floorplan lp_bench lp_coverage lp_mutants lp_place lp_equivalence
    lp_early lp_floorplan wm_bench wm_coverage wm_mutants wm_place wm_equivalence wm_early wm_floorplan
    al_bench al_coverage al_mutants al_place al_equivalence al_early al_floorplan"
passed=0
failed=0
failures=""
for name in $steps; do
    if [ "$(cat build/ci/$name.result 2>/dev/null)" = "passed" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
