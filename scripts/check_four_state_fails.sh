#!/bin/bash
# the four-state check must catch a ready that comes out of reset unknown. This passes only when
# the check fails on the broken copy and names resolve_ready.
set -u
out=${OUT:-build/checks/four_state_case}
mkdir -p "$out"
bash tests/cases/drop_ready_reset.sh "$out/rtl" || exit 1
RTL_DIR=$out/rtl OUT=$out bash scripts/check_four_state.sh > "$out/check.log" 2>&1
code=$?
if [ "$code" -ne 0 ] && grep -q "^unknown resolve_ready" "$out/check.log"; then
  echo "PASS four_state_case: the check failed as it must ($(grep '^FAIL' "$out/check.log"))"
  exit 0
fi
echo "FAIL four_state_case: exit $code, and resolve_ready was not reported unknown (see $out/check.log)"
exit 1
