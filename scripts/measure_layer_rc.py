# usage: BUILD=build openroad -python -exit scripts/measure_layer_rc.py

import os
import sys
from collections import defaultdict

import numpy
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# layers that carry less than this share of the signal length are listed but not fitted
MINIMUM_SHARE = 0.005


def unescape(name):
    return name.replace("\\", "")


def read_setup(path):
    layers = {}
    vias = {}
    wires = {}
    with open(path) as rc:
        for line in rc:
            words = line.split()
            if len(words) < 2 or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            flags = set()
            index = 1
            while index < len(words):
                if words[index] in ("-layer", "-via", "-resistance", "-capacitance", "-corner"):
                    options[words[index]] = words[index + 1]
                    index += 2
                else:
                    flags.add(words[index])
                    index += 1
            if words[0] == "set_wire_rc":
                kind = "clock" if "-clock" in flags else "signal"
                wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
            elif "-capacitance" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wires


def read_spef(path):
    names = {}
    nets = {}
    scale = {"PF": 1e3, "FF": 1.0}
    capacitance_unit = None
    resistance_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = [0.0, 0.0, float(words[2])]
                nets[words[1]] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CONN"):
                section = None
            elif section == "names" and line.startswith("*") and not line[1:2].isdigit():
                section = None
            elif section == "names":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "cap":
                words = line.split()
                net[1] += float(words[-1])
            elif section == "res":
                words = line.split()
                net[0] += float(words[3])
    if capacitance_unit is None or resistance_unit is None:
        raise ValueError("no *C_UNIT or *R_UNIT in %s" % path)
    totals = {}
    for key, (resistance, capacitance, header) in nets.items():
        if abs(capacitance - header) > 1e-3 * header + 1e-8:
            raise ValueError("net %s: *CAP lines add up to %g, *D_NET gives %g" % (key, capacitance, header))
        totals[unescape(names.get(key, key))] = (resistance * resistance_unit, capacitance * capacitance_unit)
    return totals


def cut_layer(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    raise ValueError("via %s has no cut" % via.getName())


def is_clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    for iterm in net.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK":
            return True
    for bterm in net.getBTerms():
        if bterm.getSigType() == "CLOCK":
            return True
    return False


def wire_lengths(wire, microns, cuts):
    lengths = defaultdict(float)
    vias = defaultdict(int)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            point = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2] if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if point is not None:
                lengths[decoder.getLayer().getName()] += (abs(x - point[0]) + abs(y - point[1])) / microns
            point = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            name = via.getName()
            if name not in cuts:
                cuts[name] = cut_layer(via)
            vias[cuts[name]] += 1
    return lengths, vias


def measure(database, spef_path, rc_path):
    setup, via_resistance, wire_rc = read_setup(rc_path)
    missing = [layer for layer in LAYERS if layer not in setup]
    if missing:
        raise ValueError("%s has no set_layer_rc for %s" % (rc_path, " ".join(missing)))
    extracted = read_spef(spef_path)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()

    rows = []
    cuts = {}
    skipped = defaultdict(int)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or is_clock_net(net):
            skipped["clock or supply"] += 1
            continue
        wire = net.getWire()
        if wire is None:
            skipped["no wire"] += 1
            continue
        name = unescape(net.getName())
        if name not in extracted:
            skipped["not in the SPEF"] += 1
            continue
        lengths, vias = wire_lengths(wire, microns, cuts)
        if sum(lengths.values()) <= 0:
            skipped["no length"] += 1
            continue
        rows.append((name, lengths, vias, extracted[name]))
    if not rows:
        raise ValueError("no routed signal net of %s is in %s" % (database, spef_path))
    if skipped["not in the SPEF"] > 0.01 * len(rows):
        raise ValueError("%d routed signal nets are not in %s" % (skipped["not in the SPEF"], spef_path))
    unknown = {cut for _, _, vias, _ in rows for cut in vias if cut not in via_resistance}
    if unknown - {"V0"}:
        raise ValueError("no via resistance for %s in %s" % (" ".join(sorted(unknown)), rc_path))

    total = {layer: sum(lengths.get(layer, 0.0) for _, lengths, _, _ in rows) for layer in LAYERS}
    overall = sum(total.values())
    fitted = [layer for layer in LAYERS if total[layer] >= MINIMUM_SHARE * overall]

    # weighted least squares over nets: each row is divided by the square root of the net's
    # length, so on a single layer the fit is the length-weighted mean of R/um and C/um
    length_matrix = numpy.array([[lengths.get(layer, 0.0) for layer in fitted] for _, lengths, _, _ in rows])
    via_counts = numpy.array([sum(vias.values()) for _, _, vias, _ in rows], dtype=float)
    via_ohms = numpy.array([sum(count * via_resistance.get(cut, 0.0) * 1e3 for cut, count in vias.items())
                            for _, _, vias, _ in rows])
    net_ohms = numpy.array([values[0] for _, _, _, values in rows])
    net_femtofarads = numpy.array([values[1] for _, _, _, values in rows])
    weight = 1.0 / numpy.sqrt(length_matrix.sum(axis=1) + 1e-3)

    # vias are taken apart: their set-up resistance is subtracted, and their capacitance is fitted
    resistance_fit = numpy.linalg.lstsq(length_matrix * weight[:, None], (net_ohms - via_ohms) * weight,
                                        rcond=None)[0]
    capacitance_columns = numpy.column_stack([length_matrix, via_counts])
    capacitance_fit = numpy.linalg.lstsq(capacitance_columns * weight[:, None], net_femtofarads * weight,
                                         rcond=None)[0]

    # cross-check on nets that lie at least 90% on one layer, after the other layers' fitted share
    dominant = {}
    for index, layer in enumerate(fitted):
        share = length_matrix[:, index] / length_matrix.sum(axis=1)
        chosen = share >= 0.9
        if chosen.sum() < 20:
            continue
        others = numpy.delete(length_matrix[chosen], index, axis=1)
        ohms = net_ohms[chosen] - via_ohms[chosen] - others @ numpy.delete(resistance_fit, index)
        femtofarads = (net_femtofarads[chosen] - others @ numpy.delete(capacitance_fit[:-1], index)
                       - via_counts[chosen] * capacitance_fit[-1])
        length = length_matrix[chosen, index].sum()
        dominant[layer] = (int(chosen.sum()), ohms.sum() / length, femtofarads.sum() / length)

    predicted_ohms = via_ohms + length_matrix @ resistance_fit
    predicted_femtofarads = capacitance_columns @ capacitance_fit
    results = []
    for layer in LAYERS:
        setup_ohms = setup[layer][0] * 1e3
        setup_femtofarads = setup[layer][1]
        entry = {"layer": layer, "length": total[layer], "share": total[layer] / overall,
                 "setup_r": setup_ohms, "setup_c": setup_femtofarads, "fitted": layer in fitted}
        if layer in fitted:
            index = fitted.index(layer)
            entry["extracted_r"] = resistance_fit[index]
            entry["extracted_c"] = capacitance_fit[index]
            entry["ratio_r"] = resistance_fit[index] / setup_ohms
            entry["ratio_c"] = capacitance_fit[index] / setup_femtofarads
            entry["factor_r"] = max(1.0, entry["ratio_r"])
            entry["factor_c"] = max(1.0, entry["ratio_c"])
            entry["dominant"] = dominant.get(layer)
        results.append(entry)
    summary = {
        "nets": len(rows), "skipped": dict(skipped), "via_femtofarads": capacitance_fit[-1],
        "wire_rc": wire_rc,
        "r_error": numpy.sum(numpy.abs(predicted_ohms - net_ohms)) / numpy.sum(net_ohms),
        "c_error": numpy.sum(numpy.abs(predicted_femtofarads - net_femtofarads)) / numpy.sum(net_femtofarads),
        "via_share": numpy.sum(via_ohms) / numpy.sum(net_ohms),
    }
    return results, summary


def print_table(results, summary):
    print("nets %d, skipped %s" % (summary["nets"],
                                   ", ".join("%s %d" % item for item in sorted(summary["skipped"].items()))))
    print("%-3s %10s %6s %9s %9s %9s %9s %7s %7s %7s %7s" % (
        "lay", "length_um", "share", "setup_R", "setup_C", "rcx_R", "rcx_C", "R_ratio", "C_ratio",
        "R_fact", "C_fact"))
    for entry in results:
        if not entry["fitted"]:
            print("%-3s %10.1f %6.3f %9.2f %9.4f %9s %9s %7s %7s %7s %7s" % (
                entry["layer"], entry["length"], entry["share"], entry["setup_r"], entry["setup_c"],
                "-", "-", "-", "-", "-", "-"))
            continue
        print("%-3s %10.1f %6.3f %9.2f %9.4f %9.2f %9.4f %7.3f %7.3f %7.3f %7.3f" % (
            entry["layer"], entry["length"], entry["share"], entry["setup_r"], entry["setup_c"],
            entry["extracted_r"], entry["extracted_c"], entry["ratio_r"], entry["ratio_c"],
            entry["factor_r"], entry["factor_c"]))
    for entry in results:
        if entry.get("dominant"):
            count, ohms, femtofarads = entry["dominant"]
            print("single-layer %s: %d nets, R %.2f ohm/um, C %.4f fF/um" % (entry["layer"], count, ohms, femtofarads))
    print("fitted via capacitance %.4f fF per via" % summary["via_femtofarads"])
    print("via share of net R %.3f" % summary["via_share"])
    print("fit error, sum |residual| / sum: R %.3f, C %.3f" % (summary["r_error"], summary["c_error"]))
    fitted = [entry for entry in results if entry["fitted"]]
    length = sum(entry["length"] for entry in fitted)
    print("length-weighted mean of the fitted layers: R %.2f ohm/um, C %.4f fF/um" % (
        sum(entry["extracted_r"] * entry["length"] for entry in fitted) / length,
        sum(entry["extracted_c"] * entry["length"] for entry in fitted) / length))
    for kind, (resistance, capacitance) in sorted(summary["wire_rc"].items()):
        print("set_wire_rc -%s: R %.2f ohm/um, C %.4f fF/um" % (kind, resistance * 1e3, capacitance))


def paths():
    build = os.environ.get("BUILD", "build")
    database = os.environ.get("DATABASE", os.path.join(build, "itp", "final.odb"))
    spef = os.environ.get("SPEF", os.path.join(build, "signoff", "itp", "parasitics", "SS.spef"))
    rc = os.environ.get("RC", os.path.join(build, "tech", "rc.tcl"))
    return database, spef, rc


if __name__ == "__main__":
    database, spef, rc = paths()
    for path in (database, spef, rc):
        if not os.path.isfile(path):
            print("FAIL layer_rc: no file %s" % path)
            sys.exit(1)
    results, summary = measure(database, spef, rc)
    print_table(results, summary)
