#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs it. The sign-off command is the official runner.
#   tb/run_bench.sh                 build, then every run
#   tb/run_bench.sh gaps reset_reg  build, then the runs named
#   NO_BUILD=1 tb/run_bench.sh ...  reuse the last build
#   RTL=DIR OUT=DIR tb/run_bench.sh  another copy of rtl/, built into another folder
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${OUT:-build/bench}
rtl=${RTL:-rtl}
period_ns=0.889
mkdir -p "$out/logs"

declare -A runs=(
  [workload]="+test=workload"
  [long_runs]="+test=long_runs"
  [small_subgrids]="+test=small_subgrids"
  [forwarding]="+test=forwarding"
  [edges]="+test=edges"
  [saturation]="+test=saturation"
  [coefficients]="+test=coefficients"
  [drain_stall]="+test=drain_stall"
  [gaps]="+test=gaps"
  [reset_core]="+test=reset_core +verilator+rand+reset+2 +verilator+seed+11"
  [reset_reg]="+test=reset_reg +verilator+rand+reset+2 +verilator+seed+12"
  [reset_both]="+test=reset_both +verilator+rand+reset+2 +verilator+seed+13"
)
order=(workload long_runs small_subgrids forwarding edges saturation coefficients drain_stall gaps
       reset_core reset_reg reset_both)

# behavioural clock gate for plain Verilator runs; sign-off supplies the kit's own cells
if [[ ! -f "$out/kit_cells.sv" ]]; then
  cat > "$out/kit_cells.sv" <<'EOF'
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
EOF
fi

# coefficient set against its generator
tests/check_coefficients.sh

if [[ "${NO_BUILD:-0}" != 1 ]]; then
  sources=("$out/kit_cells.sv" "$rtl"/common/*.sv "$rtl"/tile/*.sv "$rtl"/top/*.sv tb/macros/*.sv
           model/gridder_model_pkg.sv tb/gridder_tb_pkg.sv tb/gridder_tb.sv)
  echo "building $out/obj/bench"
  verilator --binary --timing --timescale 1ns/1ps --top-module gridder_tb -o bench \
    --x-initial unique --x-assign unique -j 4 --output-groups 4 --output-split-cfuncs 1000 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --Mdir "$out/obj" "${sources[@]}" > "$out/logs/build.log" 2>&1 \
    || { grep -E '%Error' "$out/logs/build.log" | head -20; echo "build failed, see $out/logs/build.log"; exit 1; }
fi

selected=("$@")
if [[ ${#selected[@]} -eq 0 ]]; then
  selected=("${order[@]}")
fi

failed=0
total_start=$(date +%s.%N)
for name in "${selected[@]}"; do
  if [[ -z "${runs[$name]:-}" ]]; then
    echo "no run named $name"
    exit 1
  fi
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # word splitting of the plusargs is intended
  # shellcheck disable=SC2086
  "$out/obj/bench" ${runs[$name]} +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-16s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'total %.2f s\n' "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
exit $failed
