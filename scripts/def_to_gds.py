#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF")
parser.add_argument("--cells", action="append", default=[], help="GDS files with the layouts of the cells")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
arguments = parser.parse_args()

# READ THE DEF
# The technology file names its LEF relative to the DEF's folder, so the LEF is given here in full.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"GDS: {arguments.def_file} holds no cell {arguments.top}")

# CELLS
# The DEF reader leaves the cells as LEF outlines. Their contents are replaced by the cells' own layouts,
# and vias drawn by the reader stay. The outlines are cleared to ghost cells, which a read fills.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# A block's GDS holds the standard cells and vias again. A cell that is already drawn keeps its one
# definition, and the block's copy must match it shape for shape, or the merge stops.
def drawn(source, cell):
    shapes = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes

def differs(first, second):
    if set(first) != set(second):
        return True
    for key, (region, texts) in first.items():
        other_region, other_texts = second[key]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return True
    return False

reuse = db.LoadLayoutOptions()
reuse.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
conflicts = 0
reused = 0
for path in arguments.cells:
    source = db.Layout()
    source.read(path)
    for cell in source.each_cell():
        present = layout.cell(cell.name)
        if present is None or present.is_ghost_cell():
            continue
        reused += 1
        if differs(drawn(layout, present), drawn(source, cell)):
            print(f"GDS: {cell.name} in {path} differs from the cell of that name already read")
            conflicts += 1
    layout.read(path, reuse)
if conflicts:
    sys.exit(f"GDS: {conflicts} cells drawn differently in two inputs")
print(f"GDS: {reused} cells of the inputs were already drawn and kept once")
for cell in layout.each_cell():
    cell.ghost_cell = False

# Only what the top instantiates is kept.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"GDS: {cell.name} has no layout and stays empty")
        else:
            print(f"GDS: {cell.name} has no layout in {', '.join(arguments.cells)}")
            errors += 1
    elif cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"GDS: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"GDS: {errors} cells without a layout")

# The writer stamps the time into the library and every cell. The stamps are left at zero, so that a
# rebuild from the same DEF repeats the file byte for byte.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(arguments.gds_file, save)
print(f"GDS: wrote {arguments.gds_file}, {sum(1 for _ in result.each_cell())} cells")
