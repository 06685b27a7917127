#!/bin/bash
# Build and check the Murphi protocol models; --faults checks that every broken variant fails
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/murphi
threads=4
limit=300

models=(link_messages grant_pipeline)
declare -A faults=(
  [link_messages]="1 2 3 4 5"
  [grant_pipeline]="1 2 3 4"
)

mode=design
if [ "${1:-}" = "--faults" ]; then
  mode=faults
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--faults]" >&2
  exit 2
fi

for tool in rumur gcc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build"

# build NAME SOURCE: generate and compile one checker
build() {
  rumur --threads $threads --deadlock-detection stuck --pack-state off \
    "$2" --output "$build/$1.c" > "$build/$1.rumur.log" 2>&1 &&
  gcc -std=c11 -O2 -mcx16 "$build/$1.c" -o "$build/$1" -lpthread \
    > "$build/$1.gcc.log" 2>&1
}

# check NAME: run one checker, print its figures, set verdict
check() {
  local log=$build/$1.log status=0 start end
  start=$(date +%s)
  timeout $limit "$build/$1" > "$log" 2>&1 || status=$?
  end=$(date +%s)
  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -dc 0-9)
  seconds=$((end - start))
  message=$(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//' || true)
  if [ $status -eq 124 ]; then
    verdict=timeout
  elif grep -q 'not hit' "$log"; then
    verdict="cover not hit: $(grep 'not hit' "$log" | head -1 | sed 's/^[[:space:]]*//')"
  elif [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    verdict=pass
  elif [ -n "$message" ]; then
    verdict="error: $message"
  else
    verdict="failed (exit $status, see $log)"
  fi
}

failures=0

if [ $mode = design ]; then
  for model in "${models[@]}"; do
    if ! build $model "$here/$model.m"; then
      echo "$model: FAIL, does not build (see $build/$model.rumur.log, $build/$model.gcc.log)"
      failures=$((failures + 1))
      continue
    fi
    check $model
    printf '%s: %s states, %s s, %s\n' $model "${states:-?}" $seconds "$verdict"
    [ "$verdict" = pass ] || failures=$((failures + 1))
  done
else
  for model in "${models[@]}"; do
    for fault in ${faults[$model]}; do
      name=${model}_fault$fault
      sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$here/$model.m" > "$build/$name.m"
      if ! grep -q "^  FAULT: $fault;" "$build/$name.m" || ! build $name "$build/$name.m"; then
        echo "$name: FAIL, variant not built"
        failures=$((failures + 1))
        continue
      fi
      check $name
      steps=$(grep -c '^Rule' "$build/$name.log" || true)
      if [[ $verdict == error:* ]]; then
        printf '%s: caught after %s states, trace of %s steps, %s\n' $name "${states:-?}" "$steps" "${verdict#error: }"
      else
        printf '%s: FAIL, broken rule not caught (%s)\n' $name "$verdict"
        failures=$((failures + 1))
      fi
    done
  done
fi

if [ $failures -gt 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all checks passed"
