#!/bin/bash
# Stand-in router for the route_attempts.sh test
# STUB_STOPS lists, for each seed in turn, the pin that stops the attempt (DRT-1231), "other" for another error,
# or "done" for a finished route.
set -u
outcome=$(echo "$STUB_STOPS" | cut -d' ' -f"$ROUTE_SEED")
echo "stub router: seed $ROUTE_SEED, nudge file $ROUTE_NUDGES"
if [ -s "$ROUTE_NUDGES" ]; then
  sed 's/^/stub router: listed /' "$ROUTE_NUDGES"
fi
case "$outcome" in
  done) exit 0 ;;
  other) echo "[ERROR DRT-0073] No access point for some pin."; exit 1 ;;
  *) echo "[ERROR DRT-1231] Pin $outcome does not have access point"; exit 1 ;;
esac
