# endpoint slacks of the clock tree and of the signed-off block, timed once and kept in OUT
import hashlib
import os
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
ROLES = {"SS": "slow", "FF": "fast"}


class Unavailable(Exception):
    pass


def settings():
    build = os.environ.get("BUILD", "build")
    signoff = os.environ.get("SIGNOFF_DIR", os.path.join(build, "signoff", "itp"))
    return {
        "build": os.path.join(build, "itp"),
        "tech": os.path.join(build, "tech"),
        "spef": {corner: os.environ.get("SPEF_" + corner, os.path.join(signoff, "parasitics", corner + ".spef"))
                 for corner in ROLES},
        "liberty": os.path.join(signoff, "liberty"),
        "out": os.environ.get("OUT", os.path.join("build", "checks", "stage")),
        "threads": os.environ.get("THREADS", "2"),
    }


def keyed(config, name, sources, extension=".tsv"):
    # one file per set of inputs, so that a broken copy never reuses the real one's timing
    digest = hashlib.sha1("\n".join(os.path.abspath(source) for source in sources).encode()).hexdigest()[:8]
    return os.path.join(config["out"], "%s_%s%s" % (name, digest, extension))


def fresh(target, sources):
    if not os.path.isfile(target):
        return False
    stamp = os.path.getmtime(target)
    return all(os.path.getmtime(source) < stamp for source in sources)


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise Unavailable("no file %s" % path)


def run(command, log, environment):
    with open(log, "w") as out:
        code = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if code != 0:
        raise Unavailable("%s exited with %d (see %s)" % (" ".join(command[:4]), code, log))


def session_environment(config, **extra):
    environment = dict(os.environ)
    environment.update(FLOW_DIR="flow", TECH_DIR=os.path.abspath(config["tech"]),
                       BUILD_DIR=os.path.abspath(config["build"]), THREADS=config["threads"],
                       SIGNOFF_LIBERTY=os.path.abspath(config["liberty"]))
    environment.update({key: os.path.abspath(value) if os.path.sep in value else value
                        for key, value in extra.items()})
    return environment


def annotations(config, corner):
    source = os.path.join(config["build"], "clock_tree_%s.spef" % corner)
    database = os.path.join(config["build"], "clock_tree.odb")
    script = os.path.join(HERE, "check_stage_annotations.py")
    require([source, database])
    target = keyed(config, "clock_tree_%s" % corner, [source, database], ".spef")
    if not fresh(target, [source, database, script]):
        run(["openroad", "-python", "-exit", script, os.path.abspath(database), os.path.abspath(source),
             os.path.abspath(target)], target + ".log", dict(os.environ))
    return target


def read_endpoints(path):
    found = {}
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise Unavailable("unreadable line in %s: %s" % (path, line.strip()))
            side, pin, slack = words
            sides = found.setdefault(side, {})
            sides[pin] = min(float(slack), sides.get(pin, float("inf")))
    if not found:
        raise Unavailable("no endpoint in %s" % path)
    return found


def endpoints(stage, mode, corner=None):
    config = settings()
    os.makedirs(config["out"], exist_ok=True)
    script = os.path.join(HERE, "check_stage_timing.tcl")
    sdc = os.path.join(ROOT, "constraints", "itp_%s.sdc" % mode)
    sources = [script, sdc, os.path.join(config["tech"], "rc.tcl")]
    if stage == "clock_tree":
        spef = {"SPEF_" + role: annotations(config, role) for role in ("slow", "fast")}
        sources += [os.path.join(config["build"], "clock_tree.odb")] + list(spef.values())
        target = keyed(config, "clock_tree_%s" % mode, sources)
        environment = session_environment(config, STAGE=stage, MODE=mode, OUT=target, **spef)
    else:
        sources += [os.path.join(config["build"], "final.odb"), config["spef"][corner]]
        target = keyed(config, "final_%s_%s" % (mode, corner), sources)
        environment = session_environment(config, STAGE=stage, MODE=mode, CORNER=corner, OUT=target,
                                          SPEF=config["spef"][corner])
    require(sources)
    if not fresh(target, sources):
        run(["openroad", "-no_init", "-exit", "-threads", config["threads"], script],
            target[:-4] + ".log", environment)
    return read_endpoints(target)
