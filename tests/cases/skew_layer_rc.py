# usage: python3 tests/cases/skew_layer_rc.py IN OUT LAYER FACTOR
# deliberately broken copy of the set-up's rc.tcl: one layer's capacitance is scaled
import sys

source, target, layer, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
changed = 0
with open(source) as rc, open(target, "w") as out:
    for line in rc:
        words = line.split()
        if words[:3] == ["set_layer_rc", "-layer", layer] and "-capacitance" in words:
            index = words.index("-capacitance") + 1
            words[index] = "%g" % (float(words[index]) * factor)
            line = " ".join(words) + "\n"
            changed += 1
        out.write(line)
if changed != 1:
    sys.exit("expected one set_layer_rc line for %s in %s, found %d" % (layer, source, changed))
print("%s capacitance scaled by %g in %s" % (layer, factor, target))
