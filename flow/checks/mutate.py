# Bad copies of a database

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--change", required=True,
                    choices=("slvt", "channel", "order", "aspect", "result_pin"))
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def find_slice(index):
    inst = block.findInst(f"u_slice_{index}")
    if inst is None:
        sys.exit(f"mutate: no u_slice_{index}")
    return inst


def move(inst, x, y):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)


# swap a third of the LVT cells to SLVT
if args.change == "slvt":
    masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
    cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    wanted = len(cells) // 3
    swapped = 0
    for inst in cells:
        fast = masters.get(re.sub(r"_L$", "_SL", inst.getMaster().getName()))
        if fast is not None and inst.swapMaster(fast):
            swapped += 1
        if swapped >= wanted:
            break
    print(f"mutate: {swapped} cells swapped to SLVT")

# move the eastern four slices 6 um east, widening one channel to 16 um
elif args.change == "channel":
    for index in range(4, 8):
        inst = find_slice(index)
        x, y = inst.getLocation()
        move(inst, x + 6 * dbu, y)
    print("mutate: u_slice_4 to u_slice_7 moved 6 um east")

# swap the places of two neighbouring slices
elif args.change == "order":
    west, east = find_slice(2), find_slice(3)
    west_place, east_place = west.getLocation(), east.getLocation()
    move(west, *east_place)
    move(east, *west_place)
    print("mutate: u_slice_2 and u_slice_3 swapped")

# make the strip 400 um tall
elif args.change == "aspect":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + 400 * dbu))
    print("mutate: die 400 um tall")

# move res_tdata[0] to the west end of the south edge
elif args.change == "result_pin":
    term = block.findBTerm("res_tdata[0]")
    old = term.getBPins()[0]
    box = old.getBBox()
    layer = old.getBoxes()[0].getTechLayer()
    odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, 20 * dbu, box.yMin(), 20 * dbu + box.dx(), box.yMax())
    pin.setPlacementStatus("LOCKED")
    print("mutate: res_tdata[0] moved to x = 20 um")

odb.write_db(database, args.out)
print(f"mutate: wrote {args.out}")
