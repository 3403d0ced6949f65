# Placed slice picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7/lef"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
]
SHOWN = {"OUTLINE", "M4", "M6"}

def_file, png_file = sys.argv[1], sys.argv[2]

# Read the placed DEF with the kit's LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(PLATFORM, name) for name in LEFS]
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

# Show cells, macros and the grid, and hide the rest
for layer in view.each_layer():
    name = layer.source_name or layer.name or ""
    base = name.split(".")[0].split("/")[0].split(" ")[0]
    layer.visible = any(base.startswith(shown) for shown in SHOWN)
view.zoom_fit()

print(f"slice_image: writing {png_file}")
view.save_image_with_options(png_file, 1800, 720, 0, 0, 0, db.DBox(), False)
