#!/bin/bash
# Builds and runs the protocol models and compares each result with its expectation.
# With no arguments it runs the set below. Each argument is FILE, pass:FILE or fail:FILE,
# a model run as it stands and expected to pass (the default) or to give a counterexample.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

# name | file | constant overrides | expectation
# A failing expectation may name the property or error message that the counterexample must hit.
jobs=()
if [ $# -eq 0 ]; then
  jobs+=("protocol|$here/protocol.m||fail:windows cover the span while data moves|processor read returned data other than the line's last write|final memory equals the sequential result")
  jobs+=("protocol_eco|$here/protocol.m|RELEASE_AT_B=true WINDOW_EXTEND=1|pass")
  jobs+=("pipeline|$here/pipeline.m||pass")
  jobs+=("protocol_no_drain|$root/tests/cases/protocol_no_drain.m||fail:processor read returned data other than the line's last write")
  jobs+=("pipeline_no_merge|$here/pipeline.m|MERGE_TAKE=false|fail:a lookup passes in the cycle its page's entry is taken")
  jobs+=("pipeline_no_rlast_wait|$here/pipeline.m|WAIT_RLAST=false|fail:no R beat is due on an ID without the move or fill that issued it")
  jobs+=("pipeline_early_free|$here/pipeline.m|FREE_AT_TAIL=false|fail:a reservation overlaps beats not yet returned")
  jobs+=("pipeline_passed_free|$here/pipeline.m|RETURN_IN_ORDER=false|fail:a reservation overlaps beats not yet returned|no two live extents overlap")
else
  for argument in "$@"; do
    case $argument in
      pass:*) expect=pass; file=${argument#pass:} ;;
      fail:*) expect=fail; file=${argument#fail:} ;;
      *) expect=pass; file=$argument ;;
    esac
    jobs+=("$(basename "$file" .m)|$(realpath -m "$file")||$expect")
  done
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found"
    echo "model: 0 passed, ${#jobs[@]} failed"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

passed=0
failed=0
for job in "${jobs[@]}"; do
  IFS='|' read -r name file overrides expect <<< "$job"
  # the expectation keeps any | inside its pattern
  expect=${job#*|*|*|}
  pattern=""
  if [ "${expect#fail:}" != "$expect" ]; then
    pattern=${expect#fail:}
    expect=fail
  fi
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
  states=${states:-no state count}

  # a counterexample is a property that failed, with its name or message
  reason=$(awk '/error trace for the error:/ { want = 1; next }
                want && NF { sub(/^[[:space:]]+/, ""); print; exit }
                /liveness property .* violated/ { sub(/^[[:space:]]+/, ""); print; exit }' "$out/$name.log")
  if [ $status -eq 124 ]; then
    result="cut off after $limit s"
    verdict=fail
  elif [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    result="no error found, $states in $seconds s"
    verdict=pass
  elif [ $status -ne 0 ] && grep -q 'error(s) found' "$out/$name.log" && [ -n "$reason" ]; then
    result="counterexample: $reason ($states in $seconds s, trace in $out/$name.log)"
    verdict=counterexample
  else
    result="verifier exit $status without a result ($out/$name.log)"
    verdict=fail
  fi

  if [ "$expect" = pass ] && [ $verdict = pass ]; then
    echo "PASS $name: $result"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ $verdict = counterexample ] \
       && { [ -z "$pattern" ] || grep -qxF -- "$(echo "$reason" | sed 's/^invariant "\(.*\)" failed$/\1/')" <<< "$(tr '|' '\n' <<< "$pattern")"; }; then
    echo "PASS $name (counterexample expected): $result"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ $verdict = counterexample ]; then
    echo "FAIL $name: a counterexample other than the expected one: $result"
    failed=$((failed + 1))
  elif [ "$expect" = fail ] && [ $verdict = pass ]; then
    echo "FAIL $name: the expected counterexample was not found: $result"
    failed=$((failed + 1))
  else
    echo "FAIL $name: $result"
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
