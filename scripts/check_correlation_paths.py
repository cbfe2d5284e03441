# usage: BUILD=build python3 scripts/check_correlation_paths.py
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_stage_endpoints as stage

COUNT = int(os.environ.get("PATH_COUNT", "1000"))
LIMIT = 0.05


def read_paths(path, columns):
    rows = []
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != columns:
                raise stage.Unavailable("unreadable line in %s: %s" % (path, line.strip()))
            rows.append(words)
    return rows


def timed(config):
    script = os.path.join(stage.HERE, "check_correlation_paths.tcl")
    sdc = os.path.join(stage.ROOT, "constraints", "itp_func.sdc")
    sources = [script, sdc, os.path.join(config["tech"], "rc.tcl"), os.path.join(config["build"], "global_route.odb")]
    stage.require(sources)
    estimate = stage.keyed(config, "paths_estimate_%d" % COUNT, sources)
    if not stage.fresh(estimate, sources):
        stage.run(["openroad", "-no_init", "-exit", "-threads", config["threads"], script],
                  estimate[:-4] + ".log",
                  stage.session_environment(config, ROLE="estimate", PATHS=estimate, PATH_COUNT=str(COUNT)))

    sources = [script, sdc, estimate, os.path.join(config["build"], "final.odb"), config["spef"]["SS"]]
    stage.require(sources)
    extracted = stage.keyed(config, "paths_extracted_%d" % COUNT, sources)
    if not stage.fresh(extracted, sources):
        stage.run(["openroad", "-no_init", "-exit", "-threads", config["threads"], script],
                  extracted[:-4] + ".log",
                  stage.session_environment(config, ROLE="extracted", PATHS=estimate, OUT=extracted,
                                            SPEF=config["spef"]["SS"]))
    return read_paths(estimate, 4), read_paths(extracted, 3)


def main():
    config = stage.settings()
    os.makedirs(config["out"], exist_ok=True)
    try:
        estimated, extracted = timed(config)
    except (stage.Unavailable, OSError) as error:
        print("FAIL correlation_paths: %s" % error)
        return 1
    if len(estimated) != COUNT or len(extracted) != len(estimated):
        print("FAIL correlation_paths: %d paths on the estimate, %d timed on the SPEF, %d wanted" % (
            len(estimated), len(extracted), COUNT))
        return 1

    rows = []
    missing = []
    for (start, end, before, _), (_, _, after) in zip(estimated, extracted):
        if after == "none":
            missing.append((start, end))
            continue
        before = float(before)
        after = float(after)
        rows.append(((before - after) / after, start, end, before, after))
    over = [row for row in rows if abs(row[0]) > LIMIT]
    deviations = [row[0] for row in rows]
    largest = max(deviations, key=abs)
    print("%d paths, %d not found on the SPEF; estimate against extracted: mean %+.2f%%, largest %+.2f%%, "
          "%d beyond %.0f%%" % (len(estimated), len(missing), 100 * sum(deviations) / len(deviations),
                                100 * largest, len(over), 100 * LIMIT))
    for deviation, start, end, before, after in sorted(over, key=lambda row: -abs(row[0]))[:10]:
        print("  %s -> %s: estimate %.1f ps, extracted %.1f ps, %+.1f%%" % (
            start, end, before, after, 100 * deviation))
    for start, end in missing[:10]:
        print("  %s -> %s: no path on the SPEF" % (start, end))
    figure = "%d of %d paths beyond %.0f%%, largest %+.2f%%" % (len(over) + len(missing), len(estimated),
                                                                100 * LIMIT, 100 * largest)
    if over or missing:
        print("FAIL correlation_paths " + figure)
        return 1
    print("PASS correlation_paths " + figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
