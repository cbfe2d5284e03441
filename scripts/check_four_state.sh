#!/bin/bash
# four-state run in Icarus: no control output may be unknown after reset.
# Icarus cannot read the RTL's package (an unpacked array parameter) or its named assignment
# patterns, so the run takes the RTL as Yosys elaborates it, before any optimisation.
set -u

rtl_dir=${RTL_DIR:-rtl}
out=${OUT:-build/checks/four_state}
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
files=${files//rtl\//$rtl_dir/}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

tables=$(sed -n 's/^\s*localparam int NUM_TAGGED_TABLES = \([0-9]\+\);.*/\1/p' "$rtl_dir/itp_pkg.sv")
if [ -z "$tables" ]; then
  echo "FAIL four_state: NUM_TAGGED_TABLES not found in $rtl_dir/itp_pkg.sv"
  exit 1
fi
provider=0
while [ $((1 << provider)) -lt $((tables + 1)) ]; do
  provider=$((provider + 1))
done
meta_width=$((27 * tables + 9 + 2 + provider))

yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_liberty -lib $libs/fakeram_256x64.lib
  read_liberty -lib $libs/fakeram7_128x64.lib
  read_slang -D SYNTHESIS --top itp --ignore-assertions $files
  hierarchy -top itp
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/itp_elaborated.v" || { echo "FAIL four_state: elaboration, see $out/elaborate.log"; exit 1; }

# the kit models only its RVT cells; the LVT clock gate behaves the same
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_lvt.v"

iverilog -g2012 -s four_state_tb -P four_state_tb.META_WIDTH=$meta_width -o "$out/four_state.vvp" \
  scripts/four_state_tb.sv "$out/itp_elaborated.v" "$out/seq_lvt.v" models/fakeram_256x64.v models/fakeram7_128x64.v \
  > "$out/compile.log" 2>&1 || { echo "FAIL four_state: compile, see $out/compile.log"; exit 1; }
timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
result=$(grep "^FOUR-STATE" "$out/run.log" | tail -1)
grep "^unknown" "$out/run.log" | head -5
if [[ $result == "FOUR-STATE PASS"* ]]; then
  echo "PASS four_state: ${result#FOUR-STATE PASS: }"
  exit 0
fi
echo "FAIL four_state: ${result:-no verdict, see $out/run.log}"
exit 1
