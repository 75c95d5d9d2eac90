#!/usr/bin/env python3
"""Write one mode's SDC for a timer that reads the routed block alone, from the timer's own constraints."""

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")

REFERENCED = re.compile(
    r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -\w+)*)"
    r" -reference_pin \[get_pins \{([^}]+)\}\] (\[get_ports \{[^}]+\}\])$")
ON_PORT = re.compile(r"^(.*) \[get_ports \{([^}]+)\}\]$")
BUS = re.compile(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.M)

# Sections of the file by command, in order; a command of none of them goes first.
SECTIONS = (
    ("clocks", ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_clock_transition", "set_clock_groups")),
    ("mode", ("set_case_analysis", "set_logic_zero", "set_logic_one")),
    ("drivers and loads", ("set_driving_cell", "set_input_transition", "set_load")),
    ("crossings and asynchronous resets", ("set_max_delay", "set_min_delay", "set_false_path",
                                           "set_multicycle_path", "set_disable_timing")),
    ("transitions", ("set_max_transition", "set_max_capacitance", "set_max_fanout")),
    ("derates", ("set_timing_derate",)),
)
NOTES = {
    "crossings and asynchronous resets": [
        "# The clocks are asynchronous. Crossings and the reset ports are bound in delay alone, with no hold relation.",
    ],
}


def statements(path):
    """The commands of a write_sdc file, one a string, continuation lines joined."""
    found = []
    pending = ""
    for line in path.read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        found.append(" ".join((pending + line.strip()).split()))
        pending = ""
    if pending:
        sys.exit(f"{path}: the file ends inside a command")
    return found


def arrivals(path):
    """{pin: (clock, early, late)} of the reference registers."""
    found = {}
    for line in path.read_text().splitlines():
        pin, clock, early, late = line.rsplit(" ", 3)
        found[pin] = (clock, float(early), float(late))
    return found


def from_clock_port(command, times):
    """A port delay against a reference register, as delays against the clock port: one for each side."""
    match = REFERENCED.match(command)
    if not match:
        return [command]
    kind, value, clock, flags, pin, ports = match.groups()
    if pin not in times or times[pin][0] != clock:
        sys.exit(f"no arrival of {clock} at the reference register {pin}")
    _, early, late = times[pin]
    flags = flags.split()
    sides = [side for side in ("-max", "-min") if side in flags] or ["-max", "-min"]
    rest = [flag for flag in flags if flag not in ("-max", "-min")]
    result = []
    for side in sides:
        if kind == "set_input_delay":
            delay = float(value) + (late if side == "-max" else early)
        else:
            delay = float(value) - (early if side == "-max" else late)
        words = [kind, f"{delay:.4f}", "-clock", f"[get_clocks {{{clock}}}]", side, *rest, ports]
        result.append(" ".join(words))
    return result


def grouped(commands, buses):
    """Commands that differ only in their port, as one command on a list of ports, whole buses as NAME[*]."""
    order = []
    ports = {}
    for command in commands:
        match = ON_PORT.match(command)
        if not match or " " in match.group(2):
            order.append(command)
            continue
        head, port = match.groups()
        if head not in ports:
            order.append((head,))
            ports[head] = []
        ports[head].append(port)
    result = []
    for item in order:
        if isinstance(item, str):
            result.append(item)
            continue
        names = ports[item[0]]
        bits = {}
        for name in names:
            bus = re.match(r"^(\w+)\[(\d+)\]$", name)
            if bus:
                bits.setdefault(bus.group(1), set()).add(int(bus.group(2)))
        listed = []
        for name in names:
            bus = re.match(r"^(\w+)\[(\d+)\]$", name)
            if bus and bus.group(1) in buses and bits[bus.group(1)] == buses[bus.group(1)]:
                name = bus.group(1) + "[*]"
            if name not in listed:
                listed.append(name)
        result.append(f"{item[0]} [get_ports {{{' '.join(listed)}}}]")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="for the widths of the buses")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, nargs=2, metavar=("SDC", "ARRIVALS"), type=pathlib.Path)
    args = parser.parse_args()

    buses = {name: set(range(min(int(a), int(b)), max(int(a), int(b)) + 1))
             for a, b, name in BUS.findall(args.netlist.read_text())}
    by_corner = {}
    references = {}
    for corner in CORNERS:
        sdc, times_file = getattr(args, corner)
        times = arrivals(times_file)
        commands = []
        for command in statements(sdc):
            commands += from_clock_port(command, times)
        if any("-reference_pin" in command for command in commands):
            sys.exit(f"{sdc}: a port delay against a reference register is left in a form this script can't read")
        by_corner[corner] = grouped(commands, buses)
        references[corner] = times

    common = [command for command in by_corner["slow"]
              if all(command in by_corner[corner] for corner in CORNERS)]
    lines = [
        f"# pda, mode {args.mode}: the routed block's constraints for a timer that reads it alone",
        "# Generated by flow/handoff/standalone_sdc.py from the constraints that the timer held at each corner.",
        "",
        "# corner: slow, typical or fast, as pda_corner names it before the file is read",
        "if {![info exists ::pda_corner]} {",
        "  set ::pda_corner slow",
        "}",
        "if {$::pda_corner ni {slow typical fast}} {",
        '  error "pda_corner is $::pda_corner, not slow, typical or fast"',
        "}",
        "",
    ]
    sectioned = {name: [] for name, _ in SECTIONS}
    for command in common:
        name = next((name for name, commands in SECTIONS if command.split()[0] in commands), None)
        if name is None:
            lines.append(command)
        else:
            sectioned[name].append(command)
    for name, commands in sectioned.items():
        if commands:
            lines += ["", f"# {name}", *NOTES.get(name, []), *commands]
    lines += [
        "",
        "# port budgets and derates of each corner",
        "# The block's own SDC counts the port budgets from the mean clock arrival at its registers, which the",
        "# timer takes from one register near the mean: its late arrival for input -max and output -min delays,",
        "# its early one for input -min and output -max. Each delay below is the budget with that arrival added",
        "# (inputs) or taken off (outputs), so that it counts from the clock port. The timer credits a port path",
        "# with the clock path that it shares with the reference register. That credit is lost here, so port",
        "# paths read a little tighter than at sign-off.",
        "#",
        "#   corner   clock      early    late  reference register",
    ]
    for corner in CORNERS:
        for pin, (clock, early, late) in sorted(references[corner].items(), key=lambda item: item[1][0]):
            lines.append(f"#   {corner:8} {clock:8} {early:7.4f} {late:7.4f}  {pin}")
    for index, corner in enumerate(CORNERS):
        opening = "if" if index == 0 else "} elseif"
        lines.append(f'{opening} {{$::pda_corner eq "{corner}"}} {{')
        lines += ["  " + command for command in by_corner[corner] if command not in common]
    lines.append("}")
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
