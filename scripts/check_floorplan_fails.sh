#!/bin/bash
# the floorplan check must catch a macro turned R180, a macro abutting the one below and a top
# signal layer of M8. This passes only
# when the check fails on each broken copy with the matching line.
set -u

database=${DATABASE:-build/itp/placed.odb}
settings=${SETTINGS:-build/tech/tech.tcl}
synth_stat=${SYNTH_STAT:-build/itp/synth_stat.txt}
out=${OUT:-build/checks/floorplan_cases}
openroad=(openroad -exit -no_init -threads 1)

DATABASE=$database SETTINGS=$settings OUT=$out "${openroad[@]}" tests/cases/broken_floorplan.tcl || exit 1

status=0
expect_failure() {
  local name=$1 line=$2
  shift 2
  local log=$out/$name.log
  env "$@" SYNTH_STAT="$synth_stat" "${openroad[@]}" scripts/check_floorplan.tcl > "$log" 2>&1
  local code=$?
  if [ "$code" -ne 0 ] && grep -q "^FAIL $line " "$log"; then
    echo "PASS $name: the check failed as it must ($(grep "^FAIL $line " "$log" | head -1 | tr -s ' '))"
  else
    echo "FAIL $name: exit $code and no 'FAIL $line' line in $log"
    status=1
  fi
}

expect_failure macro_r180 macro_orientation DATABASE="$out/macro_r180.odb" SETTINGS="$settings"
expect_failure macro_abutted macro_gap DATABASE="$out/macro_abutted.odb" SETTINGS="$settings"
expect_failure top_layer_m8 routing_layers DATABASE="$database" SETTINGS="$out/tech_m8.tcl"
exit $status
