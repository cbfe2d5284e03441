#!/bin/bash
# usage: bash tests/cases/views_broken.sh, after make views
# make views and its checks must fail on broken copies of good views and on a missing sign-off view.
set -u
cd "$(dirname "$0")/../.."

views=${VIEWS_DIR:-build/views}
signoff_dir=${SIGNOFF_DIR:-build/signoff/itp}
out=${OUT:-build/checks/views_case}
settings=(BUILD_DIR="${BUILD_DIR:-build/itp}" TECH_DIR="${TECH_DIR:-build/tech}" SIGNOFF_DIR="$signoff_dir")
passed=0
failed=0

if [ ! -f "$views/itp.lef" ] || [ ! -f "$views/work/itp_raw.lef" ]; then
  echo "FAIL views_case: no built views in $views (run make views first)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# a copy of the good views with one file replaced; hard links keep the large files cheap, and the files
# that the checks write are unlinked so that they land in the copy only
copy() {
  local name=$1
  cp -al "$views" "$out/$name"
  rm -rf "$out/$name/logs" "$out/$name"/work/unannotated_*
}

# the case passes when make fails and prints every expected FAIL line
expect() {
  local name=$1
  local corners=$2
  shift 2
  make --no-print-directory check-views "${settings[@]}" VIEWS_DIR="$out/$name" VIEW_CORNERS="$corners" \
    > "$out/$name.log" 2>&1
  local code=$?
  local missing=()
  for line in "$@"; do
    grep -q "^FAIL $line" "$out/$name.log" || missing+=("$line")
  done
  if [ "$code" -ne 0 ] && [ ${#missing[@]} -eq 0 ]; then
    echo "PASS $name: the check failed as it must ($*)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, not reported: ${missing[*]} (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# one signal pin taken out of the abstract
copy lef_pin
rm "$out/lef_pin/itp.lef"
awk '/^  PIN fetch_valid$/ { skip = 1 } !skip { print } /^  END fetch_valid$/ { skip = 0 }' \
  "$views/itp.lef" > "$out/lef_pin/itp.lef"
expect lef_pin "" lef_pins

# the tool's abstract as written, with gaps on the signal layers and M9 obstructed
copy raw_lef
rm "$out/raw_lef/itp.lef"
cp "$views/work/itp_raw.lef" "$out/raw_lef/itp.lef"
expect raw_lef "" lef_blocked lef_pin_layer_open

# the slow model delivered as the fast one
copy slow_as_fast
rm "$out/slow_as_fast/itp_FF.lib"
sed 's/^library (itp_SS)/library (itp_FF)/' "$views/itp_SS.lib" > "$out/slow_as_fast/itp_FF.lib"
expect slow_as_fast FF model_corner_FF model_order

# typical parasitics cut short
copy spef_cut
rm "$out/spef_cut/itp_TT.spef"
head -c $(($(stat -c %s "$views/itp_TT.spef") / 2)) "$views/itp_TT.spef" > "$out/spef_cut/itp_TT.spef"
expect spef_cut TT spef_TT

# a shift budget edited after sign-off
copy sdc_edit
rm "$out/sdc_edit/itp_shift.sdc"
sed 's/-max 4000/-max 3000/' "$views/itp_shift.sdc" > "$out/sdc_edit/itp_shift.sdc"
expect sdc_edit "" sdc_shift

# the GDS missing from the delivery
copy no_gds
rm "$out/no_gds/itp.gds"
expect no_gds "" present

# make views itself stops when sign-off left no typical SPEF
mkdir -p "$out/no_spef/signoff/parasitics"
ln -s "$(realpath "$signoff_dir/report.json")" "$out/no_spef/signoff/report.json"
for corner in SS FF; do
  ln -s "$(realpath "$signoff_dir/parasitics/$corner.spef")" "$out/no_spef/signoff/parasitics/$corner.spef"
done
make --no-print-directory views "${settings[@]}" SIGNOFF_DIR="$out/no_spef/signoff" VIEWS_DIR="$out/no_spef/views" \
  > "$out/no_spef.log" 2>&1
code=$?
if [ "$code" -ne 0 ] && grep -q "TT.spef" "$out/no_spef.log" && [ ! -f "$out/no_spef/views/itp_SS.lib" ]; then
  echo "PASS no_spef: make views stopped at the missing TT.spef before any model was written"
  passed=$((passed + 1))
else
  echo "FAIL no_spef: exit $code (see $out/no_spef.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
