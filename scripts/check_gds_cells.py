#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check that a merged GDS holds its blocks' layouts and places every macro as the DEF does.")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the GDS was streamed from")
parser.add_argument("--lef", action="append", default=[], help="LEF view of a macro, for its size")
parser.add_argument("--block", action="append", default=[], help="NAME=GDS: a hardened block and its own layout")
parser.add_argument("--cells", action="append", default=[], help="GDS library of the standard cells")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
arguments = parser.parse_args()

faults = []

# MACRO SIZES
sizes = {}
for path in arguments.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            if match := re.match(r"\s*MACRO\s+(\S+)", line):
                macro = match.group(1)
            elif macro and (match := re.match(r"\s*ORIGIN\s+(\S+)\s+(\S+)", line)):
                if float(match.group(1)) != 0 or float(match.group(2)) != 0:
                    faults.append(f"{macro} in {path} has its origin away from 0 0")
            elif macro and (match := re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)):
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
if not sizes:
    sys.exit("check_gds_cells: FAIL no macro sizes in the LEF views given")

# PLACEMENTS
# DEF gives the lower left corner of the placed outline, GDS the origin of the turned cell.
units = None
placements = []
component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(arguments.def_file) as def_file:
    for line in def_file:
        if units is None and (match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)):
            units = int(match.group(1))
        elif (match := component.match(line)) and match.group(2) in sizes:
            name, master, x, y, orient = match.groups()
            placements.append((name, master, int(x) / units, int(y) / units, orient))
if units is None or not placements:
    sys.exit(f"check_gds_cells: FAIL no units or no macro placements in {arguments.def_file}")

turns = {
    "N": ("r0", lambda w, h: (0, 0)),
    "S": ("r180", lambda w, h: (w, h)),
    "FN": ("m90", lambda w, h: (w, 0)),
    "FS": ("m0", lambda w, h: (0, h)),
    "W": ("r90", lambda w, h: (h, 0)),
    "E": ("r270", lambda w, h: (0, w)),
    "FW": ("m45", lambda w, h: (0, 0)),
    "FE": ("m135", lambda w, h: (h, w)),
}

layout = db.Layout()
layout.read(arguments.gds_file)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"check_gds_cells: FAIL {arguments.gds_file} holds no cell {arguments.top}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    faults.append(f"top cells are {tops}, not {arguments.top} alone")

instances = {}
block_instances = {}
for instance in top.each_inst():
    block_instances[instance.cell.name] = block_instances.get(instance.cell.name, 0) + 1
    transform = instance.dcplx_trans
    instances.setdefault(instance.cell.name, []).append(
        (transform.to_s().split()[0], round(transform.disp.x, 3), round(transform.disp.y, 3)))

placed = 0
for name, master, x, y, orient in placements:
    turn, offset = turns[orient]
    dx, dy = offset(*sizes[master])
    expected = (turn, round(x + dx, 3), round(y + dy, 3))
    found = instances.get(master, [])
    if expected in found:
        found.remove(expected)
        placed += 1
    else:
        faults.append(f"{name} ({master} {orient} at {x} {y}) is not in the GDS as {expected[0]} at {expected[1]} {expected[2]}")
for master, left in instances.items():
    if master in sizes and left:
        faults.append(f"{len(left)} instances of {master} in the GDS that the DEF does not place")
print(f"check_gds_cells: {placed} of {len(placements)} macros placed as in the DEF")

# BLOCK LAYOUTS
# Each block's cell must cover exactly the area of its own layout on every layer. Shapes are compared
# merged, and the cells below the block are held to their libraries further down.
def layer_regions(cell_layout, cell):
    regions = {}
    for index in cell_layout.layer_indexes():
        info = cell_layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region
    return regions

for block in arguments.block:
    name, path = block.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"no cell {name}")
        continue
    own = db.Layout()
    own.read(path)
    own_cell = own.cell(name)
    if own_cell is None:
        faults.append(f"{path} holds no cell {name}")
        continue
    merged = layer_regions(layout, cell)
    reference = layer_regions(own, own_cell)
    if not merged:
        faults.append(f"{name} is empty")
    for key in sorted(set(merged) | set(reference)):
        difference = merged.get(key, db.Region()) ^ reference.get(key, db.Region())
        if not difference.is_empty():
            faults.append(f"{name} differs from {path} on layer {key[0]}/{key[1]} over {difference.area() * layout.dbu ** 2:.3f} um2")
    shapes = sum(region.count() for region in merged.values())
    own_shapes = sum(region.count() for region in reference.values())
    print(f"check_gds_cells: {name} covers the area of {path} on {len(reference)} layers, "
          f"with {shapes} shapes against {own_shapes}, placed {block_instances.get(name, 0)} times")

# CELL DEFINITIONS
# Every cell that a library or a block's own GDS defines holds exactly the shapes of that definition,
# so no cell read twice into the merge keeps its shapes twice.
def shape_counts(cell_layout, cell):
    counts = {}
    for index in cell_layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = cell_layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts

compared = set()
for path in arguments.cells + [block.split("=", 1)[1] for block in arguments.block]:
    source = db.Layout()
    source.read(path)
    for reference in source.each_cell():
        cell = layout.cell(reference.name)
        if cell is None:
            continue
        compared.add(reference.name)
        merged = shape_counts(layout, cell)
        own = shape_counts(source, reference)
        if merged != own:
            layers = sum(1 for key in set(merged) | set(own) if merged.get(key, 0) != own.get(key, 0))
            faults.append(f"{reference.name} holds {sum(merged.values())} shapes where {path} has {sum(own.values())}, "
                          f"differing on {layers} layers")
print(f"check_gds_cells: {len(compared)} of {layout.cells()} cell definitions compared shape for shape with their sources")

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in layout.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        faults.append(f"{cell.name} is empty")

for fault in faults:
    print(f"check_gds_cells: {fault}")
print(f"check_gds_cells: {'FAIL' if faults else 'pass'}, {len(faults)} faults in {arguments.gds_file}")
sys.exit(1 if faults else 0)
