#!/usr/bin/env python3
# Macro cells of the hand-off GDS

import sys

import klayout.db as db

TOP = "rampion_ctx"
MACROS = ("fakeram_256x128", "fakeram7_256x32")

path = sys.argv[1]
print(f"check_gds: reading {path}")
layout = db.Layout()
layout.read(path)
failures = []

# Find the block as the only top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    failures.append(f"top cells are {tops}, not {TOP} alone")

# Count the placed macros and their shapes
# The kit has no layout for the fakeram macros, so each must stay a named empty cell for the chip to replace.
placed = {name: 0 for name in MACROS}
if TOP in tops:
    for instance in layout.cell(TOP).each_inst():
        name = instance.cell.name
        if name in placed:
            placed[name] += instance.size()
for name in MACROS:
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"{name} is not in the GDS")
        continue
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"check_gds: {name} placed {placed[name]} times, {shapes} shapes, {cell.child_instances()} instances inside")
    if not placed[name]:
        failures.append(f"{name} is never placed in {TOP}")
    if shapes or cell.child_instances():
        failures.append(f"{name} is not empty")

for failure in failures:
    print(f"check_gds: {failure}")
print(f"check_gds: {'FAIL' if failures else 'PASS'} {path}")
sys.exit(1 if failures else 0)
