#!/usr/bin/env bash
# regenerate the kernel coefficients and compare them with the committed set, or with the file given
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
committed=${1:-$root/tests/cases/kernel_coefficients.hex}
generated=$(mktemp)
trap 'rm -f "$generated"' EXIT
python3 "$root/tests/cases/kernel_coefficients.py" "$generated"

if ! diff "$generated" "$committed"; then
  echo "$committed differs from the output of tests/cases/kernel_coefficients.py (< generated, > file)"
  exit 1
fi
echo "$committed matches tests/cases/kernel_coefficients.py"
