#!/usr/bin/env python3
"""Writes a speed grade's design description from release 1.3's patched copy: every path moved from that
copy to the grade's, the core clock at the grade's period, the bench run at that period, and the grade's SDC.

    python3 grade/design.py --from build/eco1/src --to build/pda_150/src --clock clk_core --period 6.666
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--from", dest="source", required=True, help="release 1.3's copy, relative to the root")
    parser.add_argument("--to", dest="target", required=True, help="the grade's copy, relative to the root")
    parser.add_argument("--clock", required=True, help="the clock port whose period changes")
    parser.add_argument("--period", type=float, required=True, help="the grade's period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's functional SDC")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)

    prefix = args.source.rstrip("/") + "/"

    def moved(name):
        if not name.startswith(prefix):
            raise SystemExit(f"design.py: {name} is not in {args.source}")
        name = os.path.join(args.target, name[len(prefix):])
        if not os.path.exists(name):
            raise SystemExit(f"design.py: {name} is missing")
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench[key]]
    design["model"] = moved(design["model"])

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"design.py: no single clock {args.clock}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    # The bench takes the core period from +period_ns; every run gets it, and vectors move to the copy.
    runs = []
    for run in bench["plusargs"]:
        if "+period_ns=" in run:
            raise SystemExit(f"design.py: run {run!r} already sets its period")
        run = run.replace(f"+cases={prefix}", f"+cases={args.target.rstrip('/')}/")
        runs.append(f"{run} +period_ns={args.period}")
    bench["plusargs"] = runs
    if not os.path.isfile(args.sdc):
        raise SystemExit(f"design.py: {args.sdc} is missing")
    design["flow"]["sdc"] = [args.sdc]

    with open(os.path.join(args.target, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
