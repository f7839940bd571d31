# ======================================================================
# layout_image.py
# KLayout picture of a placed database's DEF
# ======================================================================

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
lef_files += extra_lefs.split()  # noqa: F821

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, os.path.join(platform, "KLayout", "asap7.lyt"))  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, int(width), int(width))  # noqa: F821
