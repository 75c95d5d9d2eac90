#!/usr/bin/env python3
"""Clock trunk wiring from a routed DEF: length by layer, whether it keeps to the trunk's layers at its rule's
width, and whether TopMetal1 carries anything else."""

import argparse
import re
import sys

TRUNK_LAYERS = ("Metal5", "TopMetal1")

# Short wires at the buffers' pins may stand on lower layers or at the least width.
PIN_STUB_UM = 5.0


def routed_nets(path, rule):
    """Yield (net, under the rule, statements) for each routed net, a statement being the text of one ROUTED or NEW."""
    in_nets = False
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                net = " ".join(text)
                text = []
                if "+ ROUTED" in net:
                    name = net.split()[1]
                    routing = net.split("+ ROUTED", 1)[1]
                    yield name, f"+ NONDEFAULTRULE {rule}" in net, re.split(r"\bNEW\b", routing)


def segments(statement):
    """(layer, taper, length in DEF units) of one statement; patches and vias have no length."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        return None
    layer = words[0]
    taper = "TAPER" in words
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0])
    length = 0
    last = None
    for x, y in points:
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        if last is not None:
            length += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)
    return layer, taper, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    total = 0.0
    kept = 0.0
    faults = []
    for net, trunk, statements in routed_nets(args.def_file, args.rule):
        if not trunk:
            # TopMetal1 is the trunk's alone.
            top = sum(found[2] for found in map(segments, statements) if found and found[0] == "TopMetal1")
            if top:
                faults.append(f"{net}: {top / args.units:.1f} um on TopMetal1 outside the trunk")
            continue
        lengths = {}
        for statement in statements:
            found = segments(statement)
            if found is None:
                continue
            layer, taper, length = found
            um = length / args.units
            lengths[(layer, taper)] = lengths.get((layer, taper), 0.0) + um
            good = layer in TRUNK_LAYERS and not taper
            if not good and um > PIN_STUB_UM:
                faults.append(f"{net}: {um:.1f} um on {layer}{' at the least width' if taper else ''}")
        for (layer, taper), um in sorted(lengths.items()):
            rows.append(f"{net:30s} {layer:10s} {'least' if taper else 'rule':6s} {um:10.1f}")
            total += um
            if layer in TRUNK_LAYERS and not taper:
                kept += um
    if not rows:
        faults.append(f"no net under the rule {args.rule}")

    share = 100.0 * kept / total if total else 0.0
    with open(args.out, "w") as out:
        out.write(f"{'net':30s} {'layer':10s} {'width':6s} {'um':>10s}\n")
        out.write("\n".join(rows) + "\n\n")
        out.write(f"on {' and '.join(TRUNK_LAYERS)} at the rule's width: {kept:.1f} of {total:.1f} um ({share:.1f}%)\n")
        for fault in faults:
            out.write(f"FAIL {fault}\n")
        out.write(f"trunk check: {'FAIL' if faults else 'pass'}\n")
    print(open(args.out).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
