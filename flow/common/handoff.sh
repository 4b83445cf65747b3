#!/usr/bin/env bash
# gathers the recovered design's views into one folder, with a manifest
set -euo pipefail

out=${1:?give the hand-off folder}
# the recovered top, or with HANDOFF_TOP the top of a metal change
top=${HANDOFF_TOP:-build/top/eco}
tile=build/tile/eco
rm -rf "$out"
mkdir -p "$out"

# layout, abstracts and timing views
cp $top/gridder.gds "$out/gridder.gds"
cp $top/views/gridder.lef $tile/views/gridder_tile.lef "$out/"
for corner in slow fast typical; do
  cp $top/views/gridder_$corner.lib $tile/views/gridder_tile_$corner.lib "$out/"
done

# netlists; the top's holds the tile's module too
cp $tile/gridder_tile.v "$out/gridder_tile.v"
cat $tile/gridder_tile.v $top/gridder.v > "$out/gridder.v"

# parasitics of the one extraction model, which serves every corner. The
# extractor stamps its run time into the header, so the hand-off's copies
# carry a fixed time instead (SOURCE_DATE_EPOCH, by default the epoch), and
# a rebuild repeats them.
stamp=$(TZ=UTC date -d "@${SOURCE_DATE_EPOCH:-0}" '+%H:%M:%S %A %B %d, %Y')
sed "1,10s/^\*DATE .*/*DATE \"$stamp\"/" $top/gridder.rc.spef > "$out/gridder.spef"
sed "1,10s/^\*DATE .*/*DATE \"$stamp\"/" $tile/gridder_tile.rc.spef > "$out/gridder_tile.spef"

# constraints of each level and mode
for mode in func shift; do
  cp constraints/top/$mode.sdc "$out/gridder_$mode.sdc"
  cp constraints/tile/$mode.sdc "$out/gridder_tile_$mode.sdc"
done

# threshold mix and picture
cp $top/gridder.vt_counts.txt "$out/gridder.vt_counts.txt"
cp $tile/gridder_tile.vt_counts.txt "$out/gridder_tile.vt_counts.txt"
cp $top/gridder.png "$out/gridder.png"

# manifest: size in bytes, SHA-256 and name of every file
(cd "$out" && for file in $(ls | grep -v '^MANIFEST$'); do
  printf '%12d  %s  %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file"
done) > "$out/MANIFEST"
cat "$out/MANIFEST"
