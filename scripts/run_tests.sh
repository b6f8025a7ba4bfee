#!/usr/bin/env bash
# Project test suite
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
misses=()
failures=()
mkdir -p build/test

# Tell whether a key stands in signoff/pending
listed() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Count one finished step
count() {
  local key=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "test: $key passed in $seconds s"
    passed=$((passed + 1))
  elif listed "$key"; then
    echo "test: $key failed, a listed miss in signoff/pending"
    misses+=("$key")
  else
    echo "test: $key FAILED in $seconds s"
    failed=$((failed + 1))
    failures+=("$key")
  fi
}

# Run one step in the foreground
step() {
  local key=$1
  shift
  echo "test: $key: $*"
  local start=$SECONDS
  "$@"
  count "$key" $? $((SECONDS - start))
}

# Start the sign-off function checks beside the flow
# The bench, its coverage and its mutants take about ten minutes on their own cores, as long as synthesis and placement.
echo "test: signoff_function started in the background, log in build/test/signoff_function.log"
function_start=$SECONDS
signoff run signoff/doradito_cps.toml --only lock,design,bench,mutants,coverage --out build/signoff/function \
  > build/test/signoff_function.log 2>&1 &
function_pid=$!

step reference python3 model/test_cps_ref.py
step four_state bash tests/four_state/run.sh
step unit_datapath make unit-datapath
step tag_check_bad_input make test-tag-check
step model_cases_bad_input make test-model-cases
step pool_scan_bad_input make test-pool-scan-check
step formal_return_slot make formal-return-slot
step backlog_peak make backlog-peak
step route_attempts make test-route-attempts
step flow_place make place
step check_flow make check-flow
step check_floorplan make check-floorplan
step check_floorplan_bad_input make test-check-floorplan
step check_vt make check-vt
step check_outline make check-outline
step check_vt_bad_input make test-check-vt
step check_outline_bad_input make test-check-outline
step scan_shift make scan-shift
step signoff_early signoff run signoff/doradito_cps.toml --early build/doradito_cps/place.odb --out build/signoff/early

# Collect the sign-off function checks
wait "$function_pid"
function_status=$?
cat build/test/signoff_function.log
count signoff_function "$function_status" $((SECONDS - function_start))

echo "test: listed misses: ${misses[*]:-none}"
echo "test: failures: ${failures[*]:-none}"
echo "test: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
