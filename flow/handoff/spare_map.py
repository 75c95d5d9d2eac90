#!/usr/bin/env python3
"""Spare cluster map of a layout with spares, as an RST table for the integration notes."""
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--clusters", required=True, help="the spare stage's report (spares.txt)")
parser.add_argument("--used", help="a metal fix's used spares, one cell name a line; adds a column")
parser.add_argument("--out", required=True)
args = parser.parse_args()

used = defaultdict(list)
if args.used:
    for name in open(args.used).read().split():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if not match:
            raise SystemExit(f"{args.used}: {name} is no spare cell name")
        used[int(match[1])].append(match[2])

planned = {}
for line in open(args.clusters):
    match = re.match(r"cluster\s+(\d+) (\S+)\s+at \(\s*([\d.]+),\s*([\d.]+)\) um, (\S+), (\d+) cells", line)
    if match:
        planned[int(match[1])] = (match[2], match[5], int(match[6]))
if not planned:
    raise SystemExit(f"{args.clusters}: no cluster lines")

units = None
cells = defaultdict(list)
in_components = False
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- spare_(\d+)_(\w+?)_(\d+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                cells[int(match[1])].append((match[2], int(match[5]) / units, int(match[6]) / units))
if units is None or not cells:
    raise SystemExit(f"{args.def_file}: no units or no spare cells")
if sorted(cells) != sorted(planned):
    raise SystemExit("the layout's clusters differ from the spare stage's report")

rows = []
for cluster in sorted(cells):
    region, clock, count = planned[cluster]
    members = cells[cluster]
    if len(members) != count:
        raise SystemExit(f"cluster {cluster}: {len(members)} cells in the layout, {count} planned")
    x = sum(member[1] for member in members) / len(members)
    y = sum(member[2] for member in members) / len(members)
    delay = "yes" if any(member[0] == "dly" for member in members) else "no"
    row = (str(cluster), region.replace("band_a", "band A").replace("band_b", "band B").replace("_", " "), f"{x:.1f}", f"{y:.1f}", clock, delay, str(count))
    if args.used:
        row += (", ".join(sorted(used.pop(cluster, []))) or "-",)
    rows.append(row)
if used:
    raise SystemExit(f"used spares in no cluster of the layout: {sorted(used)}")

header = ("Cluster", "Region", "x (um)", "y (um)", "Flip-flop clock", "Delay cells", "Cells")
if args.used:
    header += ("Used by the metal fix",)
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(args.out, "w") as out:
    out.write(f"{rule}\n{'  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip()}\n{rule}\n")
    for row in rows:
        out.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    out.write(f"{rule}\n")
summary = f"spare map: {len(rows)} clusters, {sum(int(row[6]) for row in rows)} cells"
if args.used:
    summary += f", {sum(len(row[7].split(', ')) for row in rows if row[7] != '-')} used"
print(summary)
