#!/usr/bin/env python3
"""Writes the upset testbench's probes for a netlist from the Q nets of the registers it forces and watches."""

import argparse
import re
import sys

# register bits by role, most significant first
REGISTERS = {
    "raise": ["u_ingest.u_bank1.raise", "u_ingest.u_bank0.raise"],
    "bin_level": ["u_control.bin_level[1]", "u_control.bin_level[0]"],
    "pass_level": ["u_control.pass_level[1]", "u_control.pass_level[0]"],
    "start": ["u_control.prod_start", "u_control.fft_start", "u_control.acc_start",
              "u_control.peak_start", "u_control.sv_start", "u_control.update_start"],
    "desc0_level": ["u_ingest.desc0[21]", "u_ingest.desc0[20]"],
    "desc1_level": ["u_ingest.desc1[21]", "u_ingest.desc1[20]"],
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*?)\);", re.S | re.M)
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\)")


def register_name(instance):
    """u_control.bin_level[0] from \\u_control.bin_level[0]$_DFFE_PP0P_"""
    return instance.lstrip("\\").split("$")[0]


def reference(net):
    """The net as a hierarchical name below the testbench's dut."""
    net = net.strip()
    if net.startswith("\\"):
        return f"dut.{net} "
    return "dut." + re.sub(r"\s+", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    wanted = {name for names in REGISTERS.values() for name in names}
    found = {}
    with open(arguments.netlist) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        name = register_name(match.group(2))
        if name not in wanted:
            continue
        pin = Q_PIN.search(match.group(3))
        if pin is None:
            sys.exit(f"probes: {match.group(2)} ({match.group(1)}) has no Q net")
        found.setdefault(name, []).append((match.group(2), match.group(1), pin.group(1)))

    missing = sorted(wanted - found.keys())
    if missing:
        sys.exit(f"probes: no register {', '.join(missing)} in {arguments.netlist}")
    doubled = sorted(name for name, entries in found.items() if len(entries) > 1)
    if doubled:
        sys.exit(f"probes: more than one register {', '.join(doubled)} in {arguments.netlist}")

    def nets(role):
        return [reference(found[name][0][2]) for name in REGISTERS[role]]

    def joined(role):
        return "{" + ", ".join(nets(role)) + "}"

    lines = [f"// Probes of {arguments.netlist}, written by eco/upset_level/probes.py", ""]
    for role in ("raise", "bin_level", "pass_level", "start"):
        lines.append(f"wire [{len(REGISTERS[role]) - 1}:0] probe_{role} = {joined(role)};")
    lines += [
        "",
        "// The netlist keeps no level net for each unit. Every unit takes the pass's",
        "// level in release 1.6, so each start is held to pass_level.",
        "wire [11:0] probe_start_level = {6{probe_pass_level}};",
        "",
    ]
    for action, verb in (("force", "force {} = 1'b1;"), ("release", "release {};")):
        lines.append(f"task automatic {action}_level(input bit bank);")
        lines.append("  if (bank) begin")
        lines += ["    " + verb.format(net) for net in nets("desc1_level")]
        lines.append("  end else begin")
        lines += ["    " + verb.format(net) for net in nets("desc0_level")]
        lines += ["  end", "endtask", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))

    for name in sorted(wanted):
        instance, cell, net = found[name][0]
        print(f"{name:28s} {cell:18s} Q {net.strip()}")


if __name__ == "__main__":
    main()
