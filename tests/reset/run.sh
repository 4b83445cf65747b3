#!/usr/bin/env bash
# four-state run of the top RTL from an all-unknown start; SIMULATE gives the simulator command
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${SIMULATE:?SIMULATE must give the simulator command}"

out=${RESET_OUT:-build/reset}
mkdir -p "$out"

# behavioural model of the kit's clock gate
cat > "$out/kit_cells.sv" <<'CELL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELL

# the project's rtl/, or with RESET_SOURCES that of another copy
sources=${RESET_SOURCES:-.}
ls "$out/kit_cells.sv" $sources/rtl/common/*.sv $sources/rtl/tile/*.sv $sources/rtl/top/*.sv \
  $sources/tb/macros/*.sv tests/reset/reset_tb.sv > "$out/files.f"
# shellcheck disable=SC2086
$SIMULATE -f "$out/files.f" --top reset_tb "$@" > "$out/sim.log" 2>&1 && status=0 || status=$?
grep -v '^\s*$' "$out/sim.log" | tail -n 14
if [[ $status -eq 0 ]] && grep -q '^RESET PASS' "$out/sim.log"; then
  echo "reset PASS"
else
  echo "reset FAIL (exit $status)"
  exit 1
fi
