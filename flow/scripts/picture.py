# ============================================================================
# picture.py : layout picture of a DEF, drawn with KLayout
# ============================================================================

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(platform, "lef", "fakeram_256x64.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
]
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_pins = False
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
print(f"wrote {png_file}")
