#!/bin/sh
# ----------------------------------------------------------------------------
# eco_retry.sh  Run an ECO step again with the nets of unreachable pins cleared
# ----------------------------------------------------------------------------
#
#   eco_retry.sh LOG PINS TRIES COMMAND...
#
# An ECO's detailed route on a routed database can stop in its first
# iteration with DRT-1231 (a pin without an access point inside the router's
# window) on a pin whose net still holds its old wire: the pin's access
# points, found again for the changed placement, no longer meet that wire.
# Such a net routes once its wire is gone. This runs COMMAND; when it fails
# and LOG names such pins, it adds them to the list PINS, which the ECO step
# reads (ECO_REROUTE_PINS) to clear those nets' wires, and runs COMMAND
# again, at most TRIES times in all. It fails on any other failure, and when
# a run names no pin that was not already listed.
set -u
if [ $# -lt 4 ]; then
  echo "usage: eco_retry.sh LOG PINS TRIES COMMAND..." >&2
  exit 2
fi
log=$1
pins=$2
tries=$3
shift 3

: > "$pins"
try=1
while :; do
  echo "eco_retry: run $try of $tries, $(wc -l < "$pins") pins listed"
  rm -f "$log"
  if "$@"; then
    exit 0
  fi
  if [ ! -r "$log" ]; then
    echo "eco_retry: FAIL, the step failed and left no log $log" >&2
    exit 1
  fi
  new=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" \
        | sort -u | while IFS= read -r pin; do
            grep -qxF -- "$pin" "$pins" || printf '%s\n' "$pin"
          done)
  if [ -z "$new" ]; then
    echo "eco_retry: FAIL, the step failed without a new DRT-1231 pin" >&2
    exit 1
  fi
  printf '%s\n' "$new" >> "$pins"
  echo "eco_retry: pins without access point:"
  printf '  %s\n' "$new"
  if [ "$try" -ge "$tries" ]; then
    echo "eco_retry: FAIL, $tries runs used" >&2
    exit 1
  fi
  try=$((try + 1))
done
