#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/murphi"
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# The thread count is fixed when rumur generates the checker.
threads=4
status=0

check() {
  local model=$1
  local deadlock=$2
  local log="$work/$model.log"

  if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
      --output "$work/$model.c" "$root/model/murphi/$model.m"; then
    echo "FAIL: $model does not generate"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread; then
    echo "FAIL: $model does not compile"
    return 1
  fi

  local start=$SECONDS
  timeout 300 "$work/$model" > "$log" 2>&1
  local rc=$?
  local seconds=$((SECONDS - start))
  if [ $rc -eq 124 ]; then
    echo "FAIL: $model did not finish in 300 s"
    return 1
  fi
  if [ $rc -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL: $model reports an error, see $log"
    grep -m 3 -E "failed|rror|deadlock" "$log"
    return 1
  fi

  local states
  states=$(grep -m 1 -E "^[[:space:]]*[0-9]+ states," "$log" | awk '{print $1}')
  if [ -z "$states" ]; then
    echo "FAIL: $model summary not found in $log"
    return 1
  fi
  echo "PASS: $model, $states states in $seconds s"
}

check messages stuck || status=1
check pipeline stuttering || status=1
exit $status
