# Streams a routed DEF to GDS with the kit's layer map and cell layouts.
# usage: klayout -zz -r scripts/stream_gds.py -rd def=FILE -rd gds=FILE [-rd lefs=A,B] [-rd layouts=A,B]
# Macros without a layout of their own (the kit's fakerams) stay empty cells.
import glob
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


# KLayout ends with status 0 on sys.exit with a message, so a failure
# prints its message and exits with a number.
def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def listed(name):
    return [path for path in globals().get(name, "").split(",") if path]


# KLayout finds LEF files relative to the DEF's folder, so they are made
# absolute: a relative slice LEF was not found from the top's DEF, and the
# slices, read as dummy macros, landed mirrored about the wrong origin.
lef_files = [os.path.abspath(path) for path in listed("lefs")]
layout_files = listed("layouts")
lef_files[:0] = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_64x256")]
layout_files[:0] = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in lef_files + layout_files + [globals()["def"]]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# cell layouts
# A block's GDS carries the kit's cells that it uses, which the kit's own
# layouts have given already; read again, their shapes were doubled in the
# top's GDS (run 17). Cells that exist are kept, and a block's own cells,
# empty until then, are filled.
kit_layouts = sum(1 for path in layout_files if path.startswith(os.path.join(platform, "gds")))
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for index, path in enumerate(layout_files):
    if index < kit_layouts:
        layout.read(path)
    else:
        layout.read(path, block_options)

# Cells of the libraries that the design does not use become top cells of
# their own; they are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in used if layout.cell(name) is not None and layout.cell(name).is_empty())
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    fail(f"no layout for {', '.join(missing)}")
print(f"stream_gds: {top.name}, {len(used)} cells, empty macros: {', '.join(empty) or 'none'}")
layout.write(globals()["gds"])
