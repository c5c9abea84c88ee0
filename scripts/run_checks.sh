#!/usr/bin/env bash
# Runs the landing checks one after another and ends with a count of passed and failed steps.
# A step passes only on exit status 0; its log stays under build/ci/.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# FUNCTION
# The top's design holds every module of both levels, so its mutant draw and coverage take in the
# sectors' RTL too.
step matcher-function signoff run signoff/matcher.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-matcher
step four-state make --no-print-directory bench-sim
step sector-description signoff run signoff/sector.toml --only lock,design --out build/ci/signoff-sector

# LAYOUT THROUGH PLACEMENT, EQUIVALENCE, FLOORPLAN AND SCAN TARGETS
step sector-flow make --no-print-directory ci-flow
step sector-early signoff run signoff/sector.toml --early build/sector/7_placed.def --out build/ci/early-sector
step matcher-synthesis make --no-print-directory matcher-synth
step matcher-early signoff run signoff/matcher.toml --early build/matcher/1_synth.v --out build/ci/early-matcher

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
