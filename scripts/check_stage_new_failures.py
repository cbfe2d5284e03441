# usage: BUILD=build python3 scripts/check_stage_new_failures.py
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_stage_endpoints as stage


def new_failures(name, early, late):
    failing = {pin: slack for pin, slack in late.items() if slack < 0}
    found = sorted((slack, pin, early.get(pin)) for pin, slack in failing.items()
                   if early.get(pin) is None or early[pin] >= 0)
    unknown = sum(1 for _, _, before in found if before is None)
    print("%s: %d endpoints fail at sign-off, %d of them clean at the clock tree (%d not timed there)" % (
        name, len(failing), len(found), unknown))
    for slack, pin, before in found[:10]:
        shown = "not timed" if before is None else "%8.1f" % before
        print("  %-60s clock tree %9s  sign-off %8.1f ps" % (pin, shown, slack))
    return len(found)


def main():
    total = 0
    try:
        for mode in ("func", "shift"):
            clock_tree = stage.endpoints("clock_tree", mode)
            setup = stage.endpoints("final", mode, "SS")
            hold = stage.endpoints("final", mode, "FF")
            total += new_failures("%s setup at SS" % mode, clock_tree["max"], setup["max"])
            total += new_failures("%s hold at FF" % mode, clock_tree["min"], hold["min"])
    except (stage.Unavailable, KeyError, OSError, ValueError) as error:
        print("FAIL stage_new_failures: %s" % error)
        return 1
    if total:
        print("FAIL stage_new_failures %d endpoints" % total)
        return 1
    print("PASS stage_new_failures 0 endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
