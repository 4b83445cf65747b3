#!/bin/bash
# files that two hand-offs must hold equal, by size and SHA-256 in their
# manifests; a file missing from either fails
set -uo pipefail
cd "$(dirname "$0")/.."
base=${1:?give the earlier hand-off manifest}
changed=${2:?give the later hand-off manifest}
kept=${KEPT_FILES:?KEPT_FILES must name the files}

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
