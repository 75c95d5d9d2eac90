# The GDS read back in KLayout: its top cell, outline and the cells it holds.
#
#   klayout -b -r flow/handoff/read_gds.py -rd gds=G

import sys

import pya


def fail(message):
    # KLayout ends with status 0 on a SystemExit that carries a message, so the status is given apart.
    print(f"GDS-FAIL: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {gds}, expected one")
top = tops[0]
box = top.dbbox()
# The kit's SRAM layout holds a few empty cells of its own, so only the cells that the block places are asked for
# a layout.
placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    fail(f"{len(empty)} of the cells placed in {top.name} have no layout, the first {empty[0]}")
print(f"GDS: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f}), "
      f"{len(placed)} cells placed in it, {layout.layers()} layers")
