#!/usr/bin/env python3
"""Logic patch of a functional ECO: the cells that turn a routed netlist into the function of a new one.

    eco_patch.py --old routed.v --new synth.v --lib cells.lib [--lib ...] --out patch.json

Registers pair by instance name and ports by name. Every net of both netlists gets a signature, its values
under the same random register states and inputs. A register whose D input differs in signature has changed.
Its new logic is copied from the new netlist cell by cell, back from its D input, until a net is met whose
signature some net of the routed netlist already has: that net is taken instead. Gates of the routed netlist
that drive nothing afterwards are removed. The patch is judged by the equivalence check of the result, not
here: signatures only choose the candidates.
"""

import argparse
import fnmatch
import json
import random
import re
import sys

PATTERN_WORDS = 64
WORD_BITS = 64
WIDTH = PATTERN_WORDS * WORD_BITS
MASK = (1 << WIDTH) - 1
# Each block of patterns draws its bits with its own chance of a one, so that wide AND and OR terms also
# take both values.
CHANCES = (0.5, 1 / 16, 15 / 16, 1 / 4, 3 / 4, 1 / 2, 1 / 8, 7 / 8)
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")


# cell library

def read_liberty(paths):
    """{cell: {"outputs": {pin: expression or None}, "inputs": [pins], "state": bool}}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"outputs": {}, "inputs": [], "state": bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))}
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', strip_groups(group_body(body, bus.end() - 1)))
                if direction:
                    cell.setdefault("buses", {})[bus.group(1)] = direction.group(1)
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                own = strip_groups(pin_body)
                direction = re.search(r'direction\s*:\s*"?(\w+)', own)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input" and pin.group(1) not in cell["inputs"]:
                    cell["inputs"].append(pin.group(1))
            cells.setdefault(name, cell)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body):
    """The body without its nested groups."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def compile_function(expression):
    """A Liberty function as a Python expression over bit vectors, every operation in parentheses."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() == "*":
            take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() == "+":
            take()
            value = f"({value} | {conjunction()})"
        return value

    code = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {expression!r}")
    return code


# netlists

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """(ports {name: direction}, instances {name: (cell, {pin: net})})"""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", body):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                raise SystemExit(f"eco_patch: {path}: cell {cell} of {name} is in no Liberty file")
            outputs = library[cell]["outputs"]
            for pin, net in pins.items():
                if pin in outputs or library[cell].get("buses", {}).get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return self.library[self.instances[name][0]]["state"]

    def free_inputs(self):
        """Nets whose values are drawn: inputs, register and macro outputs, and undriven nets."""
        free = {}
        for port, direction in self.ports.items():
            if direction == "input":
                free[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            entry = self.library[cell]
            for pin, function in entry["outputs"].items():
                if pin in pins and (entry["state"] or function is None):
                    free[pins[pin]] = ("pin", name, pin)
            for pin, net in pins.items():
                if entry.get("buses", {}).get(pin.split("[")[0]) == "output":
                    free[net] = ("pin", name, pin)
        return free


def simulate(netlist, draws):
    """Signatures of every net: free inputs from draws, gates in topological order."""
    values = {}
    for net, key in netlist.free_inputs().items():
        values[net] = draws(key)
    compiled = {}
    pending = []
    for name, (cell, pins) in netlist.instances.items():
        entry = netlist.library[cell]
        for pin, function in entry["outputs"].items():
            if pin in pins and not entry["state"] and function is not None:
                pending.append((name, pin))
    waiting = {}
    ready = []
    for gate in pending:
        name, pin = gate
        cell, pins = netlist.instances[name]
        inputs = [pins.get(p) for p in netlist.library[cell]["inputs"] if p in pins]
        missing = [net for net in inputs if net not in values]
        if missing:
            waiting[gate] = set(missing)
        else:
            ready.append(gate)
    consumers = {}
    for gate, missing in waiting.items():
        for net in missing:
            consumers.setdefault(net, []).append(gate)
    while ready:
        gate = ready.pop()
        name, pin = gate
        cell, pins = netlist.instances[name]
        entry = netlist.library[cell]
        key = (cell, pin)
        if key not in compiled:
            compiled[key] = compile(compile_function(entry["outputs"][pin]), cell, "eval")
        inputs = {p: values.get(pins.get(p), 0) for p in entry["inputs"]}
        net = pins[pin]
        values[net] = eval(compiled[key], {"MASK": MASK, "v": inputs}) & MASK
        for consumer in consumers.pop(net, []):
            waiting[consumer].discard(net)
            if not waiting[consumer]:
                del waiting[consumer]
                ready.append(consumer)
    if waiting:
        raise SystemExit(f"eco_patch: {len(waiting)} gates lie on combinational loops or undriven nets")
    return values


def make_draws(seed):
    cache = {}

    def draws(key):
        if key not in cache:
            rng = random.Random(f"{seed}/{key}")
            value = 0
            for word in range(PATTERN_WORDS):
                chance = CHANCES[word % len(CHANCES)]
                bits = 0
                for bit in range(WORD_BITS):
                    if rng.random() < chance:
                        bits |= 1 << bit
                value |= bits << (word * WORD_BITS)
            cache[key] = value
        return cache[key]

    return draws


# patch

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--out", required=True, help="patch, as JSON")
    parser.add_argument("--tcl", help="the same as Tcl lists, for the layout's ECO stage")
    parser.add_argument("--prefix", default="eco1", help="name prefix of new cells and nets")
    parser.add_argument("--seed", default="pda")
    parser.add_argument("--inverter", default="sg13g2_inv_1", help="cell for a complement of a routed net")
    parser.add_argument("--buffer", default="sg13g2_buf_1", help="cell that takes new loads off a full net")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a net may drive, as Liberty allows")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout added or rewired (scan), left out of the comparison")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    draws = make_draws(args.seed)
    old_values = simulate(old, draws)
    new_values = simulate(new, draws)

    # registers whose next state changed
    changed = []
    for name, (cell, pins) in sorted(new.instances.items()):
        if not library[cell]["state"] or "D" not in pins:
            continue
        if name not in old.instances:
            raise SystemExit(f"eco_patch: register {name} of the new netlist is not in the routed one")
        old_d = old.instances[name][1].get("D")
        if old_values.get(old_d) != new_values.get(pins["D"]):
            changed.append(name)
    for name, (cell, pins) in old.instances.items():
        if library[cell]["state"] and "D" in pins and name not in new.instances and not cell.startswith("sg13g2_dlygate"):
            raise SystemExit(f"eco_patch: register {name} of the routed netlist is not in the new one")
    outputs_changed = [port for port, direction in new.ports.items() if direction == "output" and port in old_values
                       and port in new_values and old_values[port] != new_values[port]
                       and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted)]
    if outputs_changed:
        raise SystemExit(f"eco_patch: outputs changed, which this patch does not handle: {outputs_changed}")

    # nets of the routed netlist by signature; an unbuffered driver first
    by_value = {}
    for net, value in old_values.items():
        if net not in old.driver and net not in old.ports:
            continue
        by_value.setdefault(value, []).append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (bool(BUFFERS.match(old.instances[old.driver[net][0]][0])) if net in old.driver else False,
                                   net))

    free_new = new.free_inputs()
    added = []
    reused = {}
    made = {}

    def old_net_for_free(key):
        if key[0] == "port":
            return key[1]
        name, pin = key[1], key[2]
        if name not in old.instances or pin not in old.instances[name][1]:
            raise SystemExit(f"eco_patch: {name}/{pin} of the new netlist has no twin in the routed one")
        return old.instances[name][1][pin]

    def copy(net):
        if net in made:
            return made[net]
        if net in free_new:
            found = old_net_for_free(free_new[net])
        elif new_values[net] in (0, MASK) and not library[new.instances[new.driver[net][0]][0]]["outputs"].get(new.driver[net][1]) in ("0", "1"):
            found = None
        else:
            found = (by_value.get(new_values[net]) or [None])[0]
        if found is not None:
            reused[net] = found
            made[net] = found
            return found

        # The complement of a routed net costs one inverter, never more than a copy of the cone.
        complement = None if net in free_new else (by_value.get(MASK ^ new_values[net]) or [None])[0]
        if complement is not None:
            index = len(added)
            out_net = f"{args.prefix}_net{index}"
            made[net] = out_net
            reused[f"!{net}"] = complement
            added.append({"name": f"{args.prefix}_cell{index}", "master": args.inverter, "from": f"!{complement}",
                          "pins": {"A": complement, "Y": out_net}})
            return out_net
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        index = len(added)
        out_net = f"{args.prefix}_net{index}"
        made[net] = out_net
        connections = {}
        entry = {"name": f"{args.prefix}_cell{index}", "master": cell, "from": name, "pins": connections}
        added.append(entry)
        for input_pin in library[cell]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = copy(pins[input_pin])
        connections[pin] = out_net
        return out_net

    connect = []
    for name in changed:
        net = copy(new.instances[name][1]["D"])
        connect.append({"inst": name, "pin": "D", "net": net, "was": old.instances[name][1]["D"]})

    # gates left driving nothing
    loads = {net: set(pins) for net, pins in old.loads.items()}
    for entry in connect:
        loads[entry["was"]].discard((entry["inst"], "D"))
    for entry in added:
        for pin, net in entry["pins"].items():
            if pin in library[entry["master"]]["inputs"]:
                loads.setdefault(net, set()).add((entry["name"], pin))
    removed = []
    work = [entry["was"] for entry in connect]
    while work:
        net = work.pop()
        if loads.get(net) or net in old.ports or net not in old.driver:
            continue
        name, pin = old.driver[net]
        cell, pins = old.instances[name]
        if library[cell]["state"] or name in removed:
            continue
        if any(loads.get(pins[p]) for p in library[cell]["outputs"] if p in pins):
            continue
        removed.append(name)
        for input_pin in library[cell]["inputs"]:
            if input_pin in pins:
                loads.get(pins[input_pin], set()).discard((name, input_pin))
                work.append(pins[input_pin])

    # A routed net that the new loads take over the fanout limit hands them to another net of the same
    # signature with room, or else to a buffer of its own.
    for net in sorted({net for entry in added for pin, net in entry["pins"].items()
                       if pin in library[entry["master"]]["inputs"] and not net.startswith(f"{args.prefix}_net")}):
        if len(loads.get(net, ())) <= args.max_fanout:
            continue
        moving = [(entry, pin) for entry in added for pin, value in entry["pins"].items()
                  if value == net and pin in library[entry["master"]]["inputs"]]
        target = None
        for other in by_value.get(old_values[net], []):
            if other != net and other not in old.ports and len(loads.get(other, ())) + len(moving) <= args.max_fanout:
                target = other
                break
        if target is None:
            if len(loads[net]) - len(moving) + 1 > args.max_fanout:
                raise SystemExit(f"eco_patch: {net} has no room for a buffer of its new loads")
            index = len(added)
            target = f"{args.prefix}_net{index}"
            added.append({"name": f"{args.prefix}_cell{index}", "master": args.buffer, "from": f"buffer of {net}",
                          "pins": {"A": net, "X": target}})
            loads[net].add((added[-1]["name"], "A"))
        for entry, pin in moving:
            entry["pins"][pin] = target
            loads[net].discard((entry["name"], pin))
            loads.setdefault(target, set()).add((entry["name"], pin))
        print(f"fanout: {len(moving)} new loads of {net} moved to {target}")

    # The patched netlist must give every changed register its new signature.
    patched = Netlist.__new__(Netlist)
    patched.ports, patched.library = old.ports, library
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items() if name not in removed}
    for entry in added:
        patched.instances[entry["name"]] = (entry["master"], dict(entry["pins"]))
    for entry in connect:
        patched.instances[entry["inst"]][1][entry["pin"]] = entry["net"]
    patched_values = simulate(patched, draws)
    for name in changed:
        if patched_values[patched.instances[name][1]["D"]] != new_values[new.instances[name][1]["D"]]:
            raise SystemExit(f"eco_patch: the patch does not give {name} its new function")
    for name, (cell, pins) in new.instances.items():
        if library[cell]["state"] and "D" in pins and name not in changed:
            if patched_values[patched.instances[name][1]["D"]] != new_values[pins["D"]]:
                raise SystemExit(f"eco_patch: the patch changes {name}")

    patch = {"changed_registers": changed, "added": added, "connect": connect, "removed": removed,
             "reused": {new_net: old_net for new_net, old_net in sorted(reused.items())},
             "patterns": WIDTH}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    if args.tcl:
        def braced(items):
            return " ".join("{" + item + "}" for item in items)
        with open(args.tcl, "w") as handle:
            handle.write(f"# logic patch written by flow/eco_patch.py from {args.old} and {args.new}\n")
            handle.write("set patch_added [list \\\n")
            for entry in added:
                pins = braced(f"{pin} {net}" for pin, net in entry["pins"].items())
                handle.write(f"  [list {{{entry['name']}}} {entry['master']} [list {pins}]] \\\n")
            handle.write("]\n")
            handle.write("set patch_connect [list \\\n")
            for entry in connect:
                handle.write(f"  [list {{{entry['inst']}}} {entry['pin']} {{{entry['net']}}}] \\\n")
            handle.write("]\n")
            handle.write(f"set patch_removed [list {braced(removed)}]\n")
    print(f"registers changed: {len(changed)} ({', '.join(changed)})")
    print(f"cells added: {len(added)}, removed: {len(removed)}, nets reused: {len(set(reused.values()))}")
    for entry in added:
        print(f"  add {entry['name']} {entry['master']} (as {entry['from']}): " +
              " ".join(f"{pin}={net}" for pin, net in entry["pins"].items()))
    for entry in connect:
        print(f"  connect {entry['inst']}/{entry['pin']} to {entry['net']} (was {entry['was']})")
    for name in removed:
        print(f"  remove {name} {old.instances[name][0]}")


if __name__ == "__main__":
    sys.exit(main())
