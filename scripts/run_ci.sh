#!/usr/bin/env bash
# Landing checks in five lanes on the machine's 15 cores (4, 4, 5, 5 and 8 jobs); every step
# runs, and any failure fails the whole.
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

# Steps of two lanes may remake the same stamp (each build's sources stamp the 1.1 copy), so
# make runs under one lock once the lanes have started.
locked_make() {
    flock build/ci/make.lock make "$@"
}

rm -rf build/ci
mkdir -p build/ci
start=$SECONDS
steps=(eco-sources lp-sources top-function top-eco-function grade-top-design grade-tile-design lp-top-design tile-function tile-eco-function echo-bench tile-layout tile-early top-synthesis top-early grade-tile-layout grade-tile-early grade-top-synthesis grade-top-early lp-tile-layout lp-tile-early lp-top-synthesis lp-top-early lp-tile-function echo-bench-lp spare-tile-design spare-top-design spare-tile-layout spare-tile-early spare-top-synthesis spare-top-early metal-sources metal-top-function metal-tile-design metal-top-design metal-tile-proof metal-tile-early metal-top-synthesis metal-top-early metal-tile-function)

# The release 1.1 sources, a copy with the patches of eco/ applied, which its checks read, and
# the power recovery's, a copy of those with lp/rtl.patch applied
step eco-sources make eco-sources
step lp-sources make lp-sources
step metal-sources make metal-sources

# Lanes 1 and 2, on four jobs each: the top's function checks of releases 1.0 and 1.1
# The 0.9 ns grade's lock and design checks follow on these lanes. The grade's bench, coverage
# and mutants are left out: its design files give exactly the bench files, runs, seconds and
# instance of the 1.1 ones, whose checks run here.
( step top-function signoff_partial 4 build/signoff/ci-top-function signoff/dms_top.toml --only lock,design,bench,coverage,mutants
  step grade-top-design signoff_partial 4 build/signoff/ci-top-fast-design signoff/dms_top_fast.toml --only lock,design ) &
lanes=$!
( step top-eco-function signoff_partial 4 build/signoff/ci-top-eco-function signoff/dms_top_eco.toml --only lock,design,bench,coverage,mutants
  step grade-tile-design signoff_partial 4 build/signoff/ci-tile-fast-design signoff/dms_tile_fast.toml --only lock,design
  step lp-top-design signoff_partial 4 build/signoff/ci-top-lp-design signoff/dms_top_lp.toml --only lock,design ) &
lanes="$lanes $!"

# Lane 4, on five jobs: the power recovery, then release 1.6. The recovered tile through global
# placement with the floorplan and scan check and the proof against the recovered RTL, its
# tile's views for the top's synthesis, the early run of each level, then the function checks
# of the recovered RTL, which differs from 1.1's in the tile alone, and the echo bench on it.
# The top's bench, coverage and mutants are those of 1.1 with the recovered tile inside, and
# run at sign-off.
( step lp-tile-layout locked_make tile-lp-ci
  step lp-tile-early signoff_partial 5 build/signoff/ci-tile-lp-early signoff/dms_tile_lp.toml --early build/dms_tile_lp/global.def
  step lp-top-synthesis locked_make top-lp-synth tile-lp-views
  step lp-top-early signoff_partial 5 build/signoff/ci-top-lp-early signoff/dms_top_lp.toml --early build/dms_top_lp/synth.v
  step lp-tile-function signoff_partial 5 build/signoff/ci-tile-lp-function signoff/dms_tile_lp.toml --only lock,design,bench,coverage,mutants
  step echo-bench-lp locked_make echo-bench-lp
  # Release 1.6 on the same lane: the lock and design checks of both levels, the proof of the
  # patched tile's synthesized netlist, the early run of each level on its synthesized netlist
  # (the top's over the views of the tile changed in metal on the rebuilt base), and the
  # tile's function checks on the changed sources
  step metal-tile-design signoff_partial 5 build/signoff/ci-tile-metal-design signoff/dms_tile_metal.toml --only lock,design
  step metal-top-design signoff_partial 5 build/signoff/ci-top-metal-design signoff/dms_top_metal.toml --only lock,design
  step metal-tile-proof locked_make tile-metal-synth-equivalence
  step metal-tile-early signoff_partial 5 build/signoff/ci-tile-metal-early signoff/dms_tile_metal.toml --early build/dms_tile_metal/synth.v
  step metal-top-synthesis locked_make top-metal-synth tile-metal-views
  step metal-top-early signoff_partial 5 build/signoff/ci-top-metal-early signoff/dms_top_metal.toml --early build/dms_top_metal/synth.v
  step metal-tile-function signoff_partial 5 build/signoff/ci-tile-metal-function signoff/dms_tile_metal.toml --only bench,coverage,mutants ) &
lanes="$lanes $!"

# Lane 5, on eight jobs: the top's function checks of release 1.6, whose bench and mutants
# cover both rules. Its mutant check is the longest step: on five jobs among 25 it took
# 1,587 s, and alone on 15 jobs 1,063 s.
( step metal-top-function signoff_partial 8 build/signoff/ci-top-metal-function signoff/dms_top_metal.toml --only bench,coverage,mutants ) &
lanes="$lanes $!"

# Lane 3, on five jobs: the tile's function checks of both releases and the echo
# bench, then the tile flow through global placement with its floorplan and scan check and
# the proof against the RTL, and the top's synthesis against the tile's views. On three jobs
# this lane ran 4 minutes longer than the other two.
step tile-function signoff_partial 5 build/signoff/ci-tile-function signoff/dms_tile.toml --only lock,design,bench,coverage,mutants
step tile-eco-function signoff_partial 5 build/signoff/ci-tile-eco-function signoff/dms_tile_eco.toml --only lock,design,bench,coverage,mutants
step echo-bench locked_make echo-bench
step tile-layout locked_make tile-ci
step tile-early signoff_partial 5 build/signoff/ci-tile-early signoff/dms_tile.toml --early build/dms_tile/global.def
step top-synthesis locked_make top-synth tile-views
step top-early signoff_partial 5 build/signoff/ci-top-early signoff/dms_top.toml --early build/dms_top/synth.v

# The 0.9 ns grade on the same lane: its tile through global placement with the floorplan
# and scan check and the proof against the 1.1 RTL, its tile's views for the top's
# synthesis, and the early run of each level
step grade-tile-layout locked_make tile-fast-ci
step grade-tile-early signoff_partial 5 build/signoff/ci-tile-fast-early signoff/dms_tile_fast.toml --early build/dms_tile_fast/global.def
step grade-top-synthesis locked_make top-fast-synth tile-fast-views
step grade-top-early signoff_partial 5 build/signoff/ci-top-fast-early signoff/dms_top_fast.toml --early build/dms_top_fast/synth.v

# The spare-cell base on the same lane: the lock and design checks of both levels, whose
# sources and benches are the recovered part's, checked on lane 4; its tile through global
# placement with the floorplan, scan and spare check and the proof against the recovered
# RTL; its tile's views for the top's synthesis; and the early run of each level
step spare-tile-design signoff_partial 5 build/signoff/ci-tile-spare-design signoff/dms_tile_spare.toml --only lock,design
step spare-top-design signoff_partial 5 build/signoff/ci-top-spare-design signoff/dms_top_spare.toml --only lock,design
step spare-tile-layout locked_make tile-spare-ci
step spare-tile-early signoff_partial 5 build/signoff/ci-tile-spare-early signoff/dms_tile_spare.toml --early build/dms_tile_spare/global.def
step spare-top-synthesis locked_make top-spare-synth tile-spare-views
step spare-top-early signoff_partial 5 build/signoff/ci-top-spare-early signoff/dms_top_spare.toml --early build/dms_top_spare/synth.v

wait $lanes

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
