#!/bin/bash
# Murphi models with rumur
set -euo pipefail

FOLDER=$1
LIMIT=$2
BUILD=${BUILD:-build}
OUT=$BUILD/model
mkdir -p "$OUT"

models=$(ls "$FOLDER"/*.m 2>/dev/null || true)
if [ -z "$models" ]; then
  echo "model: FAILED, no Murphi model under $FOLDER/"
  exit 1
fi

passed=0
failed=0
for model in $models; do
  name=$(basename "$model" .m)
  echo "model: $name"

  # generate and compile the checker
  rumur --output "$OUT/$name.c" "$model"
  cc -std=c11 -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread

  # check within the time limit; a cut run is a failure, not a pass
  status=0
  timeout "$LIMIT" "$OUT/$name" >"$OUT/$name.log" 2>&1 || status=$?
  tail -4 "$OUT/$name.log"
  if [ $status -eq 124 ]; then
    echo "model: $name FAILED, cut after $LIMIT s"
    failed=$((failed + 1))
  elif [ $status -ne 0 ]; then
    echo "model: $name FAILED (exit $status)"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
