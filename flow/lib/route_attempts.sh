#!/bin/bash
# Run a detailed routing stage, and again when the router stops on a pin with no access point inside a worker's
# window (DRT-1231). Each attempt after such a stop takes the next seed for the router's order of nets and moves
# the instances of the stopping pins by one site, through the list in NUDGE_FILE. Any other failure, or a stop on
# every attempt, fails the stage.
# Usage: route_attempts.sh NUDGE_FILE COMMAND...
set -u -o pipefail
nudges=$1
shift
rm -f "$nudges"
for seed in 1 2 3; do
  echo "route_attempts: seed $seed, $(cat "$nudges" 2>/dev/null | wc -l) instances to move"
  log=$(mktemp)
  if ROUTE_SEED=$seed ROUTE_NUDGES=$nudges "$@" 2>&1 | tee "$log"; then
    rm -f "$log"
    exit 0
  fi
  if ! grep -q "ERROR DRT-1231" "$log"; then
    rm -f "$log"
    echo "route_attempts: failed with seed $seed, not on DRT-1231"
    exit 1
  fi
  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/]* does not have access point$/\1/p' "$log" >> "$nudges"
  rm -f "$log"
  echo "route_attempts: DRT-1231 with seed $seed"
done
echo "route_attempts: DRT-1231 on every attempt"
exit 1
