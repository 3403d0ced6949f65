# Placed strip picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7/lef"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
]
SHOWN = {"OUTLINE", "M5", "M8"}

def_file, slice_lef, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# read the placed DEF with the kit's LEFs and the slice abstract
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(PLATFORM, name) for name in LEFS] + [slice_lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.load_layout(def_file, options, True)
view.max_hier()

# show cells, slices, pins and the mesh
for layer in view.each_layer():
    name = layer.source_name or layer.name or ""
    base = name.split(".")[0].split("/")[0].split(" ")[0]
    layer.visible = any(base.startswith(shown) for shown in SHOWN)
view.zoom_fit()

# The strip is about 6 to 1, so the picture is wide and low.
print(f"image_top: writing {png_file}")
view.save_image_with_options(png_file, 3000, 560, 0, 0, 0, db.DBox(), False)
