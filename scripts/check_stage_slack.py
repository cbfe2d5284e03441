# usage: BUILD=build python3 scripts/check_stage_slack.py
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_stage_endpoints as stage

COUNT = 200
LIMIT = 30.0


def compare(name, early, late):
    worst = sorted(early.items(), key=lambda item: item[1])[:COUNT]
    rows = []
    for pin, slack in worst:
        signed = late.get(pin)
        rows.append((pin, slack, signed, None if signed is None else signed - slack))
    missing = [row for row in rows if row[2] is None]
    over = [row for row in rows if row[3] is not None and abs(row[3]) > LIMIT]
    differences = [row[3] for row in rows if row[3] is not None]
    largest = max(differences, key=abs) if differences else float("nan")
    print("%s: %d worst endpoints at the clock tree, %d over %.0f ps, %d not timed at sign-off, "
          "largest change %+.1f ps, mean %+.1f ps" % (
              name, len(rows), len(over), LIMIT, len(missing), largest,
              sum(differences) / len(differences) if differences else float("nan")))
    for pin, slack, signed, change in sorted(over, key=lambda row: -abs(row[3]))[:10]:
        print("  %-60s clock tree %8.1f  sign-off %8.1f  %+8.1f ps" % (pin, slack, signed, change))
    for pin, slack, _, _ in missing[:10]:
        print("  %-60s clock tree %8.1f  not timed at sign-off" % (pin, slack))
    return len(over) + len(missing), largest


def main():
    try:
        clock_tree = stage.endpoints("clock_tree", "func")
        setup = stage.endpoints("final", "func", "SS")
        hold = stage.endpoints("final", "func", "FF")
        results = [compare("setup at SS", clock_tree["max"], setup["max"]),
                   compare("hold at FF", clock_tree["min"], hold["min"])]
    except (stage.Unavailable, KeyError, OSError, ValueError) as error:
        print("FAIL stage_slack_cts: %s" % error)
        return 1
    misses = sum(result[0] for result in results)
    largest = max((result[1] for result in results), key=abs)
    figure = "%d of %d endpoints beyond %.0f ps, largest change %+.1f ps" % (misses, 2 * COUNT, LIMIT, largest)
    if misses:
        print("FAIL stage_slack_cts " + figure)
        return 1
    print("PASS stage_slack_cts " + figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
