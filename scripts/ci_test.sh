#!/usr/bin/env bash
# Landing checks: function, placement through global placement, early sign-off and the floorplan targets.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s)"
  fi
}

# FUNCTION
step function signoff run signoff/eyre_bpu.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step fourstate make check-fourstate

# FLOW THROUGH GLOBAL PLACEMENT, WITH ITS CHECKS AND THE FLOORPLAN TARGETS
step place make place-ci

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff run signoff/eyre_bpu.toml --early build/flow/results/asap7/eyre_bpu/base/3_3_place_gp.odb --out build/ci/early

# OWN CHECKS ON BAD INPUTS
step place_checks_bad_input make place-checks-fail
step floorplan_bad_input make check-floorplan-fails

# STAGE STAMPS, AND THE TEST ON A PLANTED FAULT
step stamps make check-stamps check-stamps-bad

# KIT UPDATE, AND ITS CHECK ON TWO PLANTED FAULTS
step kit_update make check-kit-update
step kit_bad_input make check-kit-update-bad

# TARGETS ON TWO BAD INPUTS, ON THE PLACED DATABASE
step targets_bad_input make check-targets-bad TARGETS_ODB=build/flow/results/asap7/eyre_bpu/base/3_3_place_gp.odb \
  TARGETS_BENCH=build/ci/function/report.json

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
