#!/usr/bin/env python3
"""Instance count of the synthesized netlist from its cell report, with and without buffers."""

import re
import sys

total = macros = buffers = 0
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
    if not match:
        continue
    count, cell = int(match.group(1)), match.group(2)
    if cell == "cells":
        total = count
    elif cell.startswith("RM_IHPSG13"):
        macros += count
    elif re.match(r"sg13g2_buf_\d+$", cell):
        buffers += count

print(f"instances: {total} ({macros} SRAMs)")
print(f"buffers: {buffers}")
print(f"instances without buffers: {total - buffers}")
