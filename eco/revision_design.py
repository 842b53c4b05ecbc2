"""Writes the lending revision's design file from the base's design.json."""

import json
import sys

REVISION_RTL = "build/eco/rtl/"
BENCH_DEFINE = "LENDING_RULE"

# The revision's smoke case differs from the base's in the LEND_CTRL step only
RENAMED_RUNS = {"+test=smoke": "+test=eco_smoke"}
ADDED_RUNS = ["+test=eco_lending", "+test=eco_reset"]


def revision(base):
    design = dict(base)
    files = []
    for path in base["files"]:
        if not path.startswith("rtl/"):
            sys.exit("revision_design: %s is not under rtl/" % path)
        files.append(REVISION_RTL + path[len("rtl/"):])
    design["files"] = files

    bench = dict(base["bench"])
    bench["defines"] = list(bench.get("defines") or []) + [BENCH_DEFINE]
    plusargs = [RENAMED_RUNS.get(run, run) for run in bench["plusargs"]]
    if "+test=eco_smoke" not in plusargs:
        sys.exit("revision_design: the base bench has no +test=smoke run")
    bench["plusargs"] = plusargs + ADDED_RUNS
    design["bench"] = bench
    return design


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: revision_design.py BASE_DESIGN_JSON REVISION_DESIGN_JSON")
    with open(sys.argv[1]) as stream:
        base = json.load(stream)
    design = revision(base)
    with open(sys.argv[2], "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
