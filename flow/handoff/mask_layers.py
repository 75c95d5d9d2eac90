#!/usr/bin/env python3
"""GDS layers that differ between two layouts of the block, and whether any of them lies below Metal1."""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EXAMPLES = 5


def kit_layers(map_path, properties_path):
    """Names by (layer, datatype), and the level of each layer number: front end, metal or other.

    The map lists the router's layers from Metal1 up to TopMetal2. The layer properties list the process
    layers in the order of the stack, so every layer listed before Metal1 lies below it."""
    routing = []
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and "NET" in words[1].split(","):
                routing.append((words[0], int(words[2])))
    if not routing:
        sys.exit(f"mask_layers: no routing layer in {map_path}")
    lowest, highest = routing[0], routing[-1]

    entries = []
    for properties in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.search(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if source:
            entries.append((properties.findtext("name") or "", int(source[1]), int(source[2])))
    numbers = [layer for _, layer, _ in entries]
    if lowest[1] not in numbers or highest[1] not in numbers:
        sys.exit(f"mask_layers: {properties_path} lists no layer {lowest[1]} ({lowest[0]}) "
                 f"or {highest[1]} ({highest[0]})")
    first = numbers.index(lowest[1])
    last = len(numbers) - 1 - numbers[::-1].index(highest[1])

    names = {(layer, datatype): name for name, layer, datatype in entries}
    levels = {}
    for position, (name, layer, _) in enumerate(entries):
        if position < first:
            level = "front end"
        elif position <= last:
            level = "metal"
        else:
            level = "other"
        if levels.get(layer) != "front end":
            levels[layer] = level
    front_end = {}
    for name, layer, _ in entries[:first]:
        front_end.setdefault(name.split(".")[0], layer)
    return names, levels, front_end, lowest[0]


def read(path, top_name):
    if not os.path.isfile(path):
        sys.exit(f"mask_layers: {path} is missing")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        sys.exit(f"mask_layers: no cell {top_name} in {path}")
    return layout, layout.cell(top_name)


def occurrences(layout, top):
    """How often each cell appears in the flattened top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += count * instance.size()
    return counts


class Drawn:
    """Shapes that a cell draws on each layer, its children's included."""

    def __init__(self, layout):
        self.layout = layout
        self.counts = {}

    def __call__(self, index):
        if index not in self.counts:
            cell = self.layout.cell(index)
            counts = collections.Counter()
            for layer in self.layout.layer_indexes():
                size = cell.shapes(layer).size()
                if size:
                    counts[layer] += size
            for instance in cell.each_inst():
                for layer, size in self(instance.cell_index).items():
                    counts[layer] += size * instance.size()
            self.counts[index] = counts
        return self.counts[index]


def compare(base, changed, base_top, changed_top):
    """Changed shapes per (layer, datatype), flattened, as [only in base, only in changed]."""
    sides = [(base, occurrences(base, base_top), Drawn(base)),
             (changed, occurrences(changed, changed_top), Drawn(changed))]
    shapes = collections.defaultdict(lambda: [0, 0])
    one_sided = {}
    instances = ([], [])
    cells = set()
    state = {"times": (0, 0), "layer": None, "cell": None}

    def begin_cell(cell_a, cell_b):
        state["times"] = (sides[0][1].get(cell_a.cell_index(), 0), sides[1][1].get(cell_b.cell_index(), 0))
        state["cell"] = cell_a.name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape(side):
        def event(*_):
            shapes[state["layer"]][side] += state["times"][side]
            cells.add(state["cell"])
        return event

    def instance(side):
        def event(array, _):
            layout, _, drawn = sides[side]
            for layer, size in drawn(array.cell_index).items():
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)][side] += size * array.size() * state["times"][side]
            # The array is the comparison's own object and is gone after the event, so only its text is kept.
            placement = str(array.trans.to_dtype(layout.dbu))
            instances[side].append((state["cell"], layout.cell(array.cell_index).name, placement))
        return event

    def layer_only(side):
        def event(info):
            one_sided[(info.layer, info.datatype)] = side
        return event

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for side, suffix in enumerate(("a_only", "b_only")):
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_{suffix}", shape(side))
        setattr(diff, f"on_instance_in_{suffix}", instance(side))
        setattr(diff, f"on_layer_in_{suffix}", layer_only(side))

    # Net names ride on the wires as properties, and a renamed net is no mask change, so properties are left out.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts)
    diff.compare(base_top, changed_top, flags, 0)

    # layers of one file only
    for key, side in one_sided.items():
        layout, counts, _ = sides[side]
        layer = layout.find_layer(*key)
        total = sum(count * layout.cell(index).shapes(layer).size() for index, count in counts.items())
        shapes[key] = [total, 0] if side == 0 else [0, total]
    return shapes, instances, sorted(cells), set(one_sided)


def layers(count):
    return "1 layer differs" if count == 1 else f"{count} layers differ"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("changed", help="GDS of the metal-only change")
    parser.add_argument("--top", default="pda")
    parser.add_argument("--map", required=True, help="the kit's layer map (sg13g2.map)")
    parser.add_argument("--properties", required=True, help="the kit's layer properties (sg13g2.lyp)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, levels, front_end, metal1 = kit_layers(args.map, args.properties)
    base, base_top = read(args.base, args.top)
    changed, changed_top = read(args.changed, args.top)
    if base.dbu != changed.dbu:
        sys.exit(f"mask_layers: database units differ, {base.dbu} and {changed.dbu} um")
    shapes, instances, cells, one_sided = compare(base, changed, base_top, changed_top)

    # report
    kit_front_end = ", ".join(f"{name} {layer}" for name, layer in front_end.items())
    lines = [f"Base      {args.base}", f"Changed   {args.changed}", f"Top cell  {args.top}",
             f"Below {metal1} (listed before it in {os.path.basename(args.properties)}): {kit_front_end}", ""]
    examples = f" ({', '.join(cells[:EXAMPLES])})" if cells else ""
    lines.append(f"Cells with own shapes changed: {len(cells)}{examples}")
    for side, title in enumerate(("base", "changed")):
        found = instances[side]
        lines.append(f"Instances only in {title}: {len(found)}")
        for parent, child, placement in found[:EXAMPLES]:
            lines.append(f"  {child} in {parent} at {placement}")
    lines.append("")

    changed_keys = sorted(key for key, counts in shapes.items() if any(counts))
    changed_keys += sorted(one_sided - set(changed_keys))
    lines.append(f"{'Layer':<9} {'Name':<22} {'Level':<11} {'Only in base':>13} {'Only in changed':>16}")
    below, unknown = [], []
    for key in changed_keys:
        name = names.get(key, "not in the kit")
        level = levels.get(key[0], "unknown")
        label = f"{name} {key[0]}/{key[1]}"
        if level == "front end":
            below.append(label)
        elif level == "unknown":
            unknown.append(label)
        note = "  (in one file only)" if key in one_sided else ""
        number = f"{key[0]}/{key[1]}"
        lines.append(f"{number:<9} {name:<22} {level:<11} {shapes[key][0]:>13} {shapes[key][1]:>16}{note}")
    if not changed_keys:
        lines.append("(none)")
    lines.append("")

    if below or unknown:
        verdict = f"FAIL: {layers(len(changed_keys))}"
        if below:
            verdict += f", {len(below)} below {metal1} ({', '.join(below)})"
        if unknown:
            verdict += f", {len(unknown)} not in the kit's layer list ({', '.join(unknown)})"
    elif changed_keys:
        verdict = f"PASS: {layers(len(changed_keys))}, none below {metal1}"
    else:
        verdict = "PASS: no layer differs"
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if below or unknown else 0)


if __name__ == "__main__":
    main()
