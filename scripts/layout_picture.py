# Renders a placed or routed DEF to a small PNG with KLayout
# usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd width=600]
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram7_64x256")]
lefs += [path for path in extra_lefs.split(",") if path] if "extra_lefs" in globals() else []

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
width = int(globals().get("width", 600))
box = view.box()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
