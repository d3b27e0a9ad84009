#!/usr/bin/env bash
# Landing checks, one step after another; every step runs, and any failure fails the whole.
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
    fi
}

# A signoff run passes on PARTIAL (the --only and --early verdicts) or OPEN (every failure
# listed in signoff/pending), never on FAIL or ERROR.
signoff_partial() {
    local out=$1
    shift
    local verdict=build/ci/$(basename "$out").txt
    signoff run "$@" --out "$out" -j 8 | tee "$verdict"
    grep -qE '^SIGNOFF (PARTIAL|OPEN)' "$verdict"
}

mkdir -p build/ci

# Function: lock, design, bench, coverage and mutants of each level
step tile-function signoff_partial build/signoff/ci-tile-function signoff/dms_tile.toml --only lock,design,bench,coverage,mutants
step top-function signoff_partial build/signoff/ci-top-function signoff/dms_top.toml --only lock,design,bench,coverage,mutants

# Error injection on the configuration echo, which sign-off cannot run
step echo-bench make echo-bench

# Tile flow through global placement, its floorplan and scan check, and the proof against the RTL
step tile-layout make tile-ci
step tile-early signoff_partial build/signoff/ci-tile-early signoff/dms_tile.toml --early build/dms_tile/global.def

# Top: synthesis against the tile's views at every corner, then its early constraints check
step top-synthesis make top-synth tile-views
step top-early signoff_partial build/signoff/ci-top-early signoff/dms_top.toml --early build/dms_top/synth.v

echo
echo "ci: $passed passed, $failed failed"
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
