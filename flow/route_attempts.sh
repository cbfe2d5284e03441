#!/bin/bash
# usage: flow/route_attempts.sh OUTPUT LOG COMMAND...
# at most four sessions of flow/route_changed.tcl, each from the stage's unrouted database
set -u
export ROUTE_OUTPUT=$1 ROUTE_LOG=$2
shift 2
for attempt in 1 2 3 4; do
  echo "route: attempt $attempt"
  "$@" flow/route_changed.tcl
  code=$?
  [ "$code" -eq 2 ] || exit "$code"
done
echo "route: still stopped after $attempt attempts"
exit 1
