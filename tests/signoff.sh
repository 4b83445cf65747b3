#!/bin/bash
# both levels built, the four sign-off configurations run one at a time with
# their figures recorded, then the own checks of the recovered layouts; every
# step must pass, and the run ends with one line per step
set -uo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATE:?SIMULATE must give the simulator command}"
jobs=${SIGNOFF_JOBS:-6}

results=()
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local started=$SECONDS
    if "$@"; then
        results+=("pass  $name ($((SECONDS - started)) s)")
    else
        results+=("FAIL  $name ($((SECONDS - started)) s)")
        failed=1
    fi
}
failed=0

# only SIGNOFF PASS passes, since OPEN and PARTIAL exit 0 too
signoff_step() {
    local out=$1
    shift
    signoff run "$@" -j "$jobs" --record --out "$out" 2>&1 | tee "$out.log"
    [ "${PIPESTATUS[0]}" -eq 0 ] && tail -n 1 "$out.log" | grep -q '^SIGNOFF PASS'
}

summary() {
    echo "== signoff summary"
    printf '%s\n' "${results[@]}"
    if [ "$failed" -eq 0 ]; then echo "signoff: all ${#results[@]} steps passed"; else echo "signoff: FAILED"; fi
    exit "$failed"
}

mkdir -p build/signoff

# the top's abstract and the tile's layout and views; the tile's func SDC
# differs from 1.2's in comments alone
kept_files="gridder.lef gridder_tile.lef gridder_tile.v gridder_tile.spef gridder_tile_slow.lib gridder_tile_fast.lib gridder_tile_typical.lib gridder_tile_shift.sdc gridder_tile.vt_counts.txt"

# layouts of both levels, the recovery and the hand-off
step build-tile make LEVEL=tile final final-views eco eco-views
step build-top make LEVEL=top final-handoff routed-timing eco eco-views eco-routed-timing
step handoff make handoff
step bench-sources make bench-sources
if [ "$failed" -ne 0 ]; then
    results+=("FAIL  sign-off and own checks not run, since the build failed")
    summary
fi

# a rebuild gives the release's hand-off, byte for byte, and the abstracts
# and the tile's views are 1.2's
step manifest tests/check_manifest.sh
step kept env KEPT_FILES="$kept_files" tests/check_kept.sh doc/handoff-1.2.manifest build/handoff/MANIFEST

# sign-off, each configuration after the one it reads
step gridder_tile signoff_step build/signoff/tile-full signoff/gridder_tile.toml
step gridder_tile_eco signoff_step build/signoff/tile-eco signoff/gridder_tile_eco.toml
step gridder signoff_step build/signoff/top-full signoff/gridder.toml
step gridder_eco signoff_step build/signoff/top-eco signoff/gridder_eco.toml

# own checks of the recovered layouts
step flat-timing make LEVEL=top eco-flat-timing
step static-drop make LEVEL=top ir IR_STAGE=build/top/eco/gridder
step scan-tile env SCAN_STAGE=eco tests/scan/run.sh tile
step scan-top env SCAN_STAGE=eco tests/scan/run.sh top
step reset tests/reset/run.sh
rm -f build/tile/eco/gridder_tile.vt_counts.txt build/top/eco/gridder.vt_counts.txt
step vt-tile make LEVEL=tile vt-counts
step vt-top make LEVEL=top vt-counts
rm -f build/tile/eco/reports/spares.txt build/top/eco/reports/spares.txt
step spares-tile make LEVEL=tile spares
step spares-top make LEVEL=top spares

summary
