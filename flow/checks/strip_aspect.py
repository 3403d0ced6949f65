# Strip aspect ratio

import argparse

from layout import Check, um

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
# The height is the chip slot's 270 um. The length is eight slices and seven
# channels, and the slice width may move by about 6% with the utilization
# band, so the ratio is held to 6.0 +- 0.5.
parser.add_argument("--low", type=float, default=5.5)
parser.add_argument("--high", type=float, default=6.5)
args = parser.parse_args()

check = Check("strip_aspect")
block = check.read_block(args.odb, "mgu_top")

# measure the die
die = block.getDieArea()
width = um(block, die.dx())
height = um(block, die.dy())
if width <= 0 or height <= 0:
    check.stop("the die has no area")
ratio = max(width, height) / min(width, height)
text = f"die {width:.1f} x {height:.1f} um, aspect {ratio:.2f}:1 (band {args.low} to {args.high})"
if width < height:
    check.miss(f"the strip is taller than it is wide, {text}")
elif not args.low <= ratio <= args.high:
    check.miss(text)
else:
    check.say(text)
check.finish()
