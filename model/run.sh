#!/usr/bin/env bash
# Murphi model runner

set -u -o pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
work="$root/build/model"
limit=300
threads=4

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (install the rumur package)" >&2
    exit 2
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root/model/transfer.m" "$root/model/pipeline.m")
fi

mkdir -p "$work"
passed=0
failed=0

for model in "${models[@]}"; do
  name="$(basename "$model" .m)"
  log="$work/$name.log"

  if [ ! -f "$model" ]; then
    echo "model $name: FAIL, $model not found"
    failed=$((failed + 1))
    continue
  fi

  # generate and compile the verifier
  echo "model $name: generating the verifier"
  if ! rumur --threads "$threads" --output "$work/$name.c" "$model" > "$work/$name.rumur.log" 2>&1; then
    cat "$work/$name.rumur.log"
    echo "model $name: FAIL, rumur could not translate the model"
    failed=$((failed + 1))
    continue
  fi
  echo "model $name: compiling"
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log"
    echo "model $name: FAIL, the verifier does not compile"
    failed=$((failed + 1))
    continue
  fi

  # run the verifier against the time limit
  echo "model $name: checking, limit $limit s, log $log"
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  explored="$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)"

  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, still running after $limit s"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    grep -A2 -E "error trace for|Assertion failed|liveness property|deadlock" "$log" | head -8
    echo "model $name: FAIL after $seconds s (exit $status), trace in $log"
    failed=$((failed + 1))
  else
    echo "model $name: PASS, $explored in $seconds s"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
