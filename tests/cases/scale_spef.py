# usage: python3 tests/cases/scale_spef.py IN OUT CAPACITANCE_FACTOR RESISTANCE_FACTOR
# deliberately broken copy of a SPEF: every capacitance and resistance is scaled
import sys

source, target, capacitance, resistance = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
section = None
scaled = 0
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        words = line.split()
        if line.startswith("*D_NET"):
            words[2] = "%g" % (float(words[2]) * capacitance)
            line = " ".join(words) + "\n"
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and len(words) >= 3:
            words[-1] = "%g" % (float(words[-1]) * capacitance)
            line = " ".join(words) + "\n"
            scaled += 1
        elif section == "res" and len(words) == 4:
            words[3] = "%g" % (float(words[3]) * resistance)
            line = " ".join(words) + "\n"
            scaled += 1
        out.write(line)
if scaled == 0:
    sys.exit("no capacitance or resistance found in %s" % source)
print("%d values scaled in %s" % (scaled, target))
