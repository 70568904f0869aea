#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Count the shapes of two GDS files by layer and check that both draw the same.")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()


# COUNTS
# Shapes are counted once in each cell definition, and again as placed, each definition times the
# number of its placements below the top.
def census(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    defined = {}
    placed = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            size = cell.shapes(index).size()
            if size:
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                defined[key] = defined.get(key, 0) + size
                placed[key] = placed.get(key, 0) + size * placements.get(cell.cell_index(), 0)
    return defined, placed


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_compare: FAIL {path} holds no cell {arguments.top}")
    return layout, top


before, before_top = load(arguments.before)
after, after_top = load(arguments.after)
before_defined, before_placed = census(before, before_top)
after_defined, after_placed = census(after, after_top)

print(f"gds_compare: cell definitions {before.cells()} before, {after.cells()} after")
print(f"{'layer':>8} {'defined before':>15} {'defined after':>15} {'placed before':>15} {'placed after':>15}")
for key in sorted(set(before_defined) | set(after_defined)):
    print(f"{key[0]:>5}/{key[1]:<2} {before_defined.get(key, 0):>15} {after_defined.get(key, 0):>15} "
          f"{before_placed.get(key, 0):>15} {after_placed.get(key, 0):>15}")
print(f"{'total':>8} {sum(before_defined.values()):>15} {sum(after_defined.values()):>15} "
      f"{sum(before_placed.values()):>15} {sum(after_placed.values()):>15}")


# DRAWING
# Both files must hold the same cells, each with the same placements, the same area on every layer
# and the same labels. Shapes are compared merged, so a shape held twice draws what it draws once.
def drawn(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        texts = {str(shape.text) for shape in shapes.each(db.Shapes.STexts)}
        layers[(info.layer, info.datatype)] = (db.Region(shapes), texts)
    return layers


def placements(cell):
    return sorted((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
                  for instance in cell.each_inst())


faults = []
before_names = {cell.name for cell in before.each_cell()}
after_names = {cell.name for cell in after.each_cell()}
for name in sorted(before_names ^ after_names):
    faults.append(f"{name} is in only one of the files")
for name in sorted(before_names & after_names):
    old = before.cell(name)
    new = after.cell(name)
    if placements(old) != placements(new):
        faults.append(f"{name} places its cells differently")
    old_layers = drawn(before, old)
    new_layers = drawn(after, new)
    for key in sorted(set(old_layers) | set(new_layers)):
        old_region, old_texts = old_layers.get(key, (db.Region(), set()))
        new_region, new_texts = new_layers.get(key, (db.Region(), set()))
        difference = old_region ^ new_region
        if not difference.is_empty():
            faults.append(f"{name} differs on layer {key[0]}/{key[1]} over {difference.area() * after.dbu ** 2:.6f} um2")
        if old_texts != new_texts:
            faults.append(f"{name} has other labels on layer {key[0]}/{key[1]}")

for fault in faults:
    print(f"gds_compare: {fault}")
print(f"gds_compare: {'FAIL' if faults else 'pass'}, {len(before_names & after_names)} cells compared, "
      f"{len(faults)} differences in what is drawn")
sys.exit(1 if faults else 0)
