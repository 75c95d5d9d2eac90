#!/usr/bin/env python3
"""Timing arcs of two Liberty models of the block, side by side: the largest value of each arc's tables,
and the pins whose arcs moved by more than the tolerance.

    compare_models.py OLD.lib NEW.lib [--tolerance 0.001]
"""

import argparse
import re
import sys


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


def arcs(path):
    """{(pin, related pin, timing type, table): largest value}"""
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = group_body(text, pin.end() - 1)
        for timing in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", body):
            timing_body = group_body(body, timing.end() - 1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing_body)
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', timing_body)
            for table in re.finditer(r"\n\s*(\w+)\s*\([^)]*\)\s*\{", timing_body):
                values = re.search(r"values\s*\((.*?)\)\s*;", group_body(timing_body, table.end() - 1), re.S)
                if not values:
                    continue
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       table.group(1))
                found[key] = max(found.get(key, float("-inf")), max(numbers))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    args = parser.parse_args()
    old = arcs(args.old)
    new = arcs(args.new)
    if not old or not new:
        sys.exit("compare_models: a model has no timing arcs")
    missing = sorted(set(old) ^ set(new))
    for key in missing:
        print(f"only in {'old' if key in old else 'new'}: {' '.join(key)}")
    moved = 0
    largest = 0.0
    for key in sorted(set(old) & set(new)):
        change = new[key] - old[key]
        largest = max(largest, abs(change))
        if abs(change) > args.tolerance:
            moved += 1
            print(f"{key[0]:<20} {key[1]:<12} {key[2]:<18} {key[3]:<16} {old[key]:9.4f} {new[key]:9.4f} {change:+8.4f}")
    print(f"{len(old)} arcs, {moved} moved by more than {args.tolerance} ns, largest change {largest:.4f} ns, "
          f"{len(missing)} in one model only")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
