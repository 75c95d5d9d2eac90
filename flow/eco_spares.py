#!/usr/bin/env python3
"""Maps release 1.6's level guard onto spare cells of a placed or routed release 1.5 netlist."""

import argparse
import json
import re
import sys

OUTPUTS = {"Q", "Q_N", "Y", "X"}
FANOUT_LIMIT = 8
REACH = 250000

CAPTURED = "u_control.bin_level"
PASS = "u_control.pass_level"
UNITS = ("u_product.", "u_refit.")

# gates for a literal of the mapped level, by the inputs they need: (kind, input literals)
# b1, b0 are the captured level's bits; m1 = b1 & !b0, m0 = !b1 & b0 (3 maps to 0)
MAPPED = {
    ("m1", True): [("and2", ("b1", "!b0")), ("nor2", ("!b1", "b0"))],
    ("m1", False): [("nand2", ("b1", "!b0")), ("or2", ("!b1", "b0"))],
    ("m0", True): [("nor2", ("b1", "!b0")), ("and2", ("!b1", "b0"))],
    ("m0", False): [("or2", ("b1", "!b0")), ("nand2", ("!b1", "b0"))],
}
INPUT_PINS = {"and2": ("A", "B"), "or2": ("A", "B"), "nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",)}
OUTPUT_PIN = {"and2": "X", "or2": "X", "nand2": "Y", "nor2": "Y", "inv": "Y"}


def fail(message):
    sys.exit(f"eco_spares: {message}")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    drivers = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        pins = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, drivers


def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def is_register(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df", "RM_"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the database")
    parser.add_argument("--json", required=True, help="edits, new cells and used spares")
    parser.add_argument("--used", required=True, help="list of used spare cells")
    args = parser.parse_args()

    cells, loads, drivers = read_netlist(args.netlist)
    places = read_places(args.def_file)

    def register(rtl_name):
        found = [name for name in cells if name.startswith(rtl_name + "$") and is_register(cells[name][0])]
        if len(found) != 1:
            fail(f"expected one register {rtl_name}, found {found}")
        name = found[0]
        return name, cells[name][1]["Q"]

    captured = {bit: register(f"{CAPTURED}[{bit}]") for bit in (0, 1)}
    passed = {bit: register(f"{PASS}[{bit}]") for bit in (0, 1)}
    captured_regs = {name for name, _ in captured.values()}
    pass_regs = {passed[bit][0]: bit for bit in (0, 1)}

    def reach(net):
        found = set()
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if is_register(master):
                    found.add((name, pin))
                    continue
                stack.extend(net for pin, net in pins.items() if pin in OUTPUTS)
        return found

    # Literals of the captured level and of the pass's level that the netlist already holds: the register's Q,
    # and the outputs of buffers and inverters on it.
    def literals(net, literal, table):
        table.setdefault(literal, []).append(net)
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            out = cells[name][1].get("Y") or cells[name][1].get("X")
            if master.startswith("sg13g2_buf"):
                literals(out, literal, table)
            elif master.startswith("sg13g2_inv"):
                literals(out, literal[1:] if literal.startswith("!") else "!" + literal, table)
        return table

    captured_literals = {}
    pass_literals = {}
    for bit in (0, 1):
        literals(captured[bit][1], f"b{bit}", captured_literals)
        literals(passed[bit][1], f"p{bit}", pass_literals)

    # Every load of a captured-level literal is kept, moved to the pass's level (a unit), or moved to the
    # mapped level (the pass's level register's load). A buffer or inverter whose loads all move to the pass's
    # level moves as a whole.
    def sort_loads(net, literal):
        moves, kept = [], False
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_register(master):
                if pin in ("SCD", "SCE") or name in captured_regs:
                    kept = True
                    continue
                fail(f"{name}/{pin} reads the captured level directly")
            out = pins.get("Y") or pins.get("X")
            if master.startswith(("sg13g2_buf", "sg13g2_inv")):
                inverted = literal[1:] if literal.startswith("!") else "!" + literal
                sub, sub_kept = sort_loads(out, literal if master.startswith("sg13g2_buf") else inverted)
                if sub and not sub_kept and all(move[3].lstrip("!").startswith("p") for move in sub):
                    moves.append((name, pin, net, literal.replace("b", "p")))
                else:
                    moves.extend(sub)
                    kept = kept or sub_kept
                continue
            names = {target for target, _ in reach(out)}
            if names <= captured_regs:
                kept = True
            elif names and names <= set(pass_regs):
                moves.append((name, pin, net, literal.replace("b", "m")))
            elif names and all(target.startswith(UNITS) for target in names):
                moves.append((name, pin, net, literal.replace("b", "p")))
            else:
                fail(f"{name}/{pin} on {net} reaches {sorted(names)}: a mixed cone needs duplication")
        return moves, kept

    moves = []
    for bit in (0, 1):
        moves.extend(sort_loads(captured[bit][1], f"b{bit}")[0])

    # spare clusters and their free cells
    spares = {}
    for name, (master, pins) in cells.items():
        match = re.match(r"spare_(\d+)_([a-z0-9]+)_(\d+)$", name)
        if match:
            spares.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(name)

    # what the cone needs
    needed = []
    for name, pin, net, literal in moves:
        if literal.startswith(("m", "!m")):
            polarity = not literal.startswith("!")
            key = (literal.lstrip("!"), polarity)
            for kind, inputs in MAPPED[key]:
                if all(literal_input in captured_literals for literal_input in inputs):
                    needed.append((literal, kind, inputs))
                    break
            else:
                fail(f"no gate for {literal} from the literals at hand")
        elif literal not in pass_literals:
            if literal.startswith("!") and literal[1:] in pass_literals:
                needed.append((literal, "inv", (literal.lstrip("!"),)))
            else:
                fail(f"no net or gate for {literal}")
    gates = {}
    for literal, kind, inputs in needed:
        gates.setdefault(literal, (kind, inputs))
    kinds = {}
    for kind, _ in gates.values():
        kinds[kind] = kinds.get(kind, 0) + 1

    # the cluster with every kind free that lies nearest to the pins the new gates join
    def position(name):
        if name not in places:
            fail(f"no placement for {name}")
        return places[name]

    points = [position(name) for name, _, _, literal in moves if literal.lstrip("!").startswith("m") or literal not in pass_literals]
    points += [position(drivers[captured[bit][1]][0]) for bit in (0, 1)]
    best = None
    for cluster, free in sorted(spares.items()):
        pool = {kind: sorted(name for name in sum(free.values(), []) if re.match(rf"spare_{cluster}_{kind}_\d+$", name))
                for kind in kinds}
        if any(len(pool[kind]) < count for kind, count in kinds.items()):
            continue
        centre = [sum(position(name)[axis] for kind in pool for name in pool[kind]) / sum(len(v) for v in pool.values()) for axis in (0, 1)]
        cost = sum(abs(x - centre[0]) + abs(y - centre[1]) for x, y in points)
        if best is None or cost < best[0]:
            best = (cost, cluster, pool)
    if best is None:
        fail(f"no cluster holds {kinds}")
    cost, cluster, pool = best

    joined = {}

    def pins_of(net):
        return ([drivers[net][0]] if net in drivers else []) + [name for name, _ in loads.get(net, [])] + joined.get(net, [])

    def reach_to(net, cell):
        u, v = position(cell)
        pins = pins_of(net)
        return min(abs(position(pin)[0] - u) + abs(position(pin)[1] - v) for pin in pins)

    # new gates and nets
    new_nets = {}
    used = []
    edits = []
    for literal, (kind, inputs) in sorted(gates.items()):
        cell = pool[kind].pop(0)
        used.append(cell)
        family = {"m": "pass_level_load", "p": "pass_level"}[literal.lstrip("!")[0]]
        net = f"eco2_{family}_{'n' if literal.startswith('!') else ''}{literal[-1]}"
        new_nets[literal] = net
        for pin, literal_input in zip(INPUT_PINS[kind], inputs):
            table = captured_literals if literal_input.lstrip("!").startswith("b") else pass_literals
            source = min(table[literal_input], key=lambda n: reach_to(n, cell))
            edits.append({"cell": cell, "pin": pin, "net": source})
        edits.append({"cell": cell, "pin": OUTPUT_PIN[kind], "net": net, "new": True})
        joined.setdefault(net, []).append(cell)

    # Copies that the fix itself makes: the new gates' outputs, and buffers and inverters moved whole.
    for literal, net in new_nets.items():
        if literal.lstrip("!").startswith("p"):
            pass_literals.setdefault(literal, []).append(net)
    for name, pin, old, literal in moves:
        master, pins = cells[name]
        if literal.lstrip("!").startswith("p") and master.startswith(("sg13g2_buf", "sg13g2_inv")):
            out = pins.get("Y") or pins.get("X")
            inverted = literal[1:] if literal.startswith("!") else "!" + literal
            pass_literals.setdefault(literal if master.startswith("sg13g2_buf") else inverted, []).append(out)

    # Loads moved, each to the nearest copy of its literal with room under the fanout limit. Loads farther
    # than REACH from every copy take the spare inverter that splits the way most evenly, fed from the opposite
    # literal, so that no net of the fix runs the whole distance on one driver.
    taken = set(used)
    added = {}
    far = {}
    for name, pin, old, literal in moves:
        if literal in new_nets:
            target = new_nets[literal]
        else:
            # a buffered copy ahead of the register's own output, then the least wire added
            copies = sorted(pass_literals[literal],
                            key=lambda n: (n in drivers and is_register(cells[drivers[n][0]][0]), reach_to(n, name)))
            target = next((n for n in copies if len(loads.get(n, [])) + added.get(n, 0) < FANOUT_LIMIT), None)
            if target is None:
                fail(f"every copy of {literal} is at the fanout limit")
            if reach_to(target, name) > REACH:
                far.setdefault(literal, []).append((name, pin, old))
                continue
        added[target] = added.get(target, 0) + 1
        joined.setdefault(target, []).append(name)
        edits.append({"cell": name, "pin": pin, "net": target, "old": old})

    for literal, group in sorted(far.items()):
        centre = [sum(position(name)[axis] for name, _, _ in group) / len(group) for axis in (0, 1)]
        opposite = literal[1:] if literal.startswith("!") else "!" + literal
        if opposite not in pass_literals:
            fail(f"loads of {literal} lie far from every copy, and no copy of {opposite} feeds a repeater")
        source = min(pass_literals[opposite], key=lambda n: reach_to(n, group[0][0]))
        start = min(pins_of(source), key=lambda n: abs(position(n)[0] - centre[0]) + abs(position(n)[1] - centre[1]))
        free = [name for cluster in spares.values() for name in cluster.get("inv", []) if name not in taken]

        def longer_leg(name):
            x, y = position(name)
            return max(abs(x - position(start)[0]) + abs(y - position(start)[1]), abs(x - centre[0]) + abs(y - centre[1]))

        cell = min(free, key=longer_leg)
        taken.add(cell)
        used.append(cell)
        net = f"eco2_pass_level_{'n' if literal.startswith('!') else ''}{literal[-1]}_far"
        new_nets[literal + "_far"] = net
        edits.append({"cell": cell, "pin": "A", "net": source})
        edits.append({"cell": cell, "pin": "Y", "net": net, "new": True})
        for name, pin, old in group:
            edits.append({"cell": name, "pin": pin, "net": net, "old": old})

    with open(args.tcl, "w") as handle:
        handle.write("# generated by flow/eco_spares.py\n")
        handle.write(f"set eco_new_nets {{{' '.join(sorted(new_nets.values()))}}}\n")
        handle.write("set eco_connect {\n")
        for edit in edits:
            handle.write(f"  {{{{{edit['cell']}}} {edit['pin']} {{{edit['net']}}}}}\n")
        handle.write("}\n")
    with open(args.json, "w") as handle:
        json.dump({"cluster": cluster, "gates": {k: list(v) for k, v in gates.items()}, "used": used,
                   "edits": edits, "new_nets": new_nets}, handle, indent=1)
    with open(args.used, "w") as handle:
        handle.write("".join(name + "\n" for name in used))

    print(f"cone on cluster {cluster}, spares used: {', '.join(used)}")
    for edit in edits:
        print(f"  {edit['cell']}/{edit['pin']}: {edit.get('old', '-')} -> {edit['net']}")


if __name__ == "__main__":
    main()
