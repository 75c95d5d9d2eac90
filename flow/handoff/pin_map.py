#!/usr/bin/env python3
"""Pin map of a block from its DEF, as a reStructuredText table: edge, layer and offset of every port."""

import argparse
import pathlib
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    text = path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for block in re.split(r"\n(?=\s*- )", section.strip()):
        head = PIN.match(block.splitlines()[0])
        if not head:
            sys.exit(f"{path}: can't read the pin entry '{block.splitlines()[0].strip()}'")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        use = re.search(r"\+ USE (\S+)", block)
        placed = PLACED.search(block)
        if not placed or placed.group(3) != "N":
            sys.exit(f"{path}: pin {name} is unplaced or turned, which this map does not handle")
        x, y = int(placed.group(1)), int(placed.group(2))
        shapes = [(layer, x + int(a), y + int(b), x + int(c), y + int(d)) for layer, a, b, c, d in LAYER.findall(block)]
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape")
        pins.append({"name": name, "direction": direction.group(1).lower() if direction else "",
                     "use": use.group(1).lower() if use else "signal", "shapes": shapes})
    return units, die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                       ("south", y0 <= die[1]), ("north", y1 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else ""


def um(value, units):
    return f"{value / units:.2f}"


def table(rows):
    header = ("Port", "Dir", "Edge", "Layer", "Offset (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="the map with a row for each bus")
    parser.add_argument("--full", type=pathlib.Path, help="the map with a row for each bit")
    args = parser.parse_args()
    units, die, pins = read_pins(args.def_file)

    # Signal pins, one row for each bit and, in the short map, one for each bus.
    bits = {}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"{args.def_file}: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if not edge:
            sys.exit(f"{args.def_file}: pin {pin['name']} lies on no single edge of the die")
        along = (shape[1] + shape[3]) // 2 if edge in ("south", "north") else (shape[2] + shape[4]) // 2
        bus = re.match(r"^(\w+)\[(\d+)\]$", pin["name"])
        key = bus.group(1) if bus else pin["name"]
        bits.setdefault(key, []).append((int(bus.group(2)) if bus else -1, pin["direction"], edge, shape[0], along))
    full = []
    short = []
    for key, group in bits.items():
        group.sort()
        for index, direction, edge, layer, along in group:
            full.append((key if index < 0 else f"{key}[{index}]", direction, edge, layer, um(along, units)))
        placements = {bit[1:4] for bit in group}
        if len(group) == 1 or len(placements) > 1:
            short += full[-len(group):]
            continue
        direction, edge, layer = placements.pop()
        offsets = sorted(bit[4] for bit in group)
        steps = {b[4] - a[4] for a, b in zip(group, group[1:])}
        if len(steps) == 1:
            offset = f"{um(group[0][4], units)} to {um(group[-1][4], units)}, pitch {um(abs(steps.pop()), units)}"
        else:
            offset = f"{um(offsets[0], units)} to {um(offsets[-1], units)}, {len(group)} pins"
        short.append((f"{key}[{group[-1][0]}:{group[0][0]}]", direction, edge, layer, offset))

    # Supply pins, a row a net: straps by their centres.
    supplies = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) // 2 for shape in pin["shapes"])
        widths = sorted({shape[3] - shape[1] for shape in pin["shapes"]})
        steps = sorted({b - a for a, b in zip(centres, centres[1:])})
        pitch = f", pitch {um(steps[0], units)}" if len(steps) == 1 else ""
        supplies.append((pin["name"], pin["direction"], "straps", "/".join(layers),
                     f"x {um(centres[0], units)} to {um(centres[-1], units)}{pitch}, "
                     f"{len(centres)} of {'/'.join(um(width, units) for width in widths)} um"))

    args.out.write_text(table(short + supplies))
    if args.full:
        args.full.write_text(table(full + supplies))
    print(f"{args.out}: {len(pins)} pins, die {um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um")


if __name__ == "__main__":
    main()
