#!/usr/bin/env bash
# the patched bench on each mutant of STATUS.SATURATED; every mutant must
# fail at least one run, and a mutant that passes all runs fails this check
set -uo pipefail
cd "$(dirname "$0")/../.."
src=${SATURATED_SRC:-build/saturated/src}
out=${MUTANT_DIR:-build/saturated/mutants}
mkdir -p "$out"
python3 tests/saturated/mutants.py "$src/rtl" "$out" || exit 1

status=0
for rtl in "$out"/*/rtl; do
    name=$(basename "$(dirname "$rtl")")
    RTL=$(realpath "$rtl") OUT=$(realpath "$out/$name")/bench "$src/tb/run_bench.sh" > "$out/$name.log" 2>&1
    if [ $? -eq 0 ]; then
        echo "mutants: $name SURVIVED: every run of the bench passed"
        status=1
    else
        echo "mutants: $name killed by: $(awk '$2 == "FAIL" {printf "%s ", $1}' "$out/$name.log")"
    fi
done
exit $status
