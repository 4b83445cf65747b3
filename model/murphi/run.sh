#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$here/../.." && pwd)/build/model
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "rumur is not installed (apt-get install rumur)" >&2
  exit 1
fi
rumur --version > "$out/rumur.version"

failed=0
: > "$out/summary.txt"

# check NAME SOURCE DEADLOCK EXPECT [SED ARGS]
# EXPECT is "pass" or the error that the variant must report with a trace.
check() {
  local name=$1 source=$2 deadlock=$3 expect=$4
  shift 4
  local model=$out/$name.m

  if [ $# -eq 0 ]; then
    cp "$here/$source" "$model"
  else
    sed "$@" "$here/$source" > "$model"
    if cmp -s "$model" "$here/$source"; then
      echo "$name: variant edit matched nothing" | tee -a "$out/summary.txt"
      failed=1
      return
    fi
  fi

  # one thread on the failing variants, so the search stays breadth first and the trace is the shortest
  local threads=4
  if [ "$expect" != pass ]; then
    threads=1
  fi
  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start=$SECONDS status=0
  "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 || true)

  local verdict=FAIL
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      verdict=ok
    fi
  elif [ $status -ne 0 ] && grep -q 'error trace' "$out/$name.log" \
      && grep -qF "$expect" "$out/$name.log"; then
    verdict=ok
  fi
  if [ $verdict != ok ]; then
    failed=1
  fi
  printf '%-32s %-6s %-4s %6ss  %s  (expected: %s)\n' \
    "$name" "$verdict" "$status" "$seconds" "${states:-no state count}" "$expect" | tee -a "$out/summary.txt"
}

# bank messages
check bank_messages bank_messages.m stuck pass
check bank_messages_queue1 bank_messages.m stuck "post lost, drain queue full" \
  -e 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 1;/'
check bank_messages_early_free bank_messages.m stuck "drain access to a copy that is not posted" \
  -e 's/^  drain_active & drain_next = CELLS & drain_count = 0 & !free_wire.valid$/  drain_active \& drain_next = CELLS \& !free_wire.valid/'

# accumulate pipeline
check accumulate_pipeline accumulate_pipeline.m off pass
check accumulate_pipeline_count4 accumulate_pipeline.m off pass \
  -e 's/^  COUNT_MAX: 3;/  COUNT_MAX: 4;/' -e '/^liveness/,$d'
check accumulate_pipeline_window2 accumulate_pipeline.m off "undefined read data reached the sum" \
  -e 's/^  WINDOW: 3;/  WINDOW: 2;/'
check accumulate_pipeline_no_copy_match accumulate_pipeline.m off "update lost or applied twice" \
  -e 's/^  return stage.valid & stage.cell = cell & stage.copy = copy;/  return stage.valid \& stage.cell = cell;/'
check accumulate_pipeline_post_at_issue accumulate_pipeline.m off "drain read of an unfinished copy" \
  -e 's/^  if write_port.last then/  if issue.last then/' \
  -e 's/^    post.copy := write_port.copy;/    post.copy := issue.copy;/'
check accumulate_pipeline_no_wait accumulate_pipeline.m off "tile and drain on one read port" \
  -e 's/^  return status\[copy\] != DONE | (free.valid & free.copy = copy);/  return true;/'

exit $failed
