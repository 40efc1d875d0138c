#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)" >&2; exit 1; }

# A model that runs past five minutes has to be cut down, so the time-out
# counts as a failure.
check() {
  local name=$1 deadlock=$2 source=${3:-$root/model/$1.m} limit=${4:-300}
  rumur --quiet --threads 2 --pack-state off --set-capacity 536870912 \
    --deadlock-detection "$deadlock" --colour off \
    --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" || status=$?
  grep -E '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | sed "s/^[[:space:]]*/$name: /" || true
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAILED (exit $status), see $out/$name.log" >&2
    grep -A3 'error trace for' "$out/$name.log" >&2 || true
    return 1
  fi
  echo "$name: no error found"
}

# The pipeline model with the block's rotating requeue select runs past the
# limit, so it is a separate run (make model_rotating) with a longer one.
if [ "${1:-}" = rotating ]; then
  patch -s -o "$out/replay_pipeline_rotating.m" "$root/model/replay_pipeline.m" "$root/model/rotating_select.patch"
  check replay_pipeline_rotating stuttering "$out/replay_pipeline_rotating.m" 900
  exit
fi

check replay_messages stuck
check replay_pipeline stuttering
