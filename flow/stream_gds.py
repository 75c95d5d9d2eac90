# GDS of a routed DEF, run in KLayout: the technology's reader settings, the kit's layer map, and every
# cell's own layout in place of its LEF view.
#
#   klayout -zz -r flow/stream_gds.py -rd def_file=D -rd out=O -rd lyt=T -rd layer_map=M -rd lefs="L ..." -rd gds="G ..."

import os
import sys

import pya

def_path = os.path.abspath(def_file)
folder = os.path.dirname(def_path)

# The reader looks for LEF files from the DEF's folder, so their paths are given from there.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.relpath(os.path.abspath(lef), folder) for lef in lefs.split()]
config.map_file = os.path.abspath(layer_map)
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

library = pya.Layout()
for path in gds.split():
    library.read(path)

missing = []
replaced = 0
for index in list(layout.each_cell_top_down()):
    cell = layout.cell(index)
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if not library.has_cell(cell.name):
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(library.cell(cell.name))
    replaced += 1

if missing:
    print(f"stream_gds: no layout for {len(missing)} cells, first {missing[0]}")
    sys.exit(1)

layout.write(out)
print(f"stream_gds: {replaced} cells from their layouts, top {top.name}, written {out}")
