#!/bin/bash
# both levels built, the five sign-off configurations run one at a time with
# their figures recorded, then the own checks of the recovered layouts and of
# the metal change on the recovered top; every step must pass, and the run
# ends with one line per step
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

# layouts of both levels, the recovery and the hand-off
step build-tile make LEVEL=tile final final-views eco eco-views
step build-top make LEVEL=top final-handoff routed-timing eco eco-views eco-routed-timing
step handoff make handoff
step build-saturated make LEVEL=top saturated-synth saturated-handoff
if [ "$failed" -ne 0 ]; then
    results+=("FAIL  sign-off and own checks not run, since the build failed")
    summary
fi

# a rebuild gives each release's hand-off, byte for byte, and the metal
# change leaves the abstracts and the tile's views as they were
step manifest tests/check_manifest.sh
step manifest-1.2.1 tests/check_manifest.sh doc/handoff-1.2.1.manifest build/handoff-1.2.1/MANIFEST
step views-kept tests/check_kept.sh build/handoff/MANIFEST build/handoff-1.2.1/MANIFEST

# the metal change's netlist proved equal to the patched RTL
step equiv-saturated make LEVEL=top saturated-equiv

# sign-off, each configuration after the one it reads
step gridder_tile signoff_step build/signoff/tile-full signoff/gridder_tile.toml
step gridder_tile_eco signoff_step build/signoff/tile-eco signoff/gridder_tile_eco.toml
step gridder signoff_step build/signoff/top-full signoff/gridder.toml
step gridder_eco signoff_step build/signoff/top-eco signoff/gridder_eco.toml
step gridder_saturated signoff_step build/signoff/saturated signoff/gridder_saturated.toml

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

# the same own checks of the metal change: its top with the recovered tile
step flat-timing-saturated make LEVEL=top saturated-flat-timing
step static-drop-saturated make LEVEL=top ir IR_STAGE=build/top/saturated/gridder
step scan-saturated env SCAN_STAGE=saturated SCAN_TILE_STAGE=eco tests/scan/run.sh top
step reset-saturated env RESET_SOURCES=build/saturated/src RESET_OUT=build/reset-saturated tests/reset/run.sh
rm -f build/top/saturated/gridder.vt_counts.txt build/top/saturated/reports/spares.txt
step vt-saturated make LEVEL=top saturated-vt-counts
step spares-saturated make LEVEL=top build/top/saturated/reports/spares.txt

summary
