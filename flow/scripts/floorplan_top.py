# Unit top floorplan

import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
source_db = os.path.join(results, "2_1_floorplan.odb")
target_db = os.path.join(results, "2_2_floorplan_macro.odb")
north_channel = float(os.environ["STRIP_NORTH_CHANNEL"])
slice_channel = float(os.environ["STRIP_SLICE_CHANNEL"])

tech = Tech()
design = Design(tech)
design.readDb(source_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = block.getTech()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, pitch, offset=0):
    return offset + int(round((value - offset) / pitch)) * pitch


def track_grid(layer_name, vertical):
    grid = block.findTrackGrid(layers.findLayer(layer_name))
    if vertical:
        return grid.getGridPatternX(0)
    return grid.getGridPatternY(0)


# find the slices
slices = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_slice_(\d+)", inst.getName())
    if match and inst.getMaster().isBlock():
        slices[int(match.group(1))] = inst
if sorted(slices) != list(range(8)):
    sys.exit(f"floorplan_top: expected u_slice_0 to u_slice_7, found {sorted(slices)}")

master = slices[0].getMaster()
slice_width = master.getWidth()
slice_height = master.getHeight()
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
print(f"floorplan_top: slice {slice_width / dbu:.2f} x {slice_height / dbu:.2f} um")

# place the slices west to east in index order
channel = to_dbu(slice_channel)
row_width = 8 * slice_width + 7 * channel
if row_width > core.dx():
    sys.exit("floorplan_top: the slice row is wider than the core")
# The slices' M5 pins lie on the slice's own M5 tracks, which share the top's
# origin, so each slice starts on a whole M5 pitch and the step between them
# is a whole number of pitches no wider than the planned channel. Off the
# grid, pin access found no access point for bank_addr[0] (DRT-0073, run
# mgu_top_route_01).
m5_origin, m5_count, m5_pitch = track_grid("M5", True)
step = (slice_width + channel) // m5_pitch * m5_pitch
row_left = (core.xMin() + (core.dx() - 7 * step - slice_width) // 2) // m5_pitch * m5_pitch
row_bottom = snap(die.yMax() - to_dbu(north_channel) - slice_height, row_height, core.yMin())
for index in range(8):
    inst = slices[index]
    x = row_left + index * step
    inst.setOrient("R0")
    inst.setLocation(x, row_bottom)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan_top: {inst.getName()} at ({x / dbu:.3f}, {row_bottom / dbu:.3f})")
spine_top = row_bottom
slice_top = row_bottom + slice_height

# Block cells from the channels between slices. Below M7 these channels are
# the only way between the north channel and the spine, and they carry the
# M5 and M6 straps, so they are kept for wires.
# The blockages also cover the rows that the tap step cuts at the slices'
# halo (MACRO_ROWS_HALO_Y), and the strip's two ends beside the slice row:
# the pieces of those rows are shorter than 12 um and lose their taps
# (pre_dp_top.tcl), and in run mgu_top_route_07 2,067 cells placed there
# had no tap within 30 um (the sign-off placement check).
halo_y = to_dbu(float(os.environ.get("MACRO_ROWS_HALO_Y", "0")))
band_bottom = core.yMin() + (row_bottom - halo_y - core.yMin()) // row_height * row_height
band_top = core.yMin() - (-(slice_top + halo_y - core.yMin()) // row_height) * row_height
spans = [(core.xMin(), slices[0].getBBox().xMin())]
for index in range(7):
    spans.append((slices[index].getBBox().xMax(), slices[index + 1].getBBox().xMin()))
spans.append((slices[7].getBBox().xMax(), core.xMax()))
for west, east in spans:
    odb.dbBlockage_create(block, west, band_bottom, east, band_top)
print(f"floorplan_top: 7 channel blockages of {(step - slice_width) / dbu:.3f} um and 2 end blockages,"
      f" from y {band_bottom / dbu:.3f} to {band_top / dbu:.3f} um")


# pin placement
def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pins_of(pattern):
    found = [term for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    return sorted(found, key=lambda term: (re.sub(r"\[\d+\]$", "", term.getName()), bus_index(term.getName())))


def place_pin(term, layer_name, x, y, edge):
    layer = layers.findLayer(layer_name)
    width = layer.getWidth()
    depth = to_dbu(0.4)
    for old in list(term.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(term)
    if edge == "south":
        odb.dbBox_create(pin, layer, x - width // 2, die.yMin(), x + width // 2, die.yMin() + depth)
    elif edge == "north":
        odb.dbBox_create(pin, layer, x - width // 2, die.yMax() - depth, x + width // 2, die.yMax())
    else:
        odb.dbBox_create(pin, layer, die.xMin(), y - width // 2, die.xMin() + depth, y + width // 2)
    pin.setPlacementStatus("LOCKED")


def spread(terms, start, end, edge):
    vertical = edge in ("north", "south")
    layer_name = "M5" if vertical else "M4"
    origin, count, pitch = track_grid(layer_name, vertical)
    step = (end - start) / max(len(terms), 1)
    for position, term in enumerate(terms):
        place = snap(int(start + step * (position + 0.5)), pitch, origin)
        if vertical:
            place_pin(term, layer_name, place, 0, edge)
        else:
            place_pin(term, layer_name, 0, place, edge)
    return len(terms)


def lane_of(term):
    name = term.getName()
    if name.startswith("res_tdata"):
        return bus_index(name) // 96
    if name.startswith("res_tkeep"):
        return bus_index(name) // 12
    return -1


width = die.dx()
third = width // 3
middle = die.xMin() + width // 2
gap = to_dbu(4)
placed = 0

# list input at the middle of the north edge
list_pins = pins_of(r"list_.*")
list_span = min(to_dbu(len(list_pins) * 1.0), third)
placed += spread(list_pins, middle - list_span // 2, middle + list_span // 2, "north")

# page fill in the western third of the south edge
placed += spread(pins_of(r"fill_.*"), die.xMin() + to_dbu(20), die.xMin() + third, "south")

# Split the result pins around clk_core by lane, so that each lane faces its
# slice's half of the strip and the clock keeps the exact middle.
result_pins = sorted(pins_of(r"res_t(data|keep)\[\d+\]"), key=lambda term: (lane_of(term), term.getName()))
west_lanes = [term for term in result_pins if lane_of(term) < 4]
east_lanes = [term for term in result_pins if lane_of(term) >= 4]
controls = pins_of(r"res_t(last|valid)")
placed += spread(west_lanes + controls[:1], die.xMin() + third, middle - gap, "south")
placed += spread(controls[1:] + east_lanes, middle + gap, die.xMin() + 2 * third - gap, "south")

# Put res_tready at the east end of the middle third, the centre of the
# result bank, so that no lane's loads lie more than a sixth of the strip
# away. From the middle it reached lanes 540 um off (-280.5 ps after the
# tree, run mgu_top_route_06).
placed += spread(pins_of(r"res_tready"), die.xMin() + 2 * third - gap, die.xMin() + 2 * third, "south")

# core clock at the middle of the south edge
placed += spread(pins_of(r"clk_core"), middle - site_width, middle + site_width, "south")

# fabric clock, resets, register file and test ports at the west end
west_pins = (pins_of(r"clk_fabric") + pins_of(r"rst_fabric_n") + pins_of(r"ahb_.*")
             + pins_of(r"rst_core_n") + pins_of(r"scan_en|test_mode") + pins_of(r"scan_(in|out)\[\d+\]"))
placed += spread(west_pins, die.yMin() + to_dbu(10), die.yMax() - to_dbu(10), "west")

total = len(list(block.getBTerms()))
if placed != total:
    unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins()]
    sys.exit(f"floorplan_top: {total - placed} pins have no side: {unplaced[:10]}")
print(f"floorplan_top: {placed} pins placed")


# Group cells by query. The placer keeps only the members of a group to its
# region, and a cell added to the region alone is placed anywhere.
def make_region(name, members, box):
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, *box)
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)
    print(f"floorplan_top: region {name} holds {len(members)} cells")
    if not members:
        sys.exit(f"floorplan_top: no cell matches region {name}")


def cells_matching(pattern):
    compiled = re.compile(pattern)
    return [inst for inst in block.getInsts() if compiled.search(inst.getName()) and not inst.getMaster().isBlock()]


# Put each result register bit midway between its base pin (middle third)
# and its ECO pin (eastern third), so the bank spans the two thirds' midpoints.
# Its flops take the names of the ports that they drive. The lane buffers and
# the beat logic share the region: in one cycle the buffers' occupancy decides
# the beat, and the beat pops the buffers and loads the bank. With the buffers
# left free, that loop crossed the strip twice (-334.5 ps in run
# mgu_top_place_04). The lane stages stay free, between the slices and the bank.
bank_bottom = core.yMin()
bank_top = core.yMin() + to_dbu(50)
make_region("result_bank",
            cells_matching(r"^u_result[./](res_t(data|last|valid)|out_keep|skid_(rows|keep|last|valid)"
                           r"|final_pending|lanes_idle|_\d+_$|g_lane\\?\[\d+\\?\]\.u_buffer[./])"),
            (die.xMin() + third + third // 2, bank_bottom, die.xMin() + 2 * third + third // 2, bank_top))

# Split the channels into bands
# Regions must not overlap, or the placer counts one as a blockage of the
# other. The bands beside the slices are left for the broadcast copies.
spine_band = to_dbu(30)
north_box = (slice_top + to_dbu(2), slice_top + to_dbu(15))
south_box = (spine_top - spine_band, spine_top - to_dbu(2))

# register file and its crossings at the west end of the spine
make_region("register_file",
            cells_matching(r"^(u_(ahb_regs|ahb_gate|config_link|status_link|fabric_reset|core_seen|fabric_link_reset|core_link_reset)[./]"
                           r"|(core|fabric)_link_rst_n\$|core_in_reset\$)"),
            (core.xMin(), core.yMin(), core.xMin() + to_dbu(80), south_box[0] - to_dbu(2)))

# list distributor in the north channel, above the broadcast band
make_region("list_distributor",
            cells_matching(r"^u_(list_dist|list_gate)[./]"),
            (core.xMin(), north_box[1] + to_dbu(2), core.xMax(), core.yMax()))

# The broadcast copies are moved beside their slices after global placement
# (place_copies_top.tcl). As regions they failed: the placer counts every
# fixed cell of the die against each region's free area (GPL-0302), so a
# region smaller than that never converges.

# query state and page ownership at the middle of the spine
# They gather status from every slice and feed the configuration root.
make_region("query_state", cells_matching(r"^u_(query|page_owner|slices_done)[./]"),
            (middle - to_dbu(100), south_box[0] - to_dbu(40), middle + to_dbu(100), south_box[0] - to_dbu(2)))

design.writeDb(target_db)
print(f"floorplan_top: wrote {target_db}")
