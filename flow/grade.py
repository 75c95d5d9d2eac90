#!/usr/bin/env python3
"""Apply the grade to run-time copies of the kit's Liberty views."""

import argparse
import pathlib
import re
import sys

LIMIT = re.compile(r'^(\s*(?:default_)?max_transition\s*:\s*"?)([-+0-9.eE]+)("?\s*;)', re.M)


def grade(text, limit):
    lowered = []

    def clamp(match):
        value = float(match.group(2))
        if value <= limit:
            return match.group(0)
        lowered.append(value)
        return f"{match.group(1)}{limit:g}{match.group(3)}"

    return LIMIT.sub(clamp, text), lowered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--max-transition", type=float, default=1.0, help="ns, data nets")
    parser.add_argument("views", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for view in args.views:
        text = view.read_text()
        unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
        if unit and unit.group(1) != "1ns":
            sys.exit(f"{view.name}: time unit {unit.group(1)}, expected 1ns")
        graded, lowered = grade(text, args.max_transition)
        (args.out / view.name).write_text(graded)
        if lowered:
            olds = ", ".join(f"{value:g}" for value in sorted(set(lowered)))
            print(f"{view.name}: {len(lowered)} max_transition limits lowered from {olds} to {args.max_transition:g} ns")
        else:
            print(f"{view.name}: unchanged, every max_transition limit is already within {args.max_transition:g} ns")
    print("timing derates are not in the views: the constraints set them per corner")


if __name__ == "__main__":
    main()
