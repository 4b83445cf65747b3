#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: flow/common/drc_draws.sh [-j JOBS] [-b MINUTES] NAME SEED..."
jobs=4
budget=
while getopts "j:b:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    b) budget=$OPTARG ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
name=$1
shift
config=signoff/$name.toml
if [ ! -f "$config" ]; then
  echo "drc_draws: no $config" >&2
  exit 2
fi

out=${DRC_DIR:-build/drc}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"

# a draw is kept when its report is finished, is of this configuration, and
# every input that it names still has the digest it had then
finished() {
  local report=$1/report.json
  jq -e --arg name "$name" '.name == $name and (.verdict | type == "string") and (.checks.drc | type == "object")' \
    "$report" > /dev/null 2>&1 &&
    jq -r '.inputs | to_entries[] | "\(.value)  \(.key)"' "$report" | sha256sum --check --status 2> /dev/null
}

clock() {
  printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}

started=$SECONDS
longest=0
failed=0
complete=0
draws=()
for seed in "$@"; do
  folder=$out/$name-seed$seed

  # draw
  if finished "$folder"; then
    echo "drc_draws: seed $seed kept, $folder is finished on the same inputs"
  else
    spent=$((SECONDS - started))
    if [ -n "$budget" ] && [ $((spent + longest)) -gt $((budget * 60)) ]; then
      echo "drc_draws: stopped before seed $seed, since $(clock $spent) of the budget of $budget minutes is spent and a draw took up to $(clock $longest)"
      break
    fi
    echo "drc_draws: seed $seed into $folder"
    begin=$SECONDS
    signoff run "$config" --only drc --seed "$seed" --out "$folder" -j "$jobs" > "$folder.log" 2>&1
    status=$?
    took=$((SECONDS - begin))
    if [ $took -gt $longest ]; then
      longest=$took
    fi
    echo "drc_draws: seed $seed took $(clock $took), exit $status: $(tail -n 1 "$folder.log")"
    if [ $status -ne 0 ]; then
      failed=1
    fi
  fi
  draws+=("$folder")

  # coverage so far
  rm -f "$out/$name.txt" "$out/$name.windows.txt"
  if ! "$python" flow/common/drc_windows.py -j "$jobs" --out "$out" "${draws[@]}" > "$out/$name.coverage.log" 2>&1; then
    failed=1
    grep -E '^(ERROR|Traceback)' "$out/$name.coverage.log"
  fi
  grep -h '^covered' "$out/$name.txt" 2> /dev/null
  # counted by awk alone: under pipefail, a reader that stops at the first
  # line breaks the writer's pipe and the test reads as no window left
  if [ -s "$out/$name.windows.txt" ] && [ "$(awk 'NR > 1' "$out/$name.windows.txt" | wc -l)" -gt 0 ] &&
    [ "$(awk '$7 == "not-run" { n++ } END { print n + 0 }' "$out/$name.windows.txt")" -eq 0 ]; then
    complete=1
    break
  fi
done

echo
if [ ${#draws[@]} -eq 0 ]; then
  echo "drc_draws: no draw of $name ran"
  exit 1
fi
cat "$out/$name.coverage.log"
if [ $complete -eq 1 ]; then
  echo "drc_draws: every window of $name that holds layout has been checked"
elif [ -s "$out/$name.windows.txt" ]; then
  echo "drc_draws: windows of $name not run (column,row), $(awk '$7 == "not-run"' "$out/$name.windows.txt" | wc -l) in all:"
  awk '$7 == "not-run" { printf "%s,%s ", $1, $2 }' "$out/$name.windows.txt" | fold -s -w 100
  echo
else
  echo "drc_draws: no window of $name could be placed, so none is known to have run"
fi
if [ "$(awk '$7 == "notch" { n++ } END { print n + 0 }' "$out/$name.windows.txt" 2> /dev/null)" -gt 0 ]; then
  echo "drc_draws: the $(awk '$7 == "notch"' "$out/$name.windows.txt" | wc -l) windows inside the notch hold no layout, and are never placed"
fi
if [ $failed -ne 0 ]; then
  echo "drc_draws: FAIL, a draw failed or could not be read"
fi
exit $failed
