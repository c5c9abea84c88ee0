#!/bin/bash
# Usage: check.sh VERIFIER LOG [EXPECTED_ERROR]
set -u
verifier=$1
log=$2
expected=${3:-}
limit=${MODEL_TIME:-1200}
name=$(basename "$verifier")

start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states' "$log" | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s (log $log)"
  exit 1
fi

# PASS RUN
if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL (log $log)"
  grep -E 'failed|error' "$log" | head -3
  exit 1
fi

# SELF-TEST RUN, the wrong rule must be caught
if [ $status -ne 0 ] && grep -qF "$expected" "$log"; then
  echo "$name: caught as expected ($expected), $states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expected\" (log $log)"
exit 1
