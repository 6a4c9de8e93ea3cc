#!/bin/bash
# Runs the checks of a landing in three parallel lanes and prints one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "pass $name $((SECONDS - start)) s" >> "$log_dir/$name.result"
    else
        echo "FAIL $name $((SECONDS - start)) s" >> "$log_dir/$name.result"
    fi
}

# FUNCTION LANE
function_lane() {
    run_step bench_engine signoff run signoff/wmr_engine.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_engine
    run_step bench_tile signoff run signoff/wmr_tile.toml -j 2 --only lock,design,bench,coverage --out build/signoff/ci_bench_tile
}

# MODEL LANE
# The mutant proofs and the mirroring and fence revisions' runs and proofs follow the grant traces.
model_lane() {
    run_step grant_trace make grant-trace RUN_CPUS=4-7 THREADS=4
    run_step mutant_proofs make mutant-proofs RUN_CPUS=4-7 THREADS=4
    run_step eco_grant_trace make eco-grant-trace RUN_CPUS=4-7 THREADS=4
    run_step eco_tests make eco-tests RUN_CPUS=4-7 THREADS=4
    run_step eco_mutant_tests make eco-mutant-tests RUN_CPUS=4-7 THREADS=4
    run_step eco_composition make eco-composition RUN_CPUS=4-7 THREADS=4
    run_step fence_tests make fence-tests RUN_CPUS=4-7 THREADS=4
    run_step fence_grant_trace make fence-grant-trace RUN_CPUS=4-7 THREADS=4
    run_step fence_mutant_tests make fence-mutant-tests RUN_CPUS=4-7 THREADS=4
}

# LAYOUT LANE
# The layout runs on seven pinned cores, as the recorded runs did, so that it repeats them.
layout_lane() {
    run_step layout make layout RUN_CPUS=8-14 THREADS=7
    run_step floorplan_check make check-floorplan RUN_CPUS=8-11 THREADS=4
    run_step scan_and_four_state make test-scan RUN_CPUS=12-13 THREADS=2
    run_step own_checks make own-checks RUN_CPUS=8-9 THREADS=2
    run_step equivalence make equivalence RUN_CPUS=8-11 THREADS=4
    run_step early_tile signoff run signoff/wmr_tile.toml -j 4 --early build/wmr_tile/placed.def --out build/signoff/ci_early_tile
    run_step early_engine signoff run signoff/wmr_engine.toml -j 4 --early build/wmr_engine/placed.def --out build/signoff/ci_early_engine
}

function_lane &
model_lane &
layout_lane &
wait

passed=0
failed=0
for result in "$log_dir"/*.result; do
    cat "$result"
    if grep -q '^pass' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        name=$(basename "$result" .result)
        echo "---- last lines of $name"
        tail -25 "$log_dir/$name.log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
