#!/usr/bin/env python3
"""Splices the wiring of the metal fix's nets, routed in a scratch session, into the fix's layout DEF."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_splice: {message}")


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            fail(f"line {index + 1} starts no entry: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF with the fix's connections, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the nets that were routed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = open(args.layout).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]

    # every via the new wiring uses must be defined alike in the layout
    via_start, via_end = sections(layout, "VIAS")
    layout_vias = entries(layout, via_start, via_end)
    routed_start, routed_end = sections(routed, "VIAS")
    for name, (first, last) in entries(routed, routed_start, routed_end).items():
        if name not in layout_vias:
            fail(f"the scratch session made the via {name}, which the layout lacks")
        mine = layout_vias[name]
        if layout[mine[0]:mine[1]] != routed[first:last]:
            fail(f"via {name} differs between the layout and the scratch session")

    net_start, net_end = sections(layout, "NETS")
    layout_nets = entries(layout, net_start, net_end)
    routed_net_start, routed_net_end = sections(routed, "NETS")
    routed_nets = entries(routed, routed_net_start, routed_net_end)
    if set(layout_nets) != set(routed_nets):
        fail("the scratch session's nets differ from the layout's")

    replaced = {}
    for name in names:
        if name not in layout_nets:
            fail(f"no net {name} in the layout")
        first, last = layout_nets[name]
        old = layout[first:last]
        if any("ROUTED" in line for line in old):
            fail(f"net {name} still has wires in the layout")
        new = routed[slice(*routed_nets[name])]
        if not any("ROUTED" in line for line in new):
            fail(f"net {name} was not routed in the scratch session")
        if new[0].split("+")[0] != old[0].split("+")[0]:
            fail(f"net {name} joins other pins in the scratch session")
        replaced[first] = (last, new)

    # every other net leaves the scratch session without wires
    for name, (first, last) in routed_nets.items():
        if name not in names and any("ROUTED" in line for line in routed[first:last]):
            fail(f"the scratch session routed {name}, which is held")

    out = []
    index = 0
    while index < len(layout):
        if index in replaced:
            last, new = replaced[index]
            out.extend(new)
            index = last
        else:
            out.append(layout[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"eco_splice: {len(replaced)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
