#!/usr/bin/env python3
"""Compare the flow's slack on each port path with sign-off's, worst setup and hold per port and corner."""

import argparse
import collections
import pathlib
import sys


def port_of(start, end):
    """The port that a path starts or ends at; an input when both are ports."""
    return start if "/" not in start else end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", type=pathlib.Path, help="files written by flow/port_paths.tcl")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("--table", action="store_true", help="print every port, not only the worst")
    args = parser.parse_args()

    worst = {}
    rows = 0
    off = []
    for path in args.paths:
        for line in path.read_text().splitlines():
            corner, side, role, start, end, signoff, flow = line.split("\t")
            signoff, flow = float(signoff), float(flow)
            key = (corner, port_of(start, end), "setup" if side == "max" else "hold")
            old = worst.get(key)
            worst[key] = (min(old[0], signoff), min(old[1], flow)) if old else (signoff, flow)
            rows += 1
            if abs(flow - signoff) > args.tolerance:
                off.append(f"{corner} {side} {start} to {end}: sign-off {signoff:+.4f}, flow {flow:+.4f} ns")

    by_corner = collections.defaultdict(list)
    for (corner, port, side), (signoff, flow) in worst.items():
        by_corner[(corner, side)].append((signoff, flow, port))
    print(f"{'corner':6} {'check':5} {'ports':>5} {'sign-off':>9} {'flow':>9} {'largest gap':>11}  worst port")
    for (corner, side), items in sorted(by_corner.items()):
        signoff, flow, port = min(items)
        gap = max(abs(item[1] - item[0]) for item in items)
        print(f"{corner:6} {side:5} {len(items):5d} {signoff:+9.4f} {flow:+9.4f} {gap * 1000:8.2f} ps  {port}")
    if args.table:
        print()
        for (corner, port, side), (signoff, flow) in sorted(worst.items()):
            print(f"{corner:6} {side:5} {port:20} {signoff:+9.4f} {flow:+9.4f} {(flow - signoff) * 1000:+8.2f} ps")

    print(f"{rows} port paths, {len(off)} more than {args.tolerance * 1000:g} ps from sign-off")
    for line in off[:20]:
        print("  " + line)
    sys.exit(1 if off else 0)


if __name__ == "__main__":
    main()
