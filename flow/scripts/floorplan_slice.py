# Slice macro and pin plan

import math
import re
import sys

import odb

PAGE_MASTER = "fakeram_256x64"
BUFFER_MASTER = "fakeregfile_64x64"
ROB_NAME = re.compile(r"rob|reorder", re.IGNORECASE)

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
PIN_LAYER = "M5"
PIN_PITCH = 0.048
PIN_SIZE = (0.024, 0.240)

# The bank band holds the page bank's own cells, with room for the hold buffers
# that the SRAM inputs need at every corner.
BAND_DENSITY = 0.55
BAND_MINIMUM = 8.0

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


def place_row(lines, block, insts, orient, left, bottom, pitch):
    scale = block.getDbUnitsPerMicron()
    for index, inst in enumerate(insts):
        x = left + index * pitch
        lines.append(f"set inst [$block findInst {{{inst.getName()}}}]")
        lines.append(f"$inst setOrient {orient}")
        lines.append(f"$inst setLocation {round(x * scale)} {round(bottom * scale)}")
        lines.append("$inst setPlacementStatus FIRM")
        print(f"floorplan_slice: {inst.getName()} {orient} at ({x:.3f}, {bottom:.3f})")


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

    # Size the rows from the LEF
    page_width = microns(block, pages[0].getMaster().getHeight())
    page_height = microns(block, pages[0].getMaster().getWidth())
    buffer_width = microns(block, buffers[0].getMaster().getHeight())
    buffer_height = microns(block, buffers[0].getMaster().getWidth())
    core_width = core[2] - core[0]

    # Size the bank band from the page bank's cells
    bank = pages[0].getName().split("/")[0]
    bank_area = unit_area(block, bank)
    band = snap(max(BAND_MINIMUM, bank_area / (core_width * BAND_DENSITY)), 0.0, ROW_HEIGHT)
    print(f"floorplan_slice: {bank} holds {bank_area:.0f} um2 of cells, bank band {band:.2f} um")
    page_bottom = core[1] + band
    buffer_bottom = snap(page_bottom + page_height + ROW_HEIGHT / 2, core[1], ROW_HEIGHT)

    # Place the page-bank row, pins facing south
    page_pitch = math.ceil(page_width / SITE_WIDTH) * SITE_WIDTH
    page_left = snap(core[0] + (core_width - 4 * page_pitch) / 2, core[0], SITE_WIDTH)
    place_row(lines, block, pages, "R90", page_left, page_bottom, page_pitch)

    # Place the list-buffer row, pins facing north, reorder buffer at the east end
    buffer_pitch = math.ceil(buffer_width / SITE_WIDTH) * SITE_WIDTH
    buffer_left = snap(core[0] + (core_width - 5 * buffer_pitch) / 2, core[0], SITE_WIDTH)
    place_row(lines, block, buffers + [rob], "R270", buffer_left, buffer_bottom, buffer_pitch)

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
