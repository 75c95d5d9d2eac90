#!/usr/bin/env python3
"""Compares two abstracts of the block for a drop-in: the macro's class and size, and each pin's direction,
use, layers and shapes. Antenna figures and obstructions may differ and are left out.

    same_pins.py RELEASED.lef GRADE.lef
"""

import argparse
import re
import sys


def abstract(path):
    """(macro lines, {pin: [lines]}) of the one macro in a LEF file"""
    macro = []
    pins = {}
    pin = None
    in_macro = False
    for raw in open(path):
        line = " ".join(raw.split())
        if line.startswith("MACRO "):
            in_macro = True
            macro.append(line)
            continue
        if not in_macro:
            continue
        if line.startswith("PIN "):
            pin = line.split()[1]
            pins[pin] = []
            continue
        if pin is not None:
            if line == f"END {pin}":
                pin = None
            elif not line.startswith("ANTENNA"):
                pins[pin].append(line)
            continue
        if line.startswith("OBS"):
            break
        if re.match(r"(CLASS|SIZE|FOREIGN|ORIGIN|SYMMETRY|SITE)\b", line):
            macro.append(line)
    if not macro or not pins:
        raise SystemExit(f"same_pins.py: no macro with pins in {path}")
    return macro, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released")
    parser.add_argument("grade")
    args = parser.parse_args()

    old_macro, old_pins = abstract(args.released)
    new_macro, new_pins = abstract(args.grade)
    differences = 0
    if old_macro != new_macro:
        print(f"macro differs: {old_macro} against {new_macro}")
        differences += 1
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            print(f"pin {name} missing in {args.grade}")
            differences += 1
        elif name not in old_pins:
            print(f"pin {name} not in {args.released}")
            differences += 1
        elif old_pins[name] != new_pins[name]:
            print(f"pin {name} differs: {old_pins[name]} against {new_pins[name]}")
            differences += 1
    size = next(line for line in new_macro if line.startswith("SIZE"))
    print(f"{len(new_pins)} pins, {size.rstrip(' ;')}: {differences} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
