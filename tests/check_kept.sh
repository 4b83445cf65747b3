#!/bin/bash
# the files that a metal change of the top leaves as they were: the top's
# abstract and every view of the tile, equal in two hand-offs' manifests by
# size and SHA-256; a file missing from either fails
set -uo pipefail
cd "$(dirname "$0")/.."
base=${1:?give the base release manifest}
changed=${2:?give the changed release manifest}
kept=${KEPT_FILES:-gridder.lef gridder_func.sdc gridder_shift.sdc gridder_tile.lef gridder_tile.v gridder_tile.spef gridder_tile_slow.lib gridder_tile_fast.lib gridder_tile_typical.lib gridder_tile_func.sdc gridder_tile_shift.sdc gridder_tile.vt_counts.txt}

for file in "$base" "$changed"; do
    if [ ! -s "$file" ]; then
        echo "kept: no $file" >&2
        exit 1
    fi
done

status=0
for name in $kept; do
    before=$(grep -v '^#' "$base" | awk -v name="$name" '$3 == name {print $1, $2}')
    after=$(awk -v name="$name" '$3 == name {print $1, $2}' "$changed")
    if [ -z "$before" ] || [ -z "$after" ]; then
        echo "kept: $name is missing from a manifest"
        status=1
    elif [ "$before" != "$after" ]; then
        echo "kept: $name differs: $before against $after"
        status=1
    else
        echo "kept: $name ${after#* }"
    fi
done
if [ $status -eq 0 ]; then
    echo "kept: all $(echo $kept | wc -w) files equal"
fi
exit $status
