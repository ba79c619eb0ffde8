# The routed top as one GDS with its slices, and the slice's own GDS
# usage: klayout -zz -r scripts/handoff/merge_gds.py -rd top=GDS -rd block=GDS -rd out=FOLDER
import os
import shutil
import sys

import klayout.db as db

BLOCK = "hrw_slice"
TOP = "hrw_top"
COPIES = 8


# KLayout ends with status 0 on sys.exit with a message, so a failure
# prints its message and exits with a number.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def tree(layout, cell):
    """{name: shapes} of a cell and every cell below it."""
    found = {cell.name: shape_count(layout, cell)}
    for index in cell.called_cells():
        child = layout.cell(index)
        found[child.name] = shape_count(layout, child)
    return found


top_path = globals().get("top", "")
block_path = globals().get("block", "")
out = globals().get("out", "")
for path in (top_path, block_path):
    if not os.path.isfile(path):
        fail(f"missing {path}")

block_layout = db.Layout()
block_layout.read(block_path)
block_cell = block_layout.cell(BLOCK)
if block_cell is None or block_cell.is_empty():
    fail(f"{block_path} has no {BLOCK} layout")
block_tree = tree(block_layout, block_cell)

layout = db.Layout()
layout.read(top_path)
top_cell = layout.cell(TOP)
if top_cell is None:
    fail(f"{top_path} has no cell {TOP}")
placed = [instance for instance in top_cell.each_inst() if instance.cell.name == BLOCK]
if len(placed) != COPIES:
    fail(f"{TOP} places {len(placed)} {BLOCK}, not {COPIES}")

# The flow streams the top with the slice's GDS, which fills the slice cell.
# A top streamed without it holds an empty cell, which gets the slice's tree.
merged = False
if layout.cell(BLOCK).is_empty():
    layout.cell(BLOCK).copy_tree(block_cell)
    merged = True

# The flow's top GDS holds each standard cell that both levels use twice
# over: its stream reads the kit's cell layouts and then the slice's GDS,
# which brings the same shapes again. Such a cell gets the slice's copy.
repaired = []
mapping = db.LayerMapping()
mapping.create(layout, block_layout)
for name, count in block_tree.items():
    cell = layout.cell(name)
    if cell is None or name == BLOCK or cell.child_instances():
        continue
    if shape_count(layout, cell) == 2 * count and count > 0:
        cell.clear_shapes()
        cell.copy_shapes(block_layout.cell(name), mapping)
        repaired.append(name)

# Every cell of the slice's tree must now match the slice's GDS. Cells that
# a merge had to rename carry a $ suffix.
inside = {name.split("$")[0]: count for name, count in tree(layout, layout.cell(BLOCK)).items()}
different = sorted(name for name, count in block_tree.items() if inside.get(name) != count)
if different:
    fail(f"{TOP}'s {BLOCK} differs from {block_path} in {', '.join(different[:10])}")
empty = sorted(name for name, count in block_tree.items() if count == 0 and not layout.cell(name).child_instances())

os.makedirs(out, exist_ok=True)
if merged or repaired:
    layout.write(os.path.join(out, f"{TOP}.gds"))
else:
    shutil.copyfile(top_path, os.path.join(out, f"{TOP}.gds"))
shutil.copyfile(block_path, os.path.join(out, f"{BLOCK}.gds"))
how = "merged in" if merged else "already in the top's GDS"
print(f"merge_gds: {COPIES} {BLOCK} in {TOP}, each with {len(block_tree)} cells and {sum(block_tree.values())} shapes in its tree, {how}")
print(f"merge_gds: {len(repaired)} standard cells held twice in the top's GDS, given the slice's copy")
print(f"merge_gds: cells without a layout: {', '.join(empty) or 'none'}")
