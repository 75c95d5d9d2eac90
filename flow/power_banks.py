#!/usr/bin/env python3
"""Register banks of the RTL that share one load enable, with the clock that each bank sits on."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys


def elaborate(files, top, libs, work):
    """The flat design with each register's enable made explicit, as JSON."""
    out = os.path.join(work, "banks.json")
    reads = " ".join(f"read_liberty -lib {lib};" for lib in libs)
    # Synchronous clears stay in the data path (-nosdff), so that an enable covers every cycle that changes
    # the register, clears included.
    script = (f"{reads} read_slang --ignore-assertions --top {top} {' '.join(files)}; hierarchy -top {top}; "
              f"proc; flatten; opt_expr; opt_clean; opt_dff -nosdff; opt_clean; write_json {out}")
    log = os.path.join(work, "banks.log")
    with open(log, "w") as file:
        if subprocess.run(["yosys", "-p", script], stdout=file, stderr=subprocess.STDOUT,
                          env=dict(os.environ, TMPDIR="/tmp")).returncode:
            sys.exit(f"error: elaboration failed, see {log}")
    return json.load(open(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the sources")
    parser.add_argument("--root", default=".", help="folder that the design's file names start from")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of instantiated cells and macros")
    parser.add_argument("--min-width", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    os.makedirs(args.out, exist_ok=True)
    files = [os.path.join(args.root, name) for name in design["files"]]
    module = elaborate(files, design["top"], args.lib, args.out)["modules"][design["top"]]

    # readable names of bits, and the clock gates' outputs
    names = {}
    # A register is named inside the unit whose source holds it, where a unit's port gives its net another.
    instances = collections.defaultdict(list)
    for line in open(files[-1]):
        match = re.match(r"\s*(\w+)\s*(?:#\(.*\))?\s+(u_\w+)\s*\(", line)
        if match:
            instances[match.group(1)].append(match.group(2))
    bit_names = collections.defaultdict(list)
    # the narrowest net first: a concatenation's wire can hold the register too
    for name, net in sorted(module["netnames"].items(),
                            key=lambda item: (item[1]["hide_name"], len(item[1]["bits"]), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
    for bit, candidates in bit_names.items():
        names[bit] = candidates[0]

    def register_name(cell):
        source = os.path.basename(cell["attributes"].get("src", "").split(":")[0])
        owners = instances.get(os.path.splitext(source)[0], [])
        candidates = bit_names.get(cell["connections"]["Q"][0], [])
        for candidate in candidates:
            if candidate.split(".", 1)[0] in owners:
                return candidate
        return candidates[0] if candidates else "?"
    ports = {net["bits"][0]: name for name, net in module["ports"].items() if len(net["bits"]) == 1}
    gate_of = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("sg13g2_slgcp"):
            gate_of[cell["connections"]["GCLK"][0]] = name

    banks = collections.defaultdict(list)
    plain = collections.Counter()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in ("$dff", "$adff", "$dffe", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"):
            continue
        clock = cell["connections"]["CLK"][0]
        clock_name = gate_of.get(clock, ports.get(clock, names.get(clock, str(clock))))
        width = int(cell["parameters"]["WIDTH"], 2)
        if "EN" not in cell["connections"]:
            plain[clock_name] += width
            continue
        enable = cell["connections"]["EN"][0]
        polarity = int(cell["parameters"]["EN_POLARITY"], 2)
        register = re.sub(r"\[\d+\]$", "", register_name(cell))
        banks[(clock_name, enable, polarity)].append((register, width))

    rows = []
    for (clock, enable, polarity), registers in banks.items():
        width = sum(bits for _, bits in registers)
        words = collections.Counter()
        for register, bits in registers:
            words[register] += bits
        unit = collections.Counter(register.split(".", 1)[0] for register in words).most_common(1)[0][0]
        rows.append({"unit": unit, "clock": clock, "width": width,
                     "enable": ("" if polarity else "!") + names.get(enable, str(enable)),
                     "registers": dict(sorted(words.items()))})
    rows.sort(key=lambda row: (row["unit"], -row["width"]))
    json.dump({"banks": rows, "without_enable": dict(plain)}, open(os.path.join(args.out, "banks_all.json"), "w"),
              indent=1)
    text = []
    for row in rows:
        if row["width"] < args.min_width:
            continue
        registers = ", ".join(f"{register} ({bits})" for register, bits in row["registers"].items())
        text.append(f"{row['unit']:12} {row['width']:4d}  clock {row['clock']}  enable {row['enable']}\n"
                    f"{'':18}{registers}")
    open(os.path.join(args.out, "banks.txt"), "w").write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
