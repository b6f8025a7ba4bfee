#!/bin/bash
# Run a detailed routing stage with a seed for the router's order of nets, and again with the next seed when the
# router stops on a pin with no access point inside a worker's window (DRT-1231). Any other failure, or a stop on
# every seed, fails the stage.
# Usage: route_attempts.sh COMMAND...
set -u -o pipefail
seeds="1 2 3"
for seed in $seeds; do
  echo "route_attempts: seed $seed"
  log=$(mktemp)
  if ROUTE_SEED=$seed "$@" 2>&1 | tee "$log"; then
    rm -f "$log"
    exit 0
  fi
  if ! grep -q "ERROR DRT-1231" "$log"; then
    rm -f "$log"
    echo "route_attempts: failed with seed $seed, not on DRT-1231"
    exit 1
  fi
  rm -f "$log"
  echo "route_attempts: DRT-1231 with seed $seed"
done
echo "route_attempts: DRT-1231 on every seed ($seeds)"
exit 1
