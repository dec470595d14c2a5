#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/models"
mkdir -p "$out"

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(message_network home_queue)
fi

failed=0
for name in "${models[@]}"; do
  source="$root/model/murphi/$name.m"
  log="$out/$name.log"

  # GENERATE AND COMPILE
  rumur --threads 4 --output "$out/$name.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # CHECK
  start=$(date +%s)
  status=0
  "$out/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, ${explored:-no state count}, ${seconds} s"
  else
    echo "$name: FAIL (exit $status), ${explored:-no state count}, ${seconds} s, see $log"
    grep -E 'Assertion failed|invariant|deadlock|not hit|error\(s\) found' "$log" | head -n 5 || true
    failed=1
  fi
done

exit "$failed"
