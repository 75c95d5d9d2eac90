#!/usr/bin/env python3
"""Power of a signed-off layout by group, by unit and for the spares, from sign-off's own power run."""

import argparse
import collections
import csv
import json
import os
import re
import sys

GROUPS = ("clock", "registers", "combinational", "srams")
TITLES = {"clock": "clock network", "registers": "registers", "combinational": "combinational",
          "srams": "SRAMs"}
SHARED = "shared clock tree"
TOP = "top level"
SPARES = "spares"

# units in the order of the data flow, then the SRAM wrappers
UNIT_ORDER = ["u_ingest", "u_control", "u_product", "u_cordic", "u_fft", "u_accum", "u_peak", "u_refit",
              "u_output", "resets", "u_hist_*", "u_fft_0", "u_fft_1", "u_acc"]


def read_liberty(paths):
    """Output pins and buses of every cell, and the cells of each file."""
    outputs = collections.defaultdict(set)
    cells_of = {}
    for path in paths:
        cells = set()
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells.add(cell)
                pin = None
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and cell and pin and match.group(1) in ("output", "inout"):
                outputs[cell].add(pin)
        cells_of[path] = cells
    return outputs, cells_of


def read_def(path):
    """Masters of the components and each net's connections, with escapes removed."""
    masters = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
        elif section == "nets":
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                net = nets.setdefault(name, [])
                text = text[2 + len(text.split()[1]):]
            elif net is None or not text.startswith("("):
                net = None
                continue
            head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                net.append((inst.replace("\\", ""), pin))
            if len(head) > 1:
                net = None
    return masters, nets


def session_libs(path):
    """The Liberty files that sign-off's power session read."""
    for line in open(path):
        if line.startswith("set ::so::libs "):
            return re.findall(r'"([^"]+)"', line)
    sys.exit(f"error: {path} sets no Liberty list")


def read_groups(path):
    """Sign-off's sequential and clock instances, as its clock session listed them."""
    groups = {"sequential": set(), "clock": set()}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[1]].add(words[2])
    return groups


def unit_row(unit):
    if re.fullmatch(r"u_hist_\d_\d", unit):
        return "u_hist_*"
    if unit in ("u_core_reset", "u_fe_reset"):
        return "resets"
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of the configuration")
    parser.add_argument("--clock-pins", required=True, help="table of flow/power_clock_pins.tcl")
    parser.add_argument("--gates", required=True, help="clock gates' table of flow/power_clock_pins.tcl")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    power_dir = os.path.join(args.signoff, "power")
    report = json.load(open(os.path.join(args.signoff, "report.json")))
    figures = report["figures"]
    rows = list(csv.DictReader(open(os.path.join(power_dir, "instances.tsv")), delimiter="\t"))
    power = {row["instance"]: float(row["total_w"]) for row in rows}
    cell = {row["instance"]: row["cell"] for row in rows}
    signoff_groups = read_groups(os.path.join(power_dir, "clocks.log"))
    libs = session_libs(os.path.join(power_dir, "power.tcl"))
    outputs, cells_of = read_liberty(libs)
    macro_libs = [lib for lib in libs if re.fullmatch(r"macro\d*\.lib", os.path.basename(lib))]
    macro_cells = set().union(*(cells_of[lib] for lib in macro_libs))
    masters, nets = read_def(os.path.join(args.signoff, "layout", "final.def"))

    # sign-off's own groups, checked against its figures
    def signoff_group(inst):
        if cell[inst] in macro_cells:
            return "macro"
        if inst in signoff_groups["clock"]:
            return "clock"
        if inst in signoff_groups["sequential"]:
            return "sequential"
        return "combinational"

    signoff_sum = collections.Counter()
    for inst, watts in power.items():
        signoff_sum[signoff_group(inst)] += watts * 1e3
    problems = []
    for group, value in signoff_sum.items():
        figure = figures[f"{group}_power_mw"]
        if abs(value - figure) > 1e-6:
            problems.append(f"sign-off's {group} group sums to {value:.6f} mW, its figure is {figure:.6f} mW")
    total = sum(signoff_sum.values())
    if abs(total - figures["power_mw"]) > 1e-6:
        problems.append(f"the instances sum to {total:.6f} mW, sign-off's figure is {figures['power_mw']:.6f} mW")
    missing = set(masters) ^ set(power)
    if missing:
        problems.append(f"{len(missing)} instances differ between the DEF and the power table, "
                        f"e.g. {sorted(missing)[:3]}")

    # register clock pins from the timer, on the same session's inputs
    clock_pin = {}
    for row in csv.DictReader(open(args.clock_pins), delimiter="\t"):
        clock_pin[row["instance"]] = (float(row["clock_pin_w"]), float(row["clock_density"]))
        if abs(float(row["total_w"]) - power[row["instance"]]) > 1e-12:
            problems.append(f"{row['instance']}: the timer gives {row['total_w']} W, "
                            f"sign-off {power[row['instance']]} W")
    registers = {inst for inst in signoff_groups["sequential"] if cell[inst] not in macro_cells}
    if set(clock_pin) != registers:
        problems.append(f"clock pins of {len(clock_pin)} registers, sign-off lists {len(registers)}")
    if problems:
        for problem in problems:
            print("error:", problem)
        sys.exit(1)

    # connectivity
    drives = collections.defaultdict(list)
    reads = collections.defaultdict(list)
    net_drivers = collections.defaultdict(list)
    net_loads = collections.defaultdict(list)
    clock_net = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            if inst not in cell:
                continue
            if pin == "CLK" and inst in clock_pin:
                clock_net[inst] = name
            if re.sub(r"\[\d+\]$", "", pin) in outputs[cell[inst]]:
                drives[inst].append(name)
                net_drivers[name].append(inst)
            else:
                reads[inst].append(name)
                net_loads[name].append(inst)

    units = {inst.split(".", 1)[0] for inst in cell if inst.startswith("u_") and "." in inst}

    def named_unit(inst):
        if inst.startswith("spare_"):
            return SPARES
        head = inst.split(".", 1)[0]
        return head if "." in inst and head in units else None

    # clock cells by the sinks that their cone reaches
    clock_cells = signoff_groups["clock"]
    sinks = {}

    def cone(inst):
        if inst not in sinks:
            reached = set()
            for name in drives[inst]:
                for load in net_loads[name]:
                    reached |= cone(load) if load in clock_cells else {load}
            sinks[inst] = frozenset(reached)
        return sinks[inst]

    def downstream(inst):
        found = []
        for name in drives[inst]:
            for load in net_loads[name]:
                if load in clock_cells:
                    found += [load] + downstream(load)
        return found

    sys.setrecursionlimit(10000)
    label = {}
    for inst in clock_cells:
        owners = {named_unit(sink) for sink in cone(inst)}
        label[inst] = owners.pop() if len(owners) == 1 and None not in owners else SHARED

    # data cells without a unit in their name take the unit of their loads, nearest first, else of their drivers
    for inst in cell:
        if inst not in label and named_unit(inst):
            label[inst] = named_unit(inst)
    pending = sorted(inst for inst in cell if inst not in label)
    for neighbours in (lambda inst: [load for name in drives[inst] for load in net_loads[name]],
                       lambda inst: [driver for name in reads[inst] for driver in net_drivers[name]]):
        while pending:
            votes = {}
            for inst in pending:
                count = collections.Counter(label[other] for other in neighbours(inst)
                                            if other in label and label[other] != SHARED)
                if count:
                    votes[inst] = min(count, key=lambda unit: (-count[unit], unit))
            if not votes:
                break
            label.update(votes)
            pending = [inst for inst in pending if inst not in votes]
    for inst in pending:
        label[inst] = TOP

    # the breakdown
    table = collections.defaultdict(lambda: collections.Counter())
    lines = []
    for inst in sorted(cell):
        watts = power[inst]
        parts = collections.Counter()
        if cell[inst] in macro_cells:
            parts["srams"] = watts
        elif inst in clock_cells:
            parts["clock"] = watts
        elif inst in registers:
            parts["clock"] = clock_pin[inst][0]
            parts["registers"] = watts - clock_pin[inst][0]
        else:
            parts["combinational"] = watts
        row = unit_row(label[inst])
        table[row].update({group: value * 1e3 for group, value in parts.items()})
        lines.append([inst, cell[inst], label[inst]] + [f"{parts[group]:.6e}" for group in GROUPS])

    os.makedirs(args.out, exist_ok=True)

    # each register word's clock: its pins, and its share of the leaf buffers that drive them
    words = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst in registers:
        net = clock_net[inst]
        leaf = sum(power[driver] for driver in net_drivers[net]) / len(net_loads[net])
        word = words[re.sub(r"(\[\d+\])?(\$.*)?$", "", inst)]
        word[0] += 1
        word[1] += clock_pin[inst][0] * 1e3
        word[2] += leaf * 1e3
        word[3] = max(word[3], clock_pin[inst][1])
    with open(os.path.join(args.out, "registers.tsv"), "w") as file:
        file.write("register\tbits\tclock_pins_mw\tleaf_share_mw\tclock_density\n")
        for name in sorted(words):
            bits, pins, leaf, density = words[name]
            file.write(f"{name}\t{bits}\t{pins:.6f}\t{leaf:.6f}\t{density:.6g}\n")
    with open(os.path.join(args.out, "instances.tsv"), "w") as file:
        file.write("\t".join(["instance", "cell", "unit"] + [f"{group}_w" for group in GROUPS]) + "\n")
        for line in lines:
            file.write("\t".join(line) + "\n")

    order = [row for row in UNIT_ORDER if row in table]
    order += sorted(set(table) - set(UNIT_ORDER) - {SHARED, TOP, SPARES})
    order += [row for row in (SHARED, TOP, SPARES) if sum(table[row].values()) > 0]
    sums = collections.Counter()
    for row in order:
        sums.update(table[row])
    grand = sum(sums.values())

    # spares in detail
    spare_flops = sorted(inst for inst in registers if label[inst] == SPARES)
    spare_clock = sorted(inst for inst in clock_cells if label[inst] == SPARES)
    spare_other = sorted(inst for inst in cell if label[inst] == SPARES and inst not in registers
                         and inst not in clock_cells)

    def milliwatts(insts, part=None):
        if part == "clock_pin":
            return sum(clock_pin[inst][0] for inst in insts) * 1e3
        return sum(power[inst] for inst in insts) * 1e3

    kinds = collections.Counter()
    kind_power = collections.Counter()
    for inst in spare_clock:
        kind = re.sub(r"\d+", "#", inst)
        kind = re.sub(r"_clk_(core|fe)_spare_\w*", "_spare", kind)
        kind = re.sub(r"^clk_(core|fe)_spare_\w*?_(buffer|pad#|split#)$", r"spare_root_\2", kind)
        kinds[kind] += 1
        kind_power[kind] += power[inst] * 1e3

    # the units' own gates and the share of cycles that each lets through
    gate_density = {row["instance"]: (float(row["clock_density"]), float(row["gated_density"]))
                    for row in csv.DictReader(open(args.gates), delimiter="\t")}
    gates = []
    for inst in sorted(gate_density):
        behind = [sink for sink in cone(inst) if sink in registers]
        clock_density, gated_density = gate_density[inst]
        gates.append({"gate": inst, "unit": label[inst], "registers": len(behind),
                      "open": gated_density / clock_density if clock_density else 0.0,
                      "clock_mw": milliwatts(behind, "clock_pin") + milliwatts([inst] + downstream(inst))})

    summary = {
        "signoff": os.path.abspath(args.signoff),
        "power_mw": figures["power_mw"],
        "signoff_groups_mw": {group: figures[f"{group}_power_mw"] for group in
                              ("clock", "sequential", "combinational", "macro")},
        "register_clock_pins_mw": milliwatts(registers, "clock_pin"),
        "groups_mw": {group: sums[group] for group in GROUPS},
        "sum_mw": grand,
        "units_mw": {row: {group: table[row][group] for group in GROUPS} for row in order},
        "spares": {
            "flops": len(spare_flops),
            "flops_mw": milliwatts(spare_flops),
            "flop_clock_pins_mw": milliwatts(spare_flops, "clock_pin"),
            "clock_cells": len(spare_clock),
            "clock_cells_mw": milliwatts(spare_clock),
            "clock_cells_by_kind": {kind: [kinds[kind], kind_power[kind]] for kind in sorted(kinds)},
            "other_cells": len(spare_other),
            "other_cells_mw": milliwatts(spare_other),
        },
        "gates": gates,
    }
    json.dump(summary, open(os.path.join(args.out, "summary.json"), "w"), indent=1)

    width = max(len(row) for row in order) + 2
    text = []
    text.append(f"{'':{width}}" + "".join(f"{TITLES[group]:>16}" for group in GROUPS) + f"{'total':>10}")
    for row in order + ["all"]:
        values = sums if row == "all" else table[row]
        text.append(f"{row:{width}}" + "".join(f"{values[group]:16.3f}" for group in GROUPS)
                    + f"{sum(values.values()):10.3f}")
    text.append("")
    text.append(f"sign-off's groups (mW): " + ", ".join(f"{group} {figures[group + '_power_mw']:.3f}" for group in
                                                        ("clock", "sequential", "combinational", "macro")))
    text.append(f"registers' clock pins moved to the clock network: {summary['register_clock_pins_mw']:.3f} mW")
    text.append(f"sum {grand:.4f} mW, sign-off's power_mw {figures['power_mw']:.4f} mW, "
                f"difference {grand - figures['power_mw']:+.1e} mW")
    spares = summary["spares"]
    text.append(f"spares: {spares['flops']} flops {spares['flops_mw']:.3f} mW (clock pins "
                f"{spares['flop_clock_pins_mw']:.3f}), {spares['clock_cells']} clock cells reaching only spares "
                f"{spares['clock_cells_mw']:.3f} mW, {spares['other_cells']} other cells "
                f"{spares['other_cells_mw']:.4f} mW")
    for kind in sorted(kinds):
        text.append(f"  {kind:40} {kinds[kind]:4d} {kind_power[kind]:8.3f} mW")
    for gate in gates:
        text.append(f"gate {gate['gate']:42} {gate['registers']:4d} registers, open {gate['open']:6.1%} "
                    f"of cycles, clock behind it {gate['clock_mw']:.3f} mW")
    open(os.path.join(args.out, "breakdown.txt"), "w").write("\n".join(text) + "\n")
    print("\n".join(text))
    if abs(grand - figures["power_mw"]) > 1e-6:
        print(f"error: the groups sum to {grand:.6f} mW, not sign-off's {figures['power_mw']:.6f} mW")
        sys.exit(1)


if __name__ == "__main__":
    main()
