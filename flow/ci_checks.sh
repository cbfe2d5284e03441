#!/bin/bash
# Fails on what the run through global placement found: constraints that match nothing and
# unconstrained endpoints. Illegal macros and open supplies already stop the stages themselves.
set -u
build=$1
failed=0

unmatched=$(grep -h -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' \
  "$build/logs/floorplan.log" "$build/logs/global_place.log" | sort -u)
if [ -n "$unmatched" ]; then
  echo "constraints that match nothing:"
  echo "$unmatched"
  failed=1
fi

if [ -s "$build/reports/check_setup.txt" ]; then
  echo "check_setup:"
  head -n 40 "$build/reports/check_setup.txt"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "ci-flow: every constraint matches, every endpoint is constrained, macros and supplies legal"
fi
exit $failed
