#!/usr/bin/env python3
"""Clear the pins of an abstract whose obstructions cover every layer in use, so that a router can reach them."""

import argparse
import pathlib
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def nanometres(text):
    return round(float(text) * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def pitches(tech):
    """{layer: routing pitch in nm} from the technology LEF."""
    found = {}
    layer = None
    for line in tech.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            found[layer] = nanometres(words[1].rstrip(";"))
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return found


def subtract(box, holes):
    """Rectangles that cover box less the union of holes, in vertical slabs merged where they agree."""
    x0, y0, x1, y1 = box
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    cuts = sorted({x0, x1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    slabs = []
    for left, right in zip(cuts, cuts[1:]):
        covered = sorted((b, d) for a, b, c, d in holes if a <= left and c >= right)
        free = []
        bottom = y0
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--tech", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    pitch = pitches(args.tech)
    lines = args.lef.read_text().splitlines()

    # pins and obstructions by layer
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            section, pin = "pin", words[1]
        elif section == "pin" and words == ["END", pin]:
            section = None
        elif words == ["OBS"]:
            section, obs_start = "obs", number
        elif section == "obs" and words == ["END"]:
            section, obs_end = None, number
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if match and section:
            rect = tuple(nanometres(value) for value in match.groups())
            (pins if section == "pin" else obstructions).setdefault(layer, []).append(rect)
    if obs_start is None or obs_end is None:
        sys.exit(f"{args.lef}: no OBS section")
    missing = sorted(set(pins) - set(pitch))
    if missing:
        sys.exit(f"{args.tech}: no pitch for the pin layers {', '.join(missing)}")

    # Each pin is cleared by one routing pitch of its layer on every side.
    body = []
    for name in obstructions:
        grown = [(a - pitch[name], b - pitch[name], c + pitch[name], d + pitch[name]) for a, b, c, d in pins.get(name, [])]
        body.append(f"    LAYER {name} ;")
        for box in obstructions[name]:
            for x0, y0, x1, y1 in subtract(box, grown):
                body.append(f"     RECT  {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;")

    header = ["# Obstructions cleared around the pins by flow/handoff/clear_pins.py."]
    out = header + lines[:obs_start + 1] + body + lines[obs_end:]
    args.out.write_text("\n".join(out) + "\n")
    print(f"{args.out}: {len(pins)} pin layers cleared in {len(obstructions)} obstructed layers, "
          f"{len(body) - len(obstructions)} obstruction rectangles")


if __name__ == "__main__":
    main()
