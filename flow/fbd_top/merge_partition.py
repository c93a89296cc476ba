# Partition layout merge

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top-gds", required=True)
parser.add_argument("--partition-gds", required=True)
parser.add_argument("--partition", default="fbd_part")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

print(f"reading {arguments.top_gds}")
layout = db.Layout()
layout.read(arguments.top_gds)
target = layout.cell(arguments.partition)
if target is None:
    sys.exit(f"FAIL: {arguments.top_gds} places no {arguments.partition}")
if not target.is_empty():
    sys.exit(f"FAIL: {arguments.partition} in {arguments.top_gds} already has a layout")

print(f"reading {arguments.partition_gds}")
partition = db.Layout()
partition.read(arguments.partition_gds)
source = partition.cell(arguments.partition)
if source is None:
    sys.exit(f"FAIL: no cell {arguments.partition} in {arguments.partition_gds}")
if partition.dbu != layout.dbu:
    sys.exit(f"FAIL: database units differ ({partition.dbu} and {layout.dbu})")

# Map every cell of the partition to the top's cell of that name
# A kit cell that the top already holds keeps the top's copy, because reading both would draw its shapes twice.
# Cells that only the partition uses, such as its banks, and the empty partition cell itself take the partition's copy.
# The walk goes down from the partition cell through the copied cells only, because the children of a kept cell
# come with the top's copy, and taking the partition's children as well left 51 unused cells at the top level.
mapping = {}
copied = []
pending = [source.cell_index()]
while pending:
    index = pending.pop()
    if index in mapping:
        continue
    cell = partition.cell(index)
    existing = layout.cell(cell.name)
    if existing is not None and not existing.is_empty():
        if existing.bbox() != cell.bbox():
            sys.exit(f"FAIL: {cell.name} differs between the top and the partition")
        mapping[index] = existing.cell_index()
        continue
    if existing is None:
        existing = layout.create_cell(cell.name)
    mapping[index] = existing.cell_index()
    copied.append(index)
    pending.extend(cell.each_child_cell())

# Copy the shapes and instances of the cells that take the partition's copy
for index in copied:
    cell = partition.cell(index)
    destination = layout.cell(mapping[index])
    for layer_index in partition.layer_indexes():
        shapes = cell.shapes(layer_index)
        if shapes.is_empty():
            continue
        destination.shapes(layout.layer(partition.get_info(layer_index))).insert(shapes)
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[array.cell_index]
        destination.insert(array)
print(f"took {len(copied)} cells from the partition, kept {len(mapping) - len(copied)} from the top")

errors = 0
tops = [cell.name for cell in layout.top_cells()]
if tops != ["fbd_top"]:
    print(f"ERROR: top cells {tops[:5]} ({len(tops)}), not fbd_top alone")
    errors += 1
for cell in layout.each_cell():
    if cell.is_empty() and "_BITKIT" not in cell.name:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1

layout.write(arguments.out)
print(f"wrote {arguments.out}")
if errors:
    sys.exit(f"FAIL: {errors} error(s) in the merged layout")
