# Slice macro and pin plan

import math
import re
import sys

import odb

PAGE_MASTER = "fakeram_256x64"
BUFFER_MASTER = "fakeregfile_64x64"
ROB_NAME = re.compile(r"rob|reorder", re.IGNORECASE)

SITE_WIDTH = 0.054
PIN_LAYER = "M5"
PIN_PITCH = 0.048
PIN_SIZE = (0.024, 0.240)

ROW_HEIGHT = 0.270
M4_TRACK_OFFSET = 0.012
M4_TRACK_PITCH = 0.048
PIN_CENTRE = 0.060

# Shares of the free core width
PAGE_CHANNEL_SHARE = 0.26
BUFFER_CHANNEL_SHARE = 0.10
REORDER_CHANNEL_SHARE = 0.12
MINIMUM_CHANNEL = 6.0

# Pin groups by edge, as (name pattern, first and last fraction of the edge).
# The spine pins sit on the south edge: fill_, bank_ and rsp_ along the bank
# band, ret_ and lane_ under the reorder buffer at the east end of the
# list-buffer row. scan_in is at the west end and scan_out at the east end, so
# that the top's chain c runs from each slice into the next one east.
SOUTH_PINS = [
    (r"scan_in\[", 0.005, 0.030),
    (r"fill_", 0.035, 0.210),
    (r"bank_", 0.215, 0.280),
    (r"rsp_", 0.285, 0.480),
    (r"clk_core$", 0.500, 0.500),
    (r"(rst_core_n|slice_id|cfg_|sts_|scan_en|test_mode)", 0.520, 0.660),
    (r"req_", 0.665, 0.740),
    (r"(ret_|lane_)", 0.745, 0.965),
    (r"scan_out\[", 0.970, 0.995),
]
NORTH_PINS = [
    (r"(lin_|lcr_)", 0.030, 0.970),
]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def bit_order(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def find_macros(block):
    pages = []
    buffers = []
    rob = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == PAGE_MASTER:
            pages.append(inst)
        elif master == BUFFER_MASTER:
            (rob if ROB_NAME.search(inst.getName()) else buffers).append(inst)
    pages.sort(key=lambda inst: inst.getName())
    buffers.sort(key=lambda inst: inst.getName())
    if len(pages) != 4 or len(buffers) != 4 or len(rob) != 1:
        sys.exit(f"floorplan_slice: expected 4 page macros, 4 list buffers and 1 reorder buffer, "
                 f"found {len(pages)}, {len(buffers)} and {len(rob)}")
    return pages, buffers, rob[0]


def place(lines, block, inst, orient, left, bottom):
    scale = block.getDbUnitsPerMicron()
    lines.append(f"set inst [$block findInst {{{inst.getName()}}}]")
    lines.append(f"$inst setOrient {orient}")
    lines.append(f"$inst setLocation {round(left * scale)} {round(bottom * scale)}")
    lines.append("$inst setPlacementStatus FIRM")
    print(f"floorplan_slice: {inst.getName()} {orient} at ({left:.3f}, {bottom:.3f})")


def unit_area(block, unit):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and inst.getName().startswith(unit + "/"):
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def place_edge(lines, block, die, groups, edge):
    terms = sorted(block.getBTerms(), key=lambda term: bit_order(term.getName()))
    taken = set()
    width = die[2] - die[0]
    y = die[1] if edge == "south" else die[3]
    for pattern, first, last in groups:
        names = [term.getName() for term in terms
                 if term.getName() not in taken and re.match(pattern, term.getName())
                 and term.getSigType() not in ("POWER", "GROUND")]
        if not names:
            sys.exit(f"floorplan_slice: no port matches {pattern} on the {edge} edge")
        start = die[0] + first * width
        span = (last - first) * width
        step = span / len(names) if len(names) > 1 else 0.0
        if len(names) > 1 and step < 2 * PIN_PITCH:
            sys.exit(f"floorplan_slice: {len(names)} pins of {pattern} do not fit in {span:.1f} um")
        for index, name in enumerate(names):
            x = snap(start + (index + 0.5) * step, 0.012, PIN_PITCH)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} "
                         f"-force_to_die_boundary")
            taken.add(name)
        print(f"floorplan_slice: {len(names)} pins of {pattern} on the {edge} edge "
              f"from {start:.1f} um, {step:.3f} um apart")
    return taken


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    core_box = block.getCoreArea()
    die_box = block.getDieArea()
    core = [microns(block, value) for value in
            (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())]
    die = [microns(block, value) for value in
           (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())]
    pages, buffers, rob = find_macros(block)
    lines = ["set block [ord::get_db_block]"]

    # Read the macro sizes from the LEF
    # The macros stand unrotated, because turned a quarter their read-data bit 0
    # has no access point (its pin lies 24 nm from the first M4 ground bar).
    # Their pins are on one long side, so each pair faces a channel of logic.
    page_width = microns(block, pages[0].getMaster().getWidth())
    buffer_width = microns(block, buffers[0].getMaster().getWidth())
    core_width = core[2] - core[0]

    # Share the free width among the channels
    # The page bank's two channels hold its queues and response arbiter, so
    # they get most of the room; the gap between the groups takes the rest.
    macro_width = 4 * page_width + 5 * buffer_width
    free = core_width - macro_width
    shares = {"page": PAGE_CHANNEL_SHARE, "buffer": BUFFER_CHANNEL_SHARE,
              "reorder": REORDER_CHANNEL_SHARE}
    page_channel = snap(free * shares["page"], 0.0, SITE_WIDTH)
    buffer_channel = snap(free * shares["buffer"], 0.0, SITE_WIDTH)
    reorder_channel = snap(free * shares["reorder"], 0.0, SITE_WIDTH)
    gap = free - 2 * page_channel - 2 * buffer_channel - reorder_channel
    if gap < 0 or min(page_channel, buffer_channel, reorder_channel) < MINIMUM_CHANNEL:
        sys.exit(f"floorplan_slice: channels do not fit in {free:.1f} um of free width")
    bank = pages[0].getName().split("/")[0]
    print(f"floorplan_slice: {bank} holds {unit_area(block, bank):.0f} um2 of cells, "
          f"page channels {page_channel:.2f} um, buffer channels {buffer_channel:.2f} um, "
          f"reorder channel {reorder_channel:.2f} um, gap {gap:.2f} um")

    # Place the page bank in two facing pairs at the west end
    # Every macro starts on the site grid, so each step is rounded up to it.
    def step(position, distance):
        return core[0] + math.ceil(round((position + distance - core[0]) / SITE_WIDTH, 6)) * SITE_WIDTH

    # Lift the row onto the M4 track grid
    # The macros' M4 pins sit half a track off the grid at the core's edge,
    # which left a list buffer with pins that detailed routing could not reach
    # (DRT-0255). The lowest row boundary on the grid is four rows up.
    bottom = core[1]
    while abs(round((bottom - M4_TRACK_OFFSET + PIN_CENTRE) / M4_TRACK_PITCH)
              * M4_TRACK_PITCH - (bottom - M4_TRACK_OFFSET + PIN_CENTRE)) > 0.0005:
        bottom += ROW_HEIGHT
        if bottom > core[1] + 20 * ROW_HEIGHT:
            sys.exit("floorplan_slice: no row boundary puts the SRAM pins on the M4 tracks")
    x = core[0]
    for first, second in ((pages[0], pages[1]), (pages[2], pages[3])):
        place(lines, block, first, "MY", x, bottom)
        x = step(x, page_width + page_channel)
        place(lines, block, second, "R0", x, bottom)
        x = step(x, page_width)

    # Place the list buffers in two facing pairs, then the reorder buffer
    # facing east towards the return and lane pins
    x = step(x, gap - 9 * SITE_WIDTH)
    for first, second in ((buffers[0], buffers[1]), (buffers[2], buffers[3])):
        place(lines, block, first, "MY", x, bottom)
        x = step(x, buffer_width + buffer_channel)
        place(lines, block, second, "R0", x, bottom)
        x = step(x, buffer_width)
    place(lines, block, rob, "MY", x, bottom)
    x += buffer_width + reorder_channel
    if x > core[2] + 0.001:
        sys.exit(f"floorplan_slice: the macros end at {x:.3f} um, beyond the core")

    # Place the pins by interface
    taken = place_edge(lines, block, die, SOUTH_PINS, "south")
    taken |= place_edge(lines, block, die, NORTH_PINS, "north")
    left = [term.getName() for term in block.getBTerms()
            if term.getName() not in taken and term.getSigType() not in ("POWER", "GROUND")]
    if left:
        sys.exit(f"floorplan_slice: no edge for the ports {' '.join(left[:10])}")

    with open(sys.argv[2], "w") as plan:
        plan.write("\n".join(lines) + "\n")
    print(f"floorplan_slice: wrote {len(lines)} placements to {sys.argv[2]}")


main()
