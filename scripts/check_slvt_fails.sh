#!/bin/bash
# the SLVT check must fail on a copy in which every cell that can be is SLVT.
set -u
database=${DATABASE:-build/itp/final.odb}
out=${OUT:-build/checks/slvt_case}
mkdir -p "$out"
DATABASE=$database OUT=$out/all_slvt.odb openroad -exit -no_init -threads 1 tests/cases/slvt_swap.tcl > "$out/swap.log" 2>&1 \
  || { echo "FAIL slvt_case: the broken copy was not made (see $out/swap.log)"; exit 1; }
DATABASE=$out/all_slvt.odb openroad -exit -no_init -threads 1 scripts/check_slvt.tcl > "$out/check.log" 2>&1
code=$?
if [ "$code" -ne 0 ] && grep -q "^FAIL slvt_share [0-9]" "$out/check.log"; then
  echo "PASS slvt_case: the check failed as it must ($(grep '^FAIL slvt_share' "$out/check.log"))"
  exit 0
fi
echo "FAIL slvt_case: exit $code, no share over the limit reported (see $out/check.log)"
exit 1
