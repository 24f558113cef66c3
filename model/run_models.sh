#!/bin/bash
# Builds and runs the protocol models. With no arguments it runs the default set below;
# with arguments it runs each named model file as it stands.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

# name, file, then constant overrides
jobs=()
if [ $# -eq 0 ]; then
  jobs+=("protocol|$here/protocol.m|")
  jobs+=("protocol_eco|$here/protocol.m|RELEASE_AT_B=true WINDOW_EXTEND=1")
  jobs+=("pipeline|$here/pipeline.m|")
else
  for file in "$@"; do
    jobs+=("$(basename "$file" .m)|$(realpath -m "$file")|")
  done
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found"
    echo "0 passed, ${#jobs[@]} failed"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

passed=0
failed=0
for job in "${jobs[@]}"; do
  IFS='|' read -r name file overrides <<< "$job"
  source="$out/$name.m"

  # copy with overrides
  if ! cp "$file" "$source" 2> /dev/null; then
    echo "FAIL $name: cannot read $file"
    failed=$((failed + 1))
    continue
  fi
  bad=0
  for setting in $overrides; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: .*;" "$source"; then
      echo "FAIL $name: no constant $constant in $file"
      bad=1
      continue
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done
  if [ $bad -ne 0 ]; then
    failed=$((failed + 1))
    continue
  fi

  # generate, compile, run
  if ! rumur --deadlock-detection stuck --threads "$threads" --colour off \
        --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: the model does not build (see $out/$name.rumur.log)"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier does not compile (see $out/$name.cc.log)"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: cut off after $limit s"
    failed=$((failed + 1))
  elif [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states in $seconds s"
    passed=$((passed + 1))
  else
    reason=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    echo "FAIL $name: ${reason:-verifier exit $status} ($states, trace in $out/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
