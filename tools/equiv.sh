#!/bin/bash
# usage: tools/equiv.sh NETLIST STAGES FOLDER, settings in the environment
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
here=$(pwd -P)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$3/in"
work=$(realpath "$3")
rm -rf "$work/in"/*

libs=()
for lib in $SLOW_LIB_FILES ${ADDITIONAL_LIBS:-}; do
  libs+=("$(realpath "$lib")")
done

reference=(gatesyn ref --top "$DESIGN_NAME" --threads "${THREADS:-1}" -o "$work/in/ref.v"
           --findings "$work/in/ref.found")
for lib in "${libs[@]}"; do reference+=(--lib "$lib"); done
for parameter in ${VERILOG_TOP_PARAMS:-}; do reference+=(-G "$parameter"); done
for port in ${EQUIV_REMOVE_PORTS:-}; do reference+=(--remove-port "$port"); done
for box in ${SYNTH_BLACKBOXES:-}; do reference+=(--blackbox "$box"); done
sources=()
for source in $VERILOG_FILES; do sources+=("$here/$source"); done
"${reference[@]}" "${sources[@]}"

# an x in the RTL may take any value only where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  golden_x=dont_care
fi

if [ -n "${EQUIV_REMOVE_PORTS:-}" ]; then
  python3 "$here/tools/drop_ports.py" "$netlist" "$work/in/net.v" "$DESIGN_NAME" $EQUIV_REMOVE_PORTS
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"
# more hints, such as the base's synthesis beside a changed one's
hints="'in/stages'"
index=0
for extra in ${EQUIV_EXTRA_HINTS:-}; do
  index=$((index + 1))
  cp -r "$(realpath "$extra")" "$work/in/hints$index"
  hints="$hints, 'in/hints$index'"
done

quote() { local out=() item; for item in "$@"; do out+=("'$item'"); done; local IFS=,; echo "[${out[*]}]"; }
constants=()
for pair in ${EQUIV_CONSTANTS:-}; do constants+=("${pair%%=*}: ${pair#*=}"); done
resets=()
for pair in ${EQUIV_RESETS:-}; do resets+=("${pair%%=*}: ${pair#*=}"); done
clocks=(${EQUIV_CLOCKS})

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_NAME'"
  echo "verilog_design2_top: '$DESIGN_NAME'"
  echo "liberty_files: $(quote "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote "${clocks[@]}")"
  if [ ${#clocks[@]} -gt 1 ]; then echo "control_rule: off"; fi
  if [ ${#constants[@]} -gt 0 ]; then (IFS=,; echo "constants: {${constants[*]}}"); fi
  if [ ${#resets[@]} -gt 0 ]; then (IFS=,; echo "reset: {${resets[*]}}"); echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}"; fi
  # library clock gates read as the enables that they stand for
  if [ -n "${EQUIV_GATES_AS_ENABLES:-}" ]; then echo "clock_gates: as_enables"; fi
  echo "hints: [$hints]"
  echo "threads: ${THREADS:-1}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
