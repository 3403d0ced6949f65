# Slice utilization

import argparse

from layout import Check, area, is_physical, is_tap, um

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--target", type=float, default=52.0)
# Three points are about 6% of the core, or 11 um of slice width, which moves
# the strip by 88 um. Beyond that the outline no longer fits its cells.
parser.add_argument("--tolerance", type=float, default=3.0)
args = parser.parse_args()

check = Check("utilization")
block = check.read_block(args.odb, "mgu_slice")

# sum the areas
core = block.getCoreArea()
core_area = um(block, core.dx()) * um(block, core.dy())
if core_area <= 0:
    check.stop("the core has no area")
cells = taps = macros = 0.0
counts = {"cells": 0, "taps": 0, "macros": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += area(block, master)
        counts["macros"] += 1
    elif is_tap(master):
        taps += area(block, master)
        counts["taps"] += 1
    elif not is_physical(master):
        cells += area(block, master)
        counts["cells"] += 1
for kind, count in counts.items():
    if count == 0:
        check.stop(f"the database has no {kind}")

# compare with the target
utilization = 100.0 * (cells + taps + macros) / core_area
check.say(f"cells {cells:.0f} um2 ({counts['cells']}), taps {taps:.0f} um2 ({counts['taps']}), "
          f"macros {macros:.0f} um2 ({counts['macros']}), core {core_area:.0f} um2")
text = f"utilization {utilization:.1f}% (target {args.target}% +- {args.tolerance})"
if abs(utilization - args.target) > args.tolerance:
    check.miss(text)
else:
    check.say(text)
check.finish()
