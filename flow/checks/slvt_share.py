# SLVT share of the cells

import argparse
import re

from layout import Check, is_physical

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--limit", type=float, default=28.0)
args = parser.parse_args()

check = Check("slvt_share")
block = check.read_block(args.odb, args.design)

# Count every standard cell, ties and clock cells included, and leave out
# taps, fill and decaps, which carry no logic.
flavours = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_physical(master):
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master.getName())
    if match is None:
        check.stop(f"{inst.getName()} uses {master.getName()}, which has no ASAP7 flavour suffix")
    flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
total = sum(flavours.values())
if total == 0:
    check.stop("the database has no standard cells")

# compare with the limit
share = 100.0 * flavours.get("SL", 0) / total
check.say("cells by flavour: " + ", ".join(f"{name} {count}" for name, count in sorted(flavours.items())))
text = f"SLVT {flavours.get('SL', 0)} of {total} cells, {share:.1f}% (limit {args.limit}%)"
if share > args.limit:
    check.miss(text)
else:
    check.say(text)
check.finish()
