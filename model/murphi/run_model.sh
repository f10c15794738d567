#!/bin/bash
# Run one Murphi model and check its outcome

set -u

# arguments: NAME SOURCE THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass, or fail:TEXT with TEXT taken from the expected error report
name=$1
source=$2
threads=$3
expect=$4
shift 4

build=${MODEL_BUILD:-build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
rumur=${RUMUR:-rumur}
model=$build/$name.m
log=$build/$name.log

fail() {
  echo "MODEL $name: FAIL ($1)"
  exit 1
}

mkdir -p "$build" || fail "cannot create $build"
command -v "$rumur" > /dev/null || fail "$rumur not installed"
command -v gcc > /dev/null || fail "gcc not installed"
[ -f "$source" ] || fail "no model $source"

# set the constants of this run, each of which must exist exactly once
cp "$source" "$model" || fail "cannot copy $source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  count=$(grep -c "^  $constant: [^;]*;" "$model")
  [ "$count" = 1 ] || fail "constant $constant found $count times"
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$model"
  grep -q "^  $constant: $value;" "$model" || fail "constant $constant not set"
done

# generate and compile the verifier
echo "MODEL $name: generating ($threads threads, ${*:-default constants})"
"$rumur" --threads "$threads" --deadlock-detection off "$model" -o "$build/$name.c" \
  > "$build/$name.rumur.log" 2>&1 || fail "rumur failed, see $build/$name.rumur.log"
gcc -O2 -mcx16 -std=c11 "$build/$name.c" -lpthread -o "$build/$name" \
  > "$build/$name.gcc.log" 2>&1 || fail "gcc failed, see $build/$name.gcc.log"

# run it under the time limit
echo "MODEL $name: checking, expecting $expect"
start=$(date +%s)
timeout "$time_limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" = 124 ] && fail "timed out after $time_limit s"

summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')
[ -n "$summary" ] || fail "no state count in $log"
if grep -q "No error found." "$log"; then
  outcome=pass
elif grep -qE "[0-9]+ error\(s\) found." "$log"; then
  outcome=fail
else
  fail "no result in $log"
fi
report=$(grep -A2 -E "error trace for the error|liveness property .* violated|cover .* not hit" "$log" \
  | grep -vE "^(--|The following)" | sed 's/^[[:space:]]*//' | grep -v '^$' | head -1)

# compare with the expectation
case "$expect" in
  pass)
    [ "$outcome" = pass ] && [ "$status" = 0 ] || fail "expected pass, found: $report"
    ;;
  fail:*)
    text=${expect#fail:}
    [ "$outcome" = fail ] || fail "expected a failure, found none"
    grep -qF -- "$text" "$log" || fail "expected \"$text\", found: $report"
    ;;
  *)
    fail "unknown expectation $expect"
    ;;
esac

echo "MODEL $name: OK ($outcome as expected, $summary, wall ${seconds} s)"
[ "$outcome" = fail ] && echo "MODEL $name: reported: $report"
exit 0
