#!/bin/bash
# scan shift run of the gate-level netlist in Icarus: every chain as traced must carry a
# pseudo-random stream from scan_in to scan_out with every bit known and right
set -u

netlist=${NETLIST:-build/itp/final.v}
out=${OUT:-build/checks/scan_shift}
limit=${TIMEOUT:-900}
mkdir -p "$out/models"

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# cell models, LVT and SLVT on the RVT models
# flops and latches get a 100 ps output delay in this copy, so that the zero-delay clock tree
# cannot race a flop's new output into the next flop at the same edge
rm -f "$out"/models/*.v
for file in "$cells"/asap7sc7p5t_*.v; do
  name=$(basename "$file" .v)
  for suffix in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.1) (\2, \3);/' \
        "$file" > "$out/models/${name}_$suffix.v"
  done
done
for suffix in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "$cells/empty.v" > "$out/models/empty_$suffix.v"
done
delayed=$(cat "$out"/models/*SEQ*.v | grep -c 'buf #(0.1) (QN\?, int_fwire_IQN\?)')
undelayed=$(cat "$out"/models/*SEQ*.v | grep -c '^\s*buf (QN\?, int_fwire_IQN\?)')
[ "$delayed" -gt 0 ] && [ "$undelayed" -eq 0 ] \
  || fail "flop outputs in the sequential models: $delayed delayed, $undelayed left at zero delay"

# chains and testbench
python3 scripts/scan_shift_trace.py "$netlist" "$out" "$out"/models/*.v models/*.v > "$out/trace.log" 2>&1
code=$?
grep -E '^(TRACE|NOTE|ERROR)' "$out/trace.log"
[ "$code" -eq 0 ] || fail "the chains could not be traced (see $out/trace.log)"

rm -f "$out/scan_shift.vvp" "$out/run.log"
timeout "$limit" iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$out/scan_shift_tb.sv" "$netlist" "$out"/models/*.v models/fakeram_256x64.v models/fakeram7_128x64.v \
  > "$out/compile.log" 2>&1
code=$?
[ "$code" -eq 0 ] || fail "compile exit $code (see $out/compile.log)"

# shift
started=$SECONDS
timeout "$limit" vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
code=$?
[ "$code" -eq 124 ] && fail "simulation timed out after $limit s (see $out/run.log)"
[ "$code" -eq 0 ] || fail "simulation exit $code (see $out/run.log)"
grep -q '^SCAN-SHIFT DONE' "$out/run.log" || fail "simulation ended without its results (see $out/run.log)"

# verdict by chain
chains=$(grep -c '^TRACE chain ' "$out/trace.log")
failed=0
reported=0
while read -r _ chain _ length _ inversion _ compared _ wrong _ unknown _ first; do
  reported=$((reported + 1))
  if [ "$wrong" -eq 0 ] && [ "$unknown" -eq 0 ] && [ "$compared" -gt "$length" ]; then
    echo "PASS chain $chain: length $length, inversion $inversion, $compared bits compared"
  else
    echo "FAIL chain $chain: length $length, inversion $inversion, $compared bits compared," \
      "$wrong wrong, $unknown unknown, first bad bit $first"
    failed=$((failed + 1))
  fi
done < <(grep '^SCAN-CHAIN ' "$out/run.log")

[ "$reported" -eq "$chains" ] && [ "$chains" -gt 0 ] || fail "$reported chains reported, $chains traced"
if [ "$failed" -eq 0 ]; then
  echo "PASS scan_shift: all $chains chains, $(sed -n 's/^SCAN-SHIFT DONE edges //p' "$out/run.log") shift edges in $((SECONDS - started)) s ($netlist)"
  exit 0
fi
fail "$failed of $chains chains do not shift ($netlist)"
