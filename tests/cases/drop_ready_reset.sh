#!/bin/bash
# deliberately broken copy of the RTL for the four-state check: resolve_ready loses its reset value,
# so it is unknown in the first cycle after the core reset ends.
set -eu
copy=$1
rm -rf "$copy"
cp -r rtl "$copy"
line='^\s*resolve_ready <= 1'"'"'b0;\s*$'
grep -q "$line" rtl/itp_resolve.sv || { echo "no reset of resolve_ready in rtl/itp_resolve.sv"; exit 1; }
sed -i "/$line/d" "$copy/itp_resolve.sv"
echo "resolve_ready reset removed in $copy/itp_resolve.sv"
