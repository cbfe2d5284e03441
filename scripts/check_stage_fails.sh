#!/bin/bash
# both stage checks must report more misses once the sign-off SPEF at SS carries twice its
# resistance and capacitance, and must fail on it.
set -u
build=${BUILD:-build}
out=${OUT:-build/checks/stage_case}
mkdir -p "$out"
spef=$build/signoff/itp/parasitics/SS.spef

python3 tests/cases/scale_spef.py "$spef" "$out/SS.spef" 2 2 > "$out/scale.log" 2>&1 \
  || { echo "FAIL stage_case: the broken SPEF was not made (see $out/scale.log)"; exit 1; }

# misses in the setup-at-SS lines of a log, summed
setup_misses() {
  sed -n -e 's/^setup at SS: [0-9]* worst endpoints at the clock tree, \([0-9]*\) over.*/\1/p' \
    -e 's/^[a-z]* setup at SS: [0-9]* endpoints fail at sign-off, \([0-9]*\) of them.*/\1/p' "$1" \
    | awk '{ total += $1; lines++ } END { if (lines) print total }'
}

failed=0
for check in slack new_failures; do
  BUILD=$build OUT=$out/timing python3 scripts/check_stage_$check.py > "$out/$check.real.log" 2>&1
  BUILD=$build OUT=$out/timing SPEF_SS=$out/SS.spef python3 scripts/check_stage_$check.py > "$out/$check.log" 2>&1
  code=$?
  real=$(setup_misses "$out/$check.real.log")
  broken=$(setup_misses "$out/$check.log")
  if [ "$code" -ne 0 ] && [ -n "$real" ] && [ -n "$broken" ] && [ "$broken" -gt "$real" ]; then
    echo "PASS stage_case $check: the check failed as it must, setup at SS $real misses on the real SPEF, $broken on the broken one"
  else
    echo "FAIL stage_case $check: exit $code, setup at SS misses ${real:-unread} real, ${broken:-unread} broken (see $out/$check.log)"
    failed=1
  fi
done
exit $failed
