# Placed strip picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, slice_lef, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# Colour the cells by unit. Names that match no unit (port and repair
# buffers at the top level, tie cells) are drawn grey.
UNITS = [
    ("list distributor", r"u_(list_dist|list_gate)/", 0xD62728),
    ("request crossbar", r"u_req_xbar/", 0x1F77B4),
    ("response crossbar", r"u_rsp_xbar/", 0x2CA02C),
    ("result assembly", r"u_result/", 0xFF7F0E),
    ("fill distributor", r"u_(fill_dist|fill_gate)/", 0x9467BD),
    ("page owner and query", r"u_(page_owner|query)/|g_status", 0x8C564B),
    ("register file and crossings",
     r"u_(ahb_regs|ahb_gate|config_link|status_link|fabric_reset|core_reset|core_seen|fabric_link_reset|core_link_reset)/",
     0x000000),
]
OTHER_COLOUR = 0xA0A0A0
SLICE_COLOUR = 0xD8D8D8

# read the slice outline from its abstract
slice_size = None
with open(slice_lef) as lef:
    for line in lef:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match:
            slice_size = (float(match.group(1)), float(match.group(2)))
            break
if slice_size is None:
    sys.exit(f"image_top: no SIZE in {slice_lef}")

# read the die and the placed components from the DEF
text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
placed = re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M)
print(f"image_top: {len(placed)} placed components in {def_file}")

# draw the strip
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("mgu_top")
die_layer = layout.layer(1, 0)
slice_layer = layout.layer(2, 0)
other_layer = layout.layer(3, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
top.shapes(die_layer).insert(db.Box(*die))
cell_width = int(0.5 * dbu)
cell_height = int(0.27 * dbu)
counts = [0] * (len(UNITS) + 1)
for name, master, x, y in placed:
    x = int(x)
    y = int(y)
    if master == "mgu_slice":
        width = int(slice_size[0] * dbu)
        height = int(slice_size[1] * dbu)
        top.shapes(slice_layer).insert(db.Box(x, y, x + width, y + height))
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    name = name.replace("\\", "")
    for index, pattern in enumerate(patterns):
        if pattern.match(name):
            top.shapes(unit_layers[index]).insert(db.Box(x, y, x + cell_width, y + cell_height))
            counts[index] += 1
            break
    else:
        top.shapes(other_layer).insert(db.Box(x, y, x + cell_width, y + cell_height))
        counts[-1] += 1
for (label, _, _), count in zip(UNITS, counts):
    print(f"image_top: {label}: {count} cells")
print(f"image_top: other: {counts[-1]} cells")

# set the colours and write the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "mgu_top"
view.add_missing_layers()


def style(node, colour, dither):
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = 1


styles = {(1, 0): (0x404040, 1), (2, 0): (SLICE_COLOUR, 0), (3, 0): (OTHER_COLOUR, 0)}
for position, (_, _, colour) in enumerate(UNITS):
    styles[(10 + position, 0)] = (colour, 0)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    key = (node.source_layer, node.source_datatype)
    if key in styles:
        style(node, *styles[key])
        view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()

# The strip is about 6 to 1, so the picture is wide and low.
print(f"image_top: writing {png_file}")
view.save_image_with_options(png_file, 3000, 540, 0, 0, 0, db.DBox(), False)
