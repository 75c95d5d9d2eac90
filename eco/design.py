#!/usr/bin/env python3
"""Writes the design description of the patched copy: the copy's design.json with every source, bench and
model path moved under the copy, and the copy's vectors named on each bench run.

    python3 eco/design.py --copy build/eco1/src

The paths stay relative to the project's root, from which sign-off and the simulator run.
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the root")
    args = parser.parse_args()

    path = os.path.join(args.copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        if not os.path.exists(os.path.join(args.copy, name)):
            raise SystemExit(f"design.py: {name} is not in the copy {args.copy}")
        return os.path.join(args.copy, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = moved("tests/cases")
    for index, run in enumerate(bench["plusargs"]):
        if "+cases=" in run:
            raise SystemExit(f"design.py: run {run!r} already names its vectors")
        bench["plusargs"][index] = f"{run} +cases={cases}"
    design["model"] = moved(design["model"])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
