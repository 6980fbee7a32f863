#!/usr/bin/env bash
# Step stamps on scratch files. STEP_STAMPS_SCRIPT selects the script under test.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$(realpath "${STEP_STAMPS_SCRIPT:-$root/scripts/step_stamps.py}")

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cd "$scratch"

fail() {
  echo "FAILED: $*"
  exit 1
}

stamps() {
  python3 "$script" "$1" step --stamp step.stamp --input start.odb --input script.tcl --value "threads=$threads" \
    --output result.odb
}

# expect EXIT COMMAND: the exit status and the last line printed
expect() {
  local want=$1
  shift
  output=$("$@" 2>&1)
  local got=$?
  [ "$got" -eq "$want" ] || fail "$* exited $got, not $want: $output"
}

echo "database" > start.odb
echo "script" > script.tcl
threads=15

expect 10 stamps check
grep -q "runs: no stamp" <<< "$output" || fail "a step without a stamp did not say so: $output"
expect 1 stamps record
grep -q "output missing" <<< "$output" || fail "record without the output did not fail: $output"
echo "routed" > result.odb
expect 0 stamps record
expect 0 stamps check
grep -q "up to date" <<< "$output" || fail "a recorded step is not up to date: $output"

# Dates do not count.
touch -d "2030-01-01" start.odb script.tcl
expect 0 stamps check

# Content counts, also when the date stays.
cp -p script.tcl script.old
echo "script, edited" > script.tcl
touch -r script.old script.tcl
expect 10 stamps check
grep -q "file script.tcl changed" <<< "$output" || fail "an edited script was not named: $output"
[ ! -e step.stamp ] || fail "the stamp of a step that runs was kept"
expect 0 stamps record
expect 0 stamps check

# A value counts.
threads=12
expect 10 stamps check
grep -q "value threads changed" <<< "$output" || fail "a new thread count was not named: $output"
expect 0 stamps record

# A missing output reruns the step.
rm result.odb
expect 10 stamps check
grep -q "output missing: result.odb" <<< "$output" || fail "a missing output was not named: $output"
echo "routed" > result.odb
expect 0 stamps record

# Errors of the check are neither a pass nor a run: a missing input, an empty value, a record
# without a check before it.
mv start.odb start.moved
expect 1 stamps check
grep -q "input start.odb is missing" <<< "$output" || fail "a missing input was not an error: $output"
mv start.moved start.odb
threads=""
expect 1 stamps check
grep -q "value threads is empty" <<< "$output" || fail "an empty value was not an error: $output"
threads=12
expect 1 stamps record
grep -q "needs a check before the run" <<< "$output" || fail "a record without a check passed: $output"

echo "step stamps: all cases passed"
