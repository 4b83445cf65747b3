#!/bin/bash
# the hand-off that make handoff has just built against the release's
# manifest, file by file; any file that differs, is missing or is new fails
set -uo pipefail
cd "$(dirname "$0")/.."
reference=${1:-doc/handoff.manifest}
built=${2:-build/handoff/MANIFEST}

for file in "$reference" "$built"; do
    if [ ! -s "$file" ]; then
        echo "manifest: no $file" >&2
        exit 1
    fi
done

differences=$(diff <(grep -v '^#' "$reference" | awk '{print $3, $1, $2}' | sort) \
    <(awk '{print $3, $1, $2}' "$built" | sort))
if [ -n "$differences" ]; then
    echo "manifest: the hand-off differs from $reference (name, size, SHA-256):"
    echo "$differences"
    exit 1
fi
echo "manifest: all $(wc -l < "$built") files of the hand-off equal $reference"
