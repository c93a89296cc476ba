# Hand-off layout read back

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
arguments = parser.parse_args()

problems = []
print(f"check gds: reading {arguments.gds}")
layout = db.Layout()
layout.read(arguments.gds)

with open(arguments.lef) as lef_file:
    size = re.search(rf"^MACRO {arguments.top}\n.*?^  SIZE (\S+) BY (\S+) ;", lef_file.read(), re.S | re.M)
if not size:
    sys.exit(f"check gds: FAIL: no size of {arguments.top} in {arguments.lef}")
outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

# Compare the top cell's extent with the abstract's outline
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"check gds: FAIL: {arguments.gds} holds no cell {arguments.top}")
if top.dbbox() != outline:
    problems.append(f"{arguments.top} spans {top.dbbox()}, its abstract {outline}")

# Check that every cell under the top has a layout, the partitions' own included
# The SRAM bit cells are empty in the kit's own streams.
used = [layout.cell(index) for index in top.called_cells()]
for cell in used:
    if cell.is_empty() and "_BITKIT" not in cell.name:
        problems.append(f"cell {cell.name} has no layout")
for name in arguments.blocks:
    block = layout.cell(name)
    if block is None or block.cell_index() not in top.called_cells() or block.is_empty():
        problems.append(f"{name} is not merged into {arguments.top}")
    else:
        print(f"check gds: {name} is merged, {len(list(block.called_cells()))} cells below it")

# List other top cells, which a chip stream must not take as the design
others = [cell for cell in layout.top_cells() if cell.name != arguments.top]
for cell in others:
    if not cell.is_leaf():
        problems.append(f"top cell {cell.name} places other cells")
if others:
    print(f"check gds: note: {len(others)} unplaced leaf cells stand beside {arguments.top} as top cells "
          f"({', '.join(sorted(cell.name for cell in others)[:3])}, ...)")

print(f"check gds: {arguments.top} spans {top.dbbox()} with {len(used)} cells below it")
for problem in problems:
    print(f"check gds: {problem}")
if problems:
    sys.exit(f"check gds: FAIL: {len(problems)} problem(s) in {arguments.gds}")
print(f"check gds: {arguments.gds} matches its abstract")
