#!/bin/sh
# Build and check the protocol models with rumur
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

for tool in rumur cc timeout grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

failed=0
for name in dbc_link dbc_send_pipeline; do
  log=$out/$name.log
  rm -f "$out/$name" "$out/$name.c" "$log"

  # Generate and compile
  if ! rumur --colour off --threads 4 --deadlock-detection stuck \
      --output "$out/$name.c" "$root/model/$name.m"; then
    echo "model: $name: rumur failed" >&2
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model: $name: compile failed" >&2
    failed=1
    continue
  fi

  # Check, five minutes at most
  limit=300
  start=$(date +%s)
  timeout -k 10 "$limit" "$out/$name" >"$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "model: $name: FAIL, no result within $limit s" >&2
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model: $name: FAIL, see $log" >&2
    grep -E "failed|violated|not hit|error" "$log" | head -5 >&2
    failed=1
  else
    states=$(grep -E "^[[:space:]]*[0-9]+ states," "$log" | sed 's/^[[:space:]]*//')
    echo "model: $name: PASS in ${seconds} s, $states"
  fi
done

exit $failed
