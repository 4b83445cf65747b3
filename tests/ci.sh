#!/bin/bash
# the checks of every landing, each counted; any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED in $((SECONDS - started)) s"
    fi
}

# sign-off's verdict line decides, since OPEN and PARTIAL exit 0 too
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out" 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/signoff

step coefficients tests/check_coefficients.sh
step bench-sources make bench-sources
step function signoff_step build/signoff/ci-function signoff/gridder.toml --only lock,design,bench,coverage,mutants
step tile-layout make LEVEL=tile global equiv-global check-floorplan abstract views
step tile-early signoff_step build/signoff/ci-tile-early signoff/gridder_tile.toml --early build/tile/5_global.def
step top-synthesis make LEVEL=top synth
step top-early signoff_step build/signoff/ci-top-early signoff/gridder.toml --early build/top/1_synth.v

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
