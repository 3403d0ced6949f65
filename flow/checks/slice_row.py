# Slice row and channels

import argparse

from layout import Check, slices, um

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit", type=float, default=10.0)
args = parser.parse_args()

check = Check("slice_row")
block = check.read_block(args.odb, "mgu_top")

# find the eight slices
found = slices(block)
if sorted(found) != list(range(8)):
    check.stop(f"expected u_slice_0 to u_slice_7, found {sorted(found)}")
for index, inst in sorted(found.items()):
    if not inst.getMaster().isBlock():
        check.stop(f"u_slice_{index} is not a hardened block")
    if not inst.isPlaced():
        check.stop(f"u_slice_{index} is not placed")
boxes = [found[index].getBBox() for index in range(8)]

# one row, in index order from west to east
bottoms = {box.yMin() for box in boxes}
if len(bottoms) != 1:
    check.miss(f"the slices are not in one row (bottoms at {sorted(um(block, y) for y in bottoms)} um)")
for index in range(7):
    if boxes[index + 1].xMin() <= boxes[index].xMin():
        check.miss(f"u_slice_{index + 1} is not east of u_slice_{index}")
check.say("order west to east: " + " ".join(f"u_slice_{index}@{um(block, boxes[index].xMin()):.1f}" for index in range(8)))

# measure the channels
channels = [um(block, boxes[index + 1].xMin() - boxes[index].xMax()) for index in range(7)]
check.say("channels (um): " + " ".join(f"{width:.2f}" for width in channels))
for index, width in enumerate(channels):
    if width < 0:
        check.miss(f"u_slice_{index} and u_slice_{index + 1} overlap by {-width:.2f} um")
widest = max(channels)
text = f"widest channel {widest:.2f} um (limit {args.limit} um)"
if widest > args.limit:
    check.miss(text)
else:
    check.say(text)
check.finish()
