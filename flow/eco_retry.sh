#!/usr/bin/env bash
# Run the ECO's routing step again where the detailed router stopped on a pin without an access point
# Usage: eco_retry.sh LOG PIN_LIST COMMAND...
# An ECO's detailed route on the routed block can stop on DRT-1231 (a pin without an access point)
# on a net that the ECO did not touch. Each such pin goes to PIN_LIST, which flow/eco_apply.tcl
# reads to destroy that net's wires along with the touched ones, and the step runs again from
# the route stage's database, at most three times in all. Any other failure ends the stage.
set -uo pipefail

log=$1
list=$2
shift 2

for attempt in 1 2 3; do
  if "$@"; then
    exit 0
  fi
  if [ ! -f "$log" ]; then
    echo "eco_retry: attempt $attempt failed and left no log $log" >&2
    exit 1
  fi
  cp "$log" "${log%.log}_attempt$attempt.log"
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "eco_retry: attempt $attempt failed without DRT-1231" >&2
    exit 1
  fi
  printf '%s\n' $pins >> "$list"
  echo "eco_retry: attempt $attempt stopped on DRT-1231 at: $(echo $pins); routing again with their nets"
done
echo "eco_retry: three attempts stopped on DRT-1231" >&2
exit 1
