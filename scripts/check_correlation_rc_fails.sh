#!/bin/bash
# the per-layer RC check must fail once one layer's set-up capacitance is 50% high;
# the layer is one that the check finds within the limit on the real set-up.
set -u
build=${BUILD:-build}
out=${OUT:-build/checks/correlation_rc_case}
mkdir -p "$out"

BUILD=$build openroad -python -exit scripts/check_correlation_rc.py > "$out/real.log" 2>&1
layer=$(sed -n 's/^\(M[0-9]\) C: .* ok$/\1/p' "$out/real.log" | head -n 1)
if [ -z "$layer" ]; then
  echo "FAIL correlation_rc_case: no layer's capacitance is within the limit to break (see $out/real.log)"
  exit 1
fi

python3 tests/cases/skew_layer_rc.py "$build/tech/rc.tcl" "$out/rc.tcl" "$layer" 1.5 > "$out/skew.log" 2>&1 \
  || { echo "FAIL correlation_rc_case: the broken copy was not made (see $out/skew.log)"; exit 1; }
BUILD=$build RC=$out/rc.tcl openroad -python -exit scripts/check_correlation_rc.py > "$out/check.log" 2>&1
code=$?
if [ "$code" -ne 0 ] && grep -q "^$layer C: .* over$" "$out/check.log" && grep -q "^FAIL correlation_rc " "$out/check.log"; then
  echo "PASS correlation_rc_case: the check failed as it must ($(grep "^$layer C:" "$out/check.log"))"
  exit 0
fi
echo "FAIL correlation_rc_case: exit $code, $layer C not reported over the limit (see $out/check.log)"
exit 1
