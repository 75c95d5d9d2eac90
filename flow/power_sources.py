#!/usr/bin/env python3
"""Feed points of VDD and VSS where the chip's horizontal TopMetal2 straps cross the block's TopMetal1
straps, from a routed DEF, written as the [power] table of a sign-off configuration."""

import argparse
import re

# The chip's straps of each net lie 100 um apart, VDD from 50 um above the block's origin and VSS 50 um
# above VDD; a via stack joins them to the block's straps of the same net at every crossing.
PITCH_UM = 100.0
FIRST_UM = {"VDD": 50.0, "VSS": 100.0}
LAYER = "TopMetal1"


def straps(path):
    """{net: [(x, y_low, y_high)]} of the vertical TopMetal1 stripes, in um."""
    found = {}
    units = 1000
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            stripe = re.search(rf"\b{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if stripe and net in FIRST_UM:
                x0, y0, x1, y1 = (int(value) / units for value in stripe.groups())
                if x0 == x1:
                    found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--toml", required=True, help="configuration whose [power] table is written anew")
    args = parser.parse_args()

    lines = [
        "# Feed points where the chip's TopMetal2 straps (100 um pitch) cross the block's TopMetal1 straps.",
        f"# Written by flow/power_sources.py from {args.def_file}; run it again after a new floorplan.",
        "[power]",
    ]
    for net, stripes in sorted(straps(args.def_file).items()):
        points = []
        for x, low, high in sorted(stripes):
            y = FIRST_UM[net]
            while y <= high:
                if y >= low:
                    points.append(f'["{LAYER}", {x:.2f}, {y:.2f}]')
                y += PITCH_UM
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")

    with open(args.toml) as handle:
        text = handle.read()
    marker = "# Feed points where the chip's TopMetal2 straps"
    if marker in text:
        head = text[: text.index(marker)]
        rest = text[text.index("[power]"):]
        tail = re.search(r"\n\[(?!power\])[^\]\n]+\]", rest)
        text = head + "\n".join(lines) + "\n" + (rest[tail.start():].lstrip("\n") if tail else "")
    else:
        text = text.rstrip("\n") + "\n\n" + "\n".join(lines) + "\n"
    with open(args.toml, "w") as handle:
        handle.write(text)
    print(f"{args.toml}: " + ", ".join(f"{net} {len(s)} straps" for net, s in sorted(straps(args.def_file).items())))


if __name__ == "__main__":
    main()
