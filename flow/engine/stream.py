import os
import sys

import klayout.db as db

design, def_file, out_file, tech_file, *rest = sys.argv[1:]
split = rest.index("--")
lefs = rest[:split]
gds_files = rest[split + 1:]

# the lef list is given in full, with absolute paths. the .lyt's own paths
# count from the def's folder, and a missing lef only drops the vias with a
# warning.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# leaf cells come from the kit's gds, the vias from the def
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# the stack macro's own gds holds a few empty cells, so only the cells that
# the design places are checked for layout
errors = 0
for index in top.each_child_cell():
    cell = final.cell(index)
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
for cell in final.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
print(f"stream: {final.cells()} cells, {vias} via cells")
if vias == 0:
    print("stream: no via cells, the lefs were not read")
    errors += 1
if errors:
    sys.exit(1)

# no time stamps in the library header, so a rebuild gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_file, save_options)
print(f"stream: wrote {out_file}")
