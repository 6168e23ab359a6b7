import os
import sys
import tempfile

import klayout.db as db

# usage: stream.py DESIGN DEF OUT LYT LEF... -- GDS... -- BLOCK BLOCK_GDS [BLOCK BLOCK_GDS ...]
design, def_file, out_file, tech_file, *rest = sys.argv[1:]
first = rest.index("--")
second = rest.index("--", first + 1)
lefs = rest[:first]
gds_files = rest[first + 1:second]
blocks = dict(zip(rest[second + 1::2], rest[second + 2::2]))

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

# leaf cells and macros come from the kit's gds, the vias from the def
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# A hardened block's gds holds its own copies of the kit's cells and its own
# vias and memory subcells, whose names may clash with the top's. Its
# subcells are renamed under the block's name, except the kit's cells and
# macros, which are then taken from the top. The empty placeholder is
# replaced by the block read this way.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for block, gds in blocks.items():
    source = db.Layout()
    source.read(gds)
    for cell in source.each_cell():
        if cell.name != block and not cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
            cell.name = f"{block}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        source.write(renamed)
        placeholder = layout.cell(block)
        placeholder.name = f"{block}_placeholder"
        layout.read(renamed, skip)
    hardened = layout.cell(block)
    if hardened is None or hardened.is_empty():
        print(f"stream: {block} was not read from {gds}")
        sys.exit(1)
    placeholder_index = placeholder.cell_index()
    replaced = 0
    for instance in layout.cell(top_index).each_inst():
        if instance.cell_index == placeholder_index:
            instance.cell_index = hardened.cell_index()
            replaced += 1
    layout.delete_cell(placeholder_index)
    print(f"stream: {replaced} instances of {block} from {gds}")

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# only the cells that the design places are checked for layout, since the
# memory macros' own gds hold a few empty cells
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
