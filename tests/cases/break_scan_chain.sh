#!/bin/bash
# broken copy of the netlist for the scan shift check: the middle scan flop in netlist order gets
# its own tie-low on SE (the default) or on SI. With SE low the chain still traces whole and only
# the shift can fail, while with SI low the chain is cut in front of the flop.
set -eu
netlist=$1
copy=$2
pin=${3:-se}
case $pin in
  se) pin=SE ;;
  si) pin=SI ;;
  *) echo "unknown fault $pin, give se or si"; exit 1 ;;
esac
[ -s "$netlist" ] || { echo "no netlist $netlist"; exit 1; }
mkdir -p "$(dirname "$copy")"

PIN=$pin python3 - "$netlist" "$copy" <<'EOF'
import os
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
pin = os.environ['PIN']
text = open(source).read()
flops = list(re.finditer(r'\bSDFH\w*_ASAP7_75t_\w+\s+(\\\S+|[\w$]+)\s*\((.*?)\);', text, flags=re.S))
if not flops:
    sys.exit('no SDFH scan flop in %s' % source)
flop = flops[len(flops) // 2]
pins = flop.group(2)
connection = re.search(r'\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)' % pin, pins)
if not connection:
    sys.exit('%s has no %s connection' % (flop.group(1), pin))
broken = pins[:connection.start()] + '.%s(scan_break_low)' % pin + pins[connection.end():]
text = text[:flop.start(2)] + broken + text[flop.end(2):]
# tie cell and net, declared ahead of first use
end = text.rindex('endmodule')
text = text[:end] + ' TIELOx1_ASAP7_75t_L scan_break_tie (.L(scan_break_low));\n' + text[end:]
header = text.index(');', re.search(r'\bmodule\b', text).end()) + 2
text = text[:header] + '\n wire scan_break_low;' + text[header:]
open(copy, 'w').write(text)
print('broken: %s %s (was %s)' % (flop.group(1), pin, connection.group(1).strip()))
EOF
