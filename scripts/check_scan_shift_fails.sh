#!/bin/bash
# the scan shift check must fail on both broken copies and name the chain of the broken flop. With
# SE tied low only the shift of that chain may fail, and with SI tied low the trace must stop there.
set -u
netlist=${NETLIST:-build/itp/final.v}
out=${OUT:-build/checks/scan_shift_case}
mkdir -p "$out"

fail() {
  echo "FAIL scan_shift_case: $1"
  exit 1
}

# SE tied low
bash tests/cases/break_scan_chain.sh "$netlist" "$out/se_low.v" se > "$out/break_se.log" 2>&1 \
  || fail "the broken copy was not made (see $out/break_se.log)"
flop=$(sed -n 's/^broken: \(\S*\) SE .*/\1/p' "$out/break_se.log")
NETLIST=$out/se_low.v OUT=$out/se bash scripts/check_scan_shift.sh > "$out/check_se.log" 2>&1
code=$?
[ -s "$out/se/chains.txt" ] || fail "the check traced no chains on the copy with SE tied low (see $out/check_se.log)"
chain=$(FLOP=$flop awk '$1 == "chain" { chain = $2 } $NF == ENVIRON["FLOP"] { print chain }' "$out/se/chains.txt")
[ -n "$chain" ] || fail "the broken flop $flop is on no traced chain (see $out/se/chains.txt)"
failing=$(grep -c '^FAIL chain ' "$out/check_se.log")
if [ "$code" -eq 0 ] || ! grep -q "^FAIL chain $chain:" "$out/check_se.log" || [ "$failing" -ne 1 ]; then
  fail "SE tied low on $flop (chain $chain): exit $code, $failing chains failed (see $out/check_se.log)"
fi
echo "PASS scan_shift_case: SE of $flop tied low, $(grep "^FAIL chain $chain:" "$out/check_se.log")"

# SI tied low
bash tests/cases/break_scan_chain.sh "$netlist" "$out/si_low.v" si > "$out/break_si.log" 2>&1 \
  || fail "the broken copy was not made (see $out/break_si.log)"
NETLIST=$out/si_low.v OUT=$out/si bash scripts/check_scan_shift.sh > "$out/check_si.log" 2>&1
code=$?
if [ "$code" -eq 0 ] || ! grep -q "^ERROR chain $chain is broken" "$out/check_si.log"; then
  fail "SI tied low on $flop (chain $chain): exit $code, no break of chain $chain reported (see $out/check_si.log)"
fi
echo "PASS scan_shift_case: SI of $flop tied low, $(grep "^ERROR chain $chain is broken" "$out/check_si.log")"
exit 0
