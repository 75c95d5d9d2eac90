#!/usr/bin/env python3
"""Copy of a netlist with the scan data inputs of two flops swapped, for the scan shift test's own test."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--first", type=int, default=1000, help="index of the first SCD pin in the file")
parser.add_argument("--second", type=int, default=1200, help="index of the second")
args = parser.parse_args()

text = open(args.netlist).read()
pins = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if len(pins) <= max(args.first, args.second):
    sys.exit(f"{args.netlist} has only {len(pins)} SCD pins")

first = pins[args.first]
second = pins[args.second]
swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
           + first.group(1) + text[second.end(1):])
open(args.out, "w").write(swapped)
print(f"swapped the scan inputs {first.group(1).strip()} and {second.group(1).strip()}")
