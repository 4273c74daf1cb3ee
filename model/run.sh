#!/bin/sh
# Check the slot protocol models

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
threads=${MODEL_THREADS:-3}
seconds=${MODEL_SECONDS:-300}
status=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

for name in slot_messages slot_pipeline; do
  log="$out/$name.log"

  # Generate and compile the verifier
  echo "model $name: generating with $threads threads"
  if ! rumur --threads "$threads" --pack-state off --colour off "$root/model/$name.m" --output "$out/$name.c"; then
    echo "model $name: FAIL (rumur could not generate the verifier)"
    status=1
    continue
  fi
  echo "model $name: compiling"
  if ! cc -std=gnu11 -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread; then
    echo "model $name: FAIL (verifier did not compile)"
    status=1
    continue
  fi

  # Run the verifier, which must finish in time and find no error
  echo "model $name: checking, at most $seconds s"
  timeout "$seconds" "$out/$name" >"$log" 2>&1
  result=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$result" -eq 124 ]; then
    echo "model $name: FAIL (did not finish in $seconds s, see $log)"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model $name: FAIL (exit $result, see $log)"
    grep -E 'failed|violated|deadlock' "$log" | head -5
    status=1
  else
    echo "model $name: PASS, $summary"
  fi
done

exit $status
