# Result pins and result register bank

import argparse

from layout import Check, um

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--revision", choices=("base", "eco"), default="base")
parser.add_argument("--base", default=None,
                    help="routed base database, to which an ECO top's pins are compared one by one")
parser.add_argument("--tolerance", type=float, default=None,
                    help="allowed distance of a bit from its midpoint in um (a 24th of the strip)")
args = parser.parse_args()

check = Check("result_pins")
block = check.read_block(args.odb, "mgu_top")
die = block.getDieArea()
width = die.dx()
third = width / 3
sixth = width / 6

# The planned wire from a bit to either of its pins is a sixth of the strip,
# and a bit may add a quarter of that before the two revisions differ much.
tolerance = args.tolerance if args.tolerance is not None else um(block, width) / 24

# find the result ports
names = ([f"res_tdata[{bit}]" for bit in range(768)] + [f"res_tkeep[{bit}]" for bit in range(96)]
         + ["res_tlast", "res_tvalid", "res_tready"])
terms = []
for name in names:
    term = block.findBTerm(name)
    if term is None:
        check.stop(f"no port {name}")
    terms.append(term)

# Base pins lie in the middle third of the south edge and ECO pins in the
# eastern third, the same order shifted by a third of the strip.
low = die.xMin() + (third if args.revision == "base" else 2 * third)
high = low + third
outside = []
centres = {}
for term in terms:
    pins = term.getBPins()
    if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        check.stop(f"{term.getName()} has no placed pin")
    box = pins[0].getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    centres[term.getName()] = centre
    if box.yMin() != die.yMin():
        outside.append(f"{term.getName()} is not on the south edge")
    elif not low <= centre <= high:
        outside.append(f"{term.getName()} at {um(block, centre):.1f} um")

# An ECO top keeps the base order and pitch, so every pin moves by the same
# whole number of M5 pitches, which lies within one pitch of a third.
if args.base:
    if args.revision != "eco":
        check.stop("--base compares an ECO top with its base, so it needs --revision eco")
    base_block = check.read_block(args.base, "mgu_top")
    base_die = base_block.getDieArea()
    if (base_die.xMin(), base_die.yMin(), base_die.xMax(), base_die.yMax()) != (die.xMin(), die.yMin(), die.xMax(), die.yMax()):
        check.miss("the ECO top's die differs from the base")
    pitch = block.findTrackGrid(block.getTech().findLayer("M5")).getGridPatternX(0)[2]
    shifts = {}
    for term in terms:
        base_term = base_block.findBTerm(term.getName())
        if base_term is None or not base_term.getBPins():
            check.stop(f"the base has no placed pin {term.getName()}")
        base_box = base_term.getBPins()[0].getBBox()
        box = term.getBPins()[0].getBBox()
        if (box.yMin(), box.yMax(), box.dx()) != (base_box.yMin(), base_box.yMax(), base_box.dx()):
            check.miss(f"{term.getName()} changed its shape or edge")
        shifts.setdefault(box.xMin() - base_box.xMin(), []).append(term.getName())
    common = max(shifts, key=lambda value: len(shifts[value]))
    check.say(f"pins moved {um(block, common):.3f} um from the base, a third of the strip is {um(block, third):.3f} um")
    for value, names in shifts.items():
        if value != common:
            check.miss(f"{len(names)} pins moved {um(block, value):.3f} um, such as {names[0]}")
    if common % pitch or abs(common - third) > pitch:
        check.miss(f"the shift of {um(block, common):.3f} um is not a whole number of M5 pitches within one of a third")

span = [um(block, value) for value in (min(centres.values()), max(centres.values()))]
check.say(f"{len(terms)} pins from {span[0]:.1f} to {span[1]:.1f} um, "
          f"{args.revision} window {um(block, low):.1f} to {um(block, high):.1f} um")
for message in outside[:10]:
    check.miss(message)
if len(outside) > 10:
    check.miss(f"{len(outside)} pins outside the window in all")


def is_repeater(inst):
    signals = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return len(signals) == 1 and inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


# Walk back from each output pin through buffers to the cell that launches the bit.
offsets = []
kinds = {"register": 0, "gate": 0}
stages = []
for term in terms:
    if term.getIoType() != "OUTPUT":
        continue
    net = term.getNet()
    count = 0
    inst = None
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            check.stop(f"{term.getName()} has {len(drivers)} drivers on net {net.getName()}")
        inst = drivers[0].getInst()
        if not is_repeater(inst):
            break
        count += 1
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    if inst is None:
        check.stop(f"{term.getName()} is not driven")
    kinds["register" if inst.getMaster().isSequential() else "gate"] += 1
    stages.append(count)
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    pin = centres[term.getName()]
    midway = pin + sixth if args.revision == "base" else pin - sixth
    offsets.append((um(block, centre - midway), term.getName(), inst.getName(), um(block, centre)))

# compare the bank with the midpoints
places = [entry[3] for entry in offsets]
mean_offset = sum(entry[0] for entry in offsets) / len(offsets)
check.say(f"{len(offsets)} output bits launched by {kinds['register']} registers and {kinds['gate']} gates, "
          f"{min(stages)} to {max(stages)} buffers to the pin")
check.say(f"bank from {min(places):.1f} to {max(places):.1f} um, mean {sum(places) / len(places):.1f} um, "
          f"planned mean {sum(places) / len(places) - mean_offset:.1f} um")
far = [entry for entry in offsets if abs(entry[0]) > tolerance]
worst = max(offsets, key=lambda entry: abs(entry[0]))
text = (f"bits from their midpoint: mean {mean_offset:+.1f} um, worst {worst[0]:+.1f} um ({worst[1]} from {worst[2]}), "
        f"{len(far)} of {len(offsets)} beyond {tolerance:.1f} um")
if far:
    check.miss(text)
else:
    check.say(text)
check.finish()
