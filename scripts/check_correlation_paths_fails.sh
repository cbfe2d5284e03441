#!/bin/bash
# the path check must fail, and its mean deviation must grow, once the sign-off SPEF at SS
# carries twice its resistance and capacitance. It runs on the 200 worst paths, because each
# path is looked up on its own and 1,000 take about ten minutes a session.
set -u
build=${BUILD:-build}
out=${OUT:-build/checks/correlation_paths_case}
export PATH_COUNT=${PATH_COUNT:-200}
mkdir -p "$out"

python3 tests/cases/scale_spef.py "$build/signoff/itp/parasitics/SS.spef" "$out/SS.spef" 2 2 > "$out/scale.log" 2>&1 \
  || { echo "FAIL correlation_paths_case: the broken SPEF was not made (see $out/scale.log)"; exit 1; }

BUILD=$build OUT=$out/timing python3 scripts/check_correlation_paths.py > "$out/real.log" 2>&1
BUILD=$build OUT=$out/timing SPEF_SS=$out/SS.spef python3 scripts/check_correlation_paths.py > "$out/check.log" 2>&1
code=$?
mean() {
  sed -n 's/.*extracted: mean \([-+0-9.]*\)%.*/\1/p' "$1" | tr -d +-
}
real=$(mean "$out/real.log")
broken=$(mean "$out/check.log")
if [ "$code" -ne 0 ] && [ -n "$real" ] && [ -n "$broken" ] && awk -v a="$broken" -v b="$real" 'BEGIN { exit !(a > b) }'; then
  echo "PASS correlation_paths_case: the check failed as it must, mean deviation $real% real, $broken% broken"
  exit 0
fi
echo "FAIL correlation_paths_case: exit $code, mean deviation ${real:-unread}% real, ${broken:-unread}% broken (see $out/check.log)"
exit 1
