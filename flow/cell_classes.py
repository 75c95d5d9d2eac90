#!/usr/bin/env python3
"""Cells of a placed or routed DEF by the flow step that made them, with their count and area.

Classes go by instance name and master: tie cells, hold buffers, repair buffers (rebuffer*, split*, wire*,
max_cap* and the like), fanout buffers, port buffers, clock tree cells, antenna diodes, fill cells, and the
rest, which is the synthesized logic with its scan flops. Fill and tap cells are counted apart.
"""

import argparse
import re
import sys


def macro_areas(lefs):
    areas = {}
    name = None
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
            elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                name = None
    return areas


def classify(inst, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAM"
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if inst.startswith("hold"):
        return "hold buffers"
    if inst.startswith("rebuffer") or inst.startswith("split") or inst.startswith("wire") or \
            inst.startswith("max_cap") or inst.startswith("max_length") or inst.startswith("load_slew"):
        return "repair buffers"
    if inst.startswith("fanout"):
        return "fanout buffers"
    if inst.startswith("input") or inst.startswith("output") or inst.endswith("_port"):
        return "port buffers"
    if inst.startswith("clkbuf") or inst.startswith("clkload") or inst.startswith("clk_") or \
            "_pad" in inst or "_leaf_buffer" in inst or "_split" in inst:
        return "clock tree"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    areas = macro_areas(args.lef)

    counts = {}
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if not match:
            continue
        inst, master = match.group(1), match.group(2)
        if master not in areas:
            sys.exit(f"cell_classes: no LEF size for {master}")
        name = classify(inst.replace("\\", ""), master)
        count, area = counts.get(name, (0, 0.0))
        counts[name] = (count + 1, area + areas[master])

    cells = area = 0
    print(f"{'class':<16} {'cells':>7} {'area um2':>11}")
    for name in sorted(counts, key=lambda key: -counts[key][1]):
        count, class_area = counts[name]
        print(f"{name:<16} {count:>7} {class_area:>11.0f}")
        if name not in ("SRAM", "fill"):
            cells += count
            area += class_area
    print(f"{'cells, no fill':<16} {cells:>7} {area:>11.0f}")


main()
