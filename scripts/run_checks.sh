#!/usr/bin/env bash
# Runs the landing checks and ends with a count of passed and failed steps.
# A step passes only on exit status 0; its log stays under build/ci/.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status
passed=0
failed=0
failures=""

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
}

report() {
    local name=$1
    local log=build/ci/$name.log
    local status=1
    local seconds=0
    [ -f "build/ci/$name.status" ] && read -r status seconds < "build/ci/$name.status"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($seconds s), last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# FUNCTION
# The top's design holds every module of both levels, so its mutant draw and coverage take in the
# sectors' RTL too. It takes most of the run, so the other steps run beside it. Use 14 jobs: with 8,
# the bench's and the coverage model's compiles (4 jobs each) held every slot, and the mutant model
# was compiled only after them, which added about 10 minutes.
run_step matcher-function signoff run signoff/matcher.toml --only lock,design,bench,coverage,mutants -j 14 \
    --out build/ci/signoff-matcher &
function_pid=$!

run_step four-state make --no-print-directory bench-sim
run_step sector-description signoff run signoff/sector.toml --only lock,design --out build/ci/signoff-sector
run_step review-table make --no-print-directory review-check

# LAYOUT THROUGH PLACEMENT, EQUIVALENCE, FLOORPLAN AND SCAN TARGETS
# The sector's early run reads only its placed DEF, which the top's synthesis leaves as it is.
run_step sector-flow make --no-print-directory ci-flow
run_step sector-early signoff run signoff/sector.toml --early build/sector/7_placed.def --out build/ci/early-sector &
early_pid=$!
run_step matcher-synthesis make --no-print-directory matcher-synth
wait "$early_pid"
run_step matcher-early signoff run signoff/matcher.toml --early build/matcher/1_synth.v --out build/ci/early-matcher

wait "$function_pid"
for name in matcher-function four-state sector-description review-table sector-flow sector-early matcher-synthesis matcher-early; do
    report "$name"
done

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
