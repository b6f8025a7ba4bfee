#!/bin/bash
# Retries of a detailed routing stage after DRT-1231
set -u -o pipefail
cd "$(dirname "$0")/../.."
work=build/test/route_attempts
script=${ROUTE_ATTEMPTS_SCRIPT:-flow/lib/route_attempts.sh}
rm -rf "$work"
mkdir -p "$work"
first='u_sched.dependency.slot_y_q\[63\]\[2\]$_DFFE_PP_/SE'
second='u_sched.residency.slot_q\[19\]$_DFFE_PP_/SE'
failed=0

# Run one case and compare the exit status and the listed instances
attempt_case() {
  local name=$1 stops=$2 status=$3 listed=$4
  local nudges=$work/$name.txt
  echo "route_attempts test: $name"
  STUB_STOPS=$stops bash "$script" "$nudges" bash tests/route_attempts/stub_router.sh \
    > "$work/$name.log" 2>&1
  local got=$?
  local names
  names=$(cat "$nudges" 2>/dev/null | tr '\n' ' ')
  if [ "$got" -ne "$status" ] || [ "$names" != "$listed" ]; then
    echo "route_attempts test: $name FAILED: status $got, expected $status; listed '$names', expected '$listed'"
    failed=1
  else
    echo "route_attempts test: $name passed (status $got, listed '$names')"
  fi
}

attempt_case finished_first "done" 0 ""
attempt_case two_stops "$first $second done" 0 "${first%/*} ${second%/*} "
attempt_case other_error "other done" 1 ""
attempt_case stops_every_time "$first $first $first" 1 "${first%/*} ${first%/*} ${first%/*} "

# The second attempt must see the first stopping instance in its file
if ! grep -qF "stub router: listed ${first%/*}" "$work/two_stops.log"; then
  echo "route_attempts test: the second attempt did not read the first stopping instance"
  failed=1
fi
exit $failed
