#!/usr/bin/env bash
# shift through every routed scan chain; SIMULATE gives the simulator command
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${SIMULATE:?SIMULATE must give the simulator command}"

# the routed netlists of stage final, or of the recovery with SCAN_STAGE=eco;
# SCAN_TILE_STAGE takes the tile from another stage than the top
level=${1:-tile}
stage=${SCAN_STAGE:-final}
tile_stage=${SCAN_TILE_STAGE:-$stage}
out=build/scan/$stage/$level
mkdir -p "$out"

# run-time copies of the kit's cell models, one per threshold voltage
cells=build/scan/cells
if [[ ! -d $cells ]]; then
  mkdir -p $cells
  for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
    cp "$model" $cells/
    for vt in L SL; do
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$model" \
        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$cells/$(basename "$model" .v)_$vt.v"
    done
  done
fi

# chain lengths and parities from the netlists, the top's through its tiles
python3 tests/scan/chains.py build/tile/$tile_stage/gridder_tile.v 4 > build/scan/$stage/tile_chains.txt
case $level in
  tile) netlists=(build/tile/$tile_stage/gridder_tile.v); extra=()
        cp build/scan/$stage/tile_chains.txt "$out/chains.txt" ;;
  top)  netlists=(build/tile/$tile_stage/gridder_tile.v build/top/$stage/gridder.v)
        extra=(-D TOP tb/macros/*.sv)
        python3 tests/scan/chains.py build/top/$stage/gridder.v 9 gridder_tile build/scan/$stage/tile_chains.txt \
          > "$out/chains.txt" ;;
  *)    echo "no level named $level"; exit 1 ;;
esac
offset=${LENGTH_OFFSET:-0}
plusargs=()
while read -r chain length parity; do
  plusargs+=("+length$chain=$((length + offset))" "+parity$chain=$parity")
done < "$out/chains.txt"

ls $cells/*.v > "$out/files.f"
printf '%s\n' "${netlists[@]}" tests/scan/scan_tb.sv >> "$out/files.f"
# shellcheck disable=SC2086
$SIMULATE -f "$out/files.f" "${extra[@]}" --top scan_tb -nospecify "${plusargs[@]}" \
  > "$out/sim.log" 2>&1 && status=0 || status=$?
tail -n 5 "$out/sim.log"
if [[ $status -eq 0 ]] && grep -q '^SCAN PASS' "$out/sim.log"; then
  echo "scan $level PASS"
else
  echo "scan $level FAIL (exit $status)"
  exit 1
fi
