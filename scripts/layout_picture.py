# ============================================================================
# layout_picture.py  PNG of a placed or routed DEF
# ============================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = globals().get("def")
png_file = globals().get("png")
if not def_file or not png_file or not os.path.isfile(def_file):
    print("layout_picture: give -rd def=FILE (existing) and -rd png=FILE")
    sys.exit(1)

# Views from the flow's platform
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
lefs = [os.path.join(lef_dir, name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png_file, 720, 600)
print("layout_picture: wrote " + png_file)
