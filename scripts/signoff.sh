#!/bin/bash
# make signoff: the sign-off run on the finished block, then the project's own checks on it.
# The verdict of the sign-off command is its last line; SIGNOFF OPEN exits 0 with every
# failure listed in signoff/pending.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
database=build/itp/final.odb
netlist=build/itp/final.v
results=()
failed=0

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    results+=("PASS $name")
  else
    results+=("FAIL $name")
    failed=$((failed + 1))
  fi
}

check "sign-off, both modes at every corner" signoff run signoff/itp.toml -j "$threads" --record
check "scan shift through the routed netlist" env NETLIST="$netlist" bash scripts/check_scan_shift.sh
check "four-state outputs after reset" bash scripts/check_four_state.sh
check "utilization, outline, pin sides and chain balance" \
  env DATABASE="$database" openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
check "SLVT share" env DATABASE="$database" openroad -exit -no_init -threads 1 scripts/check_slvt.tcl
check "per-layer RC against OpenRCX" env BUILD=build openroad -python -exit scripts/check_correlation_rc.py
check "worst path delays, routed estimate against extraction" \
  env BUILD=build THREADS="$threads" python3 scripts/check_correlation_paths.py
check "worst endpoint slack, clock tree against sign-off" \
  env BUILD=build THREADS="$threads" python3 scripts/check_stage_slack.py
check "no sign-off failure that was clean at the clock tree" \
  env BUILD=build THREADS="$threads" python3 scripts/check_stage_new_failures.py

echo
printf '%s\n' "${results[@]}"
echo "$((${#results[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
