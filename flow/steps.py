#!/usr/bin/env python3
"""Table of the release build's steps from their records; a step without a record did not run and fails."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("steps", nargs="+")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    lines = [f"{'verdict':8} {'step':18} {'start (UTC)':20} {'end (UTC)':20} {'min':>6} {'GiB':>5} {'cores':>5} {'wait min':>8}"]
    failed = 0
    for name in args.steps:
        path = os.path.join(args.folder, f"{name}.step")
        if not os.path.exists(path):
            lines.append(f"{'NOT RUN':8} {name}")
            failed += 1
            continue
        with open(path) as record:
            fields = record.read().strip().split("\t")
        if len(fields) != 9:
            lines.append(f"{'UNREAD':8} {name} ({path})")
            failed += 1
            continue
        verdict, _, start, end, wall, peak, cpu, waited, status = fields
        wall = float(wall)
        if verdict != "PASS":
            failed += 1
        lines.append(f"{verdict:8} {name:18} {start:20} {end:20} {wall / 60:6.1f} {float(peak):5.1f} "
                     f"{float(cpu) / max(wall, 1):5.1f} {float(waited) / 60:8.1f}")
    lines.append(f"{len(args.steps) - failed} of {len(args.steps)} steps passed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
