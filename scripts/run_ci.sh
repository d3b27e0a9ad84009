#!/usr/bin/env bash
# Landing checks in two lanes that share the machine's 15 cores; every step runs, and any
# failure fails the whole.
set -u -o pipefail
cd "$(dirname "$0")/.."

# Each step leaves its verdict in build/ci/NAME.status, so that the lane in the background
# is counted with the rest.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "pass $((SECONDS - start))" > "build/ci/$name.status"
        echo "== $name: pass ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "build/ci/$name.status"
        echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
    fi
}

# A signoff run passes on PARTIAL (the --only and --early verdicts) or OPEN (every failure
# listed in signoff/pending), never on FAIL or ERROR. $1 is the number of jobs.
signoff_partial() {
    local jobs=$1
    local out=$2
    shift 2
    local verdict=build/ci/$(basename "$out").txt
    signoff run "$@" --out "$out" -j "$jobs" | tee "$verdict"
    grep -qE '^SIGNOFF (PARTIAL|OPEN)' "$verdict"
}

rm -rf build/ci
mkdir -p build/ci
start=$SECONDS
steps=(top-function tile-function echo-bench tile-layout tile-early top-synthesis top-early)

# Lane 1, on seven jobs: the top's function checks, whose mutants take longest
step top-function signoff_partial 7 build/signoff/ci-top-function signoff/dms_top.toml --only lock,design,bench,coverage,mutants &
lane=$!

# Lane 2, on at most eight threads: the tile's function checks and the echo bench, then the
# tile flow through global placement with its floorplan and scan check and the proof
# against the RTL, and the top's synthesis against the tile's views
step tile-function signoff_partial 4 build/signoff/ci-tile-function signoff/dms_tile.toml --only lock,design,bench,coverage,mutants
step echo-bench make echo-bench
step tile-layout make tile-ci
step tile-early signoff_partial 8 build/signoff/ci-tile-early signoff/dms_tile.toml --early build/dms_tile/global.def
step top-synthesis make top-synth tile-views
step top-early signoff_partial 8 build/signoff/ci-top-early signoff/dms_top.toml --early build/dms_top/synth.v

wait $lane

passed=0
failures=()
for name in "${steps[@]}"; do
    if [[ -f build/ci/$name.status ]] && read -r verdict seconds < "build/ci/$name.status" && [[ $verdict == pass ]]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done

echo
echo "ci: $passed passed, ${#failures[@]} failed, $((SECONDS - start)) s"
if ((${#failures[@]} > 0)); then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
