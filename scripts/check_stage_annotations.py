# usage: openroad -python -exit scripts/check_stage_annotations.py DATABASE SPEF OUT
# keeps the SPEF nets whose pins still match the database
import sys

import odb


def plain(name):
    return name.replace("\\", "")


def current_pins(block):
    pins = {}
    for net in block.getNets():
        found = set()
        for iterm in net.getITerms():
            found.add((plain(iterm.getInst().getName()), iterm.getMTerm().getName()))
        for bterm in net.getBTerms():
            found.add((plain(bterm.getName()), None))
        pins[plain(net.getName())] = found
    return pins


def filter_spef(database, source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    pins = current_pins(db.getChip().getBlock())
    names = {}
    kept = 0
    dropped = 0
    with open(source) as spef, open(target, "w") as out:
        section = "header"
        block = []
        for line in spef:
            if section in ("header", "names"):
                if line.startswith("*D_NET"):
                    section = "net"
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*") and not line[1:2].isdigit():
                    section = "header"
                elif section == "names":
                    words = line.split()
                    if len(words) == 2:
                        names[words[0]] = plain(words[1])
                if section != "net":
                    out.write(line)
                    continue
            if line.startswith("*D_NET"):
                block = [line]
                continue
            block.append(line)
            if not line.startswith("*END"):
                continue
            net = names.get(block[0].split()[1], plain(block[0].split()[1]))
            connected = set()
            in_conn = False
            for entry in block:
                if entry.startswith("*CONN"):
                    in_conn = True
                elif entry.startswith("*CAP") or entry.startswith("*RES"):
                    break
                elif in_conn and entry.startswith(("*I", "*P")):
                    pin = entry.split()[1]
                    if entry.startswith("*I"):
                        instance, _, terminal = pin.rpartition(":")
                        connected.add((names.get(instance, plain(instance)), terminal))
                    else:
                        connected.add((names.get(pin, plain(pin)), None))
            if net in pins and pins[net] == connected:
                out.writelines(block)
                kept += 1
            else:
                dropped += 1
            block = []
    if kept == 0:
        raise ValueError("no net of %s matches %s" % (source, database))
    print("%s: %d nets kept, %d changed since extraction" % (target, kept, dropped))


if __name__ == "__main__":
    filter_spef(*sys.argv[1:4])
