# A bad input for the macro-gap check, run in KLayout: the final GDS with the lower of each pair of stacked
# macros that stand within 20 um moved up against the one above it, so that the two abut.
#
#   klayout -zz -r flow/abut_macros_gds.py -rd gds=G -rd macros="CELL ..." -rd out=O

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
placed = [inst for inst in top.each_inst() if inst.cell.name in macros.split()]
moved = 0
for lower in placed:
    box = lower.dbbox()
    above = [inst.dbbox() for inst in placed if inst.dbbox().left == box.left and 0 <= inst.dbbox().bottom - box.top < 20]
    if above:
        shift = above[0].bottom - box.top
        lower.transform(pya.DTrans(0, shift))
        print(f"moved the macro at ({box.left:.2f}, {box.bottom:.2f}) up by {shift:.2f} um")
        moved += 1
if not moved:
    print("no pair of stacked macros within 20 um")
    sys.exit(1)
layout.write(out)
