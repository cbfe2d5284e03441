# usage: BUILD=build openroad -python -exit scripts/check_correlation_rc.py
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure_layer_rc

LIMIT = 0.10


def main():
    database, spef, rc = measure_layer_rc.paths()
    for path in (database, spef, rc):
        if not os.path.isfile(path):
            print("FAIL correlation_rc: no file %s" % path)
            return 1
    try:
        results, summary = measure_layer_rc.measure(database, spef, rc)
    except (ValueError, KeyError, OSError) as error:
        print("FAIL correlation_rc: %s" % error)
        return 1

    print("%d routed signal nets of %s against %s, set-up from %s" % (summary["nets"], database, spef, rc))
    worst = None
    for entry in results:
        if not entry["fitted"]:
            print("%s: %.0f um of signal wire, not used" % (entry["layer"], entry["length"]))
            continue
        for quantity, unit, key in (("R", "ohm/um", "r"), ("C", "fF/um", "c")):
            setup = entry["setup_" + key]
            extracted = entry["extracted_" + key]
            deviation = setup / extracted - 1.0
            verdict = "ok" if abs(deviation) <= LIMIT else "over"
            print("%s %s: set-up %.4g, OpenRCX %.4g %s, %+.2f%% %s" % (
                entry["layer"], quantity, setup, extracted, unit, 100 * deviation, verdict))
            if worst is None or abs(deviation) > abs(worst[0]):
                worst = (deviation, entry["layer"], quantity)
    if worst is None:
        print("FAIL correlation_rc: no layer carries enough signal wire to fit")
        return 1
    figure = "worst %+.2f%% (%s %s), limit %.0f%%" % (100 * worst[0], worst[1], worst[2], 100 * LIMIT)
    if abs(worst[0]) > LIMIT:
        print("FAIL correlation_rc " + figure)
        return 1
    print("PASS correlation_rc " + figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
