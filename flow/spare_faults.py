#!/usr/bin/env python3
"""Three damaged copies of a DEF with spare cells, on which the spare check must fail."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import (LOGIC_KINDS, SPARE_NAME, TIE_FANOUT, ParseError, read_def)  # noqa: E402


def rewrite_def(source, target, remove_comps=(), add_comps=(), net_conns=None, add_nets=None):
    """Copies source to target with components removed and added, and the connections of some nets replaced.
    net_conns maps a net to its new [(inst, pin)] (inst "PIN" for a port), or to None to remove the net;
    add_nets maps new nets to their connections. Wiring and everything else are copied as they are."""
    remove_comps = set(remove_comps)
    net_conns = dict(net_conns or {})
    add_nets = dict(add_nets or {})
    section = None
    counts = {"removed comps": 0, "removed nets": 0, "rewritten nets": 0}

    def conns_text(conns):
        return " ".join(f"( {inst} {pin} )" for inst, pin in conns)

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(source, errors="replace") as handle, open(target, "w") as out:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) >= 3:
                    section = words[0]
                out.write(line)
                continue
            if words[:2] == ["END", section]:
                if section == "COMPONENTS":
                    for text in add_comps:
                        out.write(f"    {text}\n")
                else:
                    for name, conns in add_nets.items():
                        out.write(f"    - {name} {conns_text(conns)} + USE SIGNAL ;\n")
                out.write(line)
                section = None
                continue
            if section == "COMPONENTS":
                if words[:1] == ["-"] and len(words) >= 2 and words[1] in remove_comps:
                    counts["removed comps"] += 1
                    while not line.rstrip().endswith(";"):
                        line = next(lines)
                    continue
                out.write(line)
                continue
            # NETS
            if words[:1] == ["-"] and len(words) >= 2 and words[1] in net_conns:
                name = words[1]
                statement = [line]
                while not line.rstrip().endswith(";"):
                    line = next(lines)
                    statement.append(line)
                conns = net_conns.pop(name)
                if conns is None:
                    counts["removed nets"] += 1
                    continue
                text = "".join(statement)
                head_end = text.index(name) + len(name)
                match = re.compile(r"\s\+\s|;").search(text, head_end)
                rest = text[match.start():].lstrip(" ") if match else ";\n"
                out.write(f"    - {name} {conns_text(conns)}\n      {rest}" if rest.startswith("+")
                          else f"    - {name} {conns_text(conns)} {rest}")
                counts["rewritten nets"] += 1
                continue
            out.write(line)
    if net_conns:
        raise ParseError(f"nets not found in {source}: {' '.join(sorted(net_conns))}")
    fix_counts(target)
    return counts


def fix_counts(path):
    """Sets the COMPONENTS and NETS counts of a DEF to the statements that its sections hold."""
    counts = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) >= 3:
                    section = words[0]
                    counts[section] = 0
                continue
            if words[:2] == ["END", section]:
                section = None
            elif words[:1] == ["-"]:
                counts[section] += 1
    temporary = path + ".tmp"
    with open(path) as handle, open(temporary, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3 and words[2] == ";" and words[0] in counts:
                line = f"{words[0]} {counts.pop(words[0])} ;\n"
            out.write(line)
    os.replace(temporary, path)


# spare masters' output pins, so that no LEF is needed here
OUTPUT_PIN = {"sg13g2_inv_1": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_and2_1": "X",
              "sg13g2_or2_1": "X", "sg13g2_xnor2_1": "Y", "sg13g2_mux2_1": "X", "sg13g2_a21oi_1": "Y",
              "sg13g2_o21ai_1": "Y", "sg13g2_dlygate4sd3_1": "X", "sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI",
              "sg13g2_sdfrbpq_1": "Q"}
# gates of the design whose pin A is an input: no buffers or inverters, which build the clock, reset and scan
# enable trees
INPUT_A = re.compile(r"sg13g2_(nand2|nor2|and2|or2|xor2|xnor2)_\d+$")


def spares_of(design):
    spares = {}
    for inst in design.comps:
        match = SPARE_NAME.match(inst)
        if match:
            spares[inst] = (int(match.group(1)), match.group(2), int(match.group(3)))
    if not spares:
        raise ParseError("no spare clusters in the DEF")
    return spares


def order(spares, inst):
    cluster, kind, index = spares[inst]
    return (cluster, kind, index)


def output_connected(design, spares):
    """The output of the first logic spare of the lowest cluster (by kind order), on the net of pin A of the
    nearest two-input gate that is no spare."""
    kinds = list(LOGIC_KINDS)
    candidates = sorted((inst for inst, (cluster, kind, index) in spares.items() if kind in kinds),
                        key=lambda inst: (spares[inst][0], kinds.index(spares[inst][1]), spares[inst][2]))
    spare = candidates[0]
    master, x, y, _, _ = design.comps[spare]
    pin = OUTPUT_PIN[master]
    best = None
    for inst, (other_master, ox, oy, _, _) in design.comps.items():
        if inst in spares or ox is None or not INPUT_A.match(other_master):
            continue
        net = design.inst_pins.get(inst, {}).get("A")
        if net is None or net.startswith("spare_") or net.startswith("clk"):
            continue
        distance = abs(ox - x) + abs(oy - y)
        if best is None or (distance, inst) < best[:2]:
            best = (distance, inst, net)
    _, victim, net = best
    edits = {net: design.nets[net] + [(spare, pin)]}
    old = design.inst_pins.get(spare, {}).get(pin)
    if old is not None:
        rest = [conn for conn in design.nets[old] if conn != (spare, pin)]
        edits[old] = rest if rest else None
    text = (f"output {pin} of {spare} joined to net {net} (pin A of {victim}, {len(design.nets[net])} pins)"
            + (f", taken off its net {old}" if old else ""))
    return edits, (), text


def tie_overloaded(design, spares):
    """The tie-low cell with the most loads in the lowest cluster gets spare pins of its cluster from the
    cluster's other tie cells until it has one load more than the limit."""
    cluster = min(spare[0] for spare in spares.values())
    ties = sorted((inst for inst, spare in spares.items() if spare[0] == cluster and spare[1] in ("tielo", "tiehi")),
                  key=lambda inst: order(spares, inst))
    nets = {}
    for tie in ties:
        pin = OUTPUT_PIN[design.comps[tie][0]]
        net = design.inst_pins.get(tie, {}).get(pin)
        nets[tie] = net
    lows = [tie for tie in ties if spares[tie][1] == "tielo" and nets[tie]]
    if not lows:
        raise ParseError(f"cluster {cluster} has no tie-low cell with a net")
    target = max(lows, key=lambda tie: (len(design.nets[nets[tie]]), -lows.index(tie)))
    target_net = nets[target]
    conns = list(design.nets[target_net])
    loads = len(conns) - 1
    edits = {}
    moved = []
    for donor in ties:
        if donor == target or not nets[donor]:
            continue
        donor_conns = list(design.nets[nets[donor]])
        for conn in sorted(conn for conn in design.nets[nets[donor]] if conn[0] != donor):
            if loads > TIE_FANOUT:
                break
            donor_conns.remove(conn)
            conns.append(conn)
            moved.append(f"{conn[0]} {conn[1]}")
            loads += 1
        if len(donor_conns) != len(design.nets[nets[donor]]):
            edits[nets[donor]] = donor_conns
    if loads <= TIE_FANOUT:
        raise ParseError(f"cluster {cluster} has too few spare pins on tie cells to overload {target}")
    edits[target_net] = conns
    text = f"{target} (net {target_net}) given {loads} loads, {len(moved)} moved onto it: {', '.join(moved)}"
    return edits, (), text


def cluster_missing(design, spares):
    """The middle cluster by number removed with its cells and its nets; the scan link is joined again around
    its spare flops."""
    numbers = sorted({spare[0] for spare in spares.values()})
    cluster = numbers[len(numbers) // 2]
    if len(numbers) > 2 and cluster in (numbers[0], numbers[-1]):
        cluster = numbers[1]
    removed = sorted((inst for inst, spare in spares.items() if spare[0] == cluster),
                     key=lambda inst: order(spares, inst))
    gone = set(removed)
    conns = {}          # the nets touched, with their connections as they become

    def current(net):
        if net not in conns:
            conns[net] = list(design.nets[net])
        return conns[net]

    def net_of(inst, pin):
        for net, net_conns in conns.items():
            if net_conns is not None and (inst, pin) in net_conns:
                return net
        net = design.inst_pins.get(inst, {}).get(pin)
        return net if net is not None and conns.get(net, ()) is not None else None

    bridged = []
    for inst in removed:
        if spares[inst][1] != "dff":
            continue
        scan_in, scan_out = net_of(inst, "SCD"), net_of(inst, "Q")
        if scan_in is None or scan_out is None or scan_in == scan_out:
            continue
        joined = [conn for conn in current(scan_in) if conn != (inst, "SCD")]
        joined += [conn for conn in current(scan_out) if conn != (inst, "Q")]
        conns[scan_in] = joined
        conns[scan_out] = None
        bridged.append(f"{scan_out} into {scan_in}")
    for inst in removed:
        for pin, net in design.inst_pins.get(inst, {}).items():
            net = net_of(inst, pin) or net
            if conns.get(net, ()) is None:
                continue
            conns[net] = [conn for conn in current(net) if conn[0] not in gone]
    spare_nets = [net for net in design.nets if net.startswith(f"spare_{cluster}_")]
    for net in spare_nets:
        conns[net] = None
    for net, net_conns in list(conns.items()):
        if net_conns is not None and not net_conns:
            conns[net] = None
    removed_nets = sorted(net for net, net_conns in conns.items() if net_conns is None)
    text = (f"cluster {cluster} removed: {len(removed)} cells, {len(removed_nets)} nets "
            f"({len(spare_nets)} named spare_{cluster}_*), scan links joined: {', '.join(bridged) or 'none'}")
    return conns, removed, text


FAULTS = [("output_connected", output_connected), ("tie_overloaded", tie_overloaded),
          ("cluster_missing", cluster_missing)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        spares = spares_of(design)
        os.makedirs(args.out_dir, exist_ok=True)
        for name, fault in FAULTS:
            edits, removed, text = fault(design, spares)
            target = os.path.join(args.out_dir, f"{name}.def")
            rewrite_def(args.def_file, target, remove_comps=removed, net_conns=edits)
            print(f"{name}: {text}")
    except (ParseError, OSError) as error:
        print(f"spare_faults: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
