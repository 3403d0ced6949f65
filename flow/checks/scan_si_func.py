# Proof for the functional mode's false path through the slices' scan outputs
#
# The functional constraints hold scan_en at 0 and declare setup paths
# through u_slice_*/scan_out* false. The exception stands if
#   1. the functional constraints hold scan_en at 0 by case analysis,
#   2. every load of a slice's scan output, through buffers, is the SI pin
#      of a scan flop whose SE comes from the scan_en port through buffers,
#      a scan_out port of the top, or a slice's scan input whose scan_en
#      comes from that port, and in the slice each scan input likewise
#      reaches only SI pins of flops enabled from the slice's scan_en, and
#   3. with SE at 0, each of those scan flops' next state, as its Liberty
#      view gives it, does not depend on SI (checked over every value of
#      its other inputs).
# Then no value that leaves a slice by its scan output is captured in the
# functional mode, and the path has no setup requirement there. The shift
# mode times the same paths at its own clock.

import argparse
import glob
import gzip
import itertools
import os
import re

from layout import Check

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--slice-odb", required=True, help="the slice's final database")
parser.add_argument("--sdc", required=True, help="the functional mode's constraints")
parser.add_argument("--liberty-dir", required=True, help="folder of the cells' Liberty views")
parser.add_argument("--corner", default="SS")
args = parser.parse_args()

check = Check("scan_si_func")

# 1. case analysis on scan_en in the functional constraints
if not os.path.isfile(args.sdc):
    check.stop(f"no constraints at {args.sdc}")
sdc_text = open(args.sdc).read()
held = re.search(r"^\s*set_case_analysis\s+0\s+\[get_ports\s+\{?scan_en\}?\]", sdc_text, re.M)
if not held:
    check.miss(f"{args.sdc} does not hold scan_en at 0 by case analysis")
else:
    check.say("the functional constraints hold scan_en at 0")
if not re.search(r"set_false_path\s+-setup\s+-through\s+\[get_pins\s+\{?u_slice_\*/scan_out\*\}?\]", sdc_text):
    check.miss(f"{args.sdc} has no false path through u_slice_*/scan_out*, which this proof is for")

# 2. structure: the loads of each slice's scan outputs, and their enables
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
flop_masters = set()


def driver_port(iterm, where):
    """The port that drives an input pin through buffers, or None."""
    net = iterm.getNet()
    for _ in range(1000):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None
        master = drivers[0].getInst().getMaster().getName()
        if INVERTERS.match(master):
            check.miss(f"{where}: an inverter ({drivers[0].getInst().getName()}) lies between it and its port")
            return None
        if not BUFFERS.match(master):
            return None
        inputs = [it for it in drivers[0].getInst().getITerms() if it.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def scan_loads(start_net, where, own_inst, accept_block_pin):
    """Loads of a net through buffers: each must be a scan flop's SI whose SE
    comes from the scan_en port, a scan_out port, or a hardened block's pin
    that accept_block_pin allows. Returns the number of loads."""
    stack = [start_net]
    visited = set()
    found = 0
    while stack:
        current = stack.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() != "OUTPUT":
                continue
            found += 1
            if not bterm.getName().startswith("scan_out"):
                check.miss(f"{where} reaches the port {bterm.getName()}")
        for load in current.getITerms():
            if load.isOutputSignal() or load.getSigType() in ("POWER", "GROUND"):
                continue
            inst = load.getInst()
            if own_inst is not None and inst.getName() == own_inst:
                continue
            master = inst.getMaster()
            load_pin = load.getMTerm().getName()
            if BUFFERS.match(master.getName()) and load_pin == "A":
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        stack.append(out.getNet())
                continue
            found += 1
            if master.isBlock():
                if not accept_block_pin(inst, load_pin, where):
                    check.miss(f"{where} reaches {inst.getName()}/{load_pin}, not a scan input")
                continue
            if not (SCAN_FLOP.match(master.getName()) and load_pin == "SI"):
                check.miss(f"{where} reaches {inst.getName()}/{load_pin} ({master.getName()}), not a scan input")
                continue
            flop_masters.add(master.getName())
            enable = inst.findITerm("SE")
            port = driver_port(enable, f"{inst.getName()}/SE") if enable else None
            if port != "scan_en":
                check.miss(f"{where} reaches {inst.getName()}/SI, whose SE comes from {port or 'no port'}, not scan_en")
    return found


# the slice: its scan inputs reach only scan flops enabled from its scan_en
slice_block = check.read_block(args.slice_odb, "mgu_slice")
slice_inputs = 0
for bterm in slice_block.getBTerms():
    if not bterm.getName().startswith("scan_in"):
        continue
    slice_inputs += 1
    if bterm.getNet() is None:
        check.miss(f"the slice's {bterm.getName()} is not connected")
        continue
    if scan_loads(bterm.getNet(), f"mgu_slice {bterm.getName()}", None, lambda *_: False) == 0:
        check.miss(f"the slice's {bterm.getName()} drives nothing")
if slice_inputs == 0:
    check.stop("the slice has no scan input")
check.say(f"the slice's {slice_inputs} scan inputs reach only scan inputs of flops enabled from its scan_en")


# the top: the slices' scan outputs reach only scan inputs
def slice_scan_input(inst, pin, where):
    if not re.fullmatch(r"u_slice_\d+", inst.getName()) or not pin.startswith("scan_in"):
        return False
    enable = inst.findITerm("scan_en")
    port = driver_port(enable, f"{inst.getName()}/scan_en") if enable else None
    if port != "scan_en":
        check.miss(f"{where} reaches {inst.getName()}/{pin}, whose scan_en comes from {port or 'no port'}")
    return True


block = check.read_block(args.odb, "mgu_top")
scan_outputs = 0
loads_seen = 0
for inst in block.getInsts():
    if not re.fullmatch(r"u_slice_\d+", inst.getName()):
        continue
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if not pin.startswith("scan_out"):
            continue
        where = f"{inst.getName()}/{pin}"
        if iterm.getNet() is None:
            check.miss(f"{where} is not connected")
            continue
        scan_outputs += 1
        found = scan_loads(iterm.getNet(), where, inst.getName(), slice_scan_input)
        if found == 0:
            check.miss(f"{where} drives nothing")
        loads_seen += found
if scan_outputs == 0:
    check.stop("no slice scan output found")
check.say(f"{scan_outputs} slice scan outputs reach {loads_seen} loads, scan flops {sorted(flop_masters)}")


# 3. function: next state with SE at 0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def cell_text(master):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", master)
    if not match:
        check.stop(f"cannot name the Liberty view of {master}")
    flavour = FLAVOURS[match.group(2)]
    paths = sorted(glob.glob(os.path.join(args.liberty_dir, f"asap7sc7p5t_SEQ_{flavour}_{args.corner}_nldm_*.lib*")))
    if not paths:
        check.stop(f"no SEQ {flavour} Liberty view at {args.corner} in {args.liberty_dir}")
    opener = gzip.open if paths[-1].endswith(".gz") else open
    with opener(paths[-1], "rt") as handle:
        text = handle.read()
    start = re.search(r"cell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)", text)
    if not start:
        check.stop(f"{master} is not in {paths[-1]}")
    following = re.search(r"\n\s*cell\s*\(", text[start.end():])
    return text[start.end(): start.end() + following.start()] if following else text[start.end():]


def evaluate(expression, values):
    python = expression
    for name in sorted(values, key=len, reverse=True):
        python = re.sub(r"\b" + re.escape(name) + r"\b", "True" if values[name] else "False", python)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if re.search(r"[A-Za-z_]\w*", re.sub(r"\b(True|False|not|and|or)\b", "", python)):
        raise ValueError(f"unknown name in '{expression}'")
    return eval(python, {"__builtins__": {}}, {})


for master in sorted(flop_masters):
    body = cell_text(master)
    state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
    if not state:
        check.miss(f"{master} has no next_state in its Liberty view")
        continue
    expression = state.group(1)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if "SI" not in names or "SE" not in names:
        check.miss(f"{master}'s next state '{expression}' does not name SI and SE")
        continue
    others = [name for name in names if name not in ("SI", "SE")]
    depends_off = False
    depends_on = False
    try:
        for bits in itertools.product([False, True], repeat=len(others)):
            values = dict(zip(others, bits))
            for se, flag in ((False, "off"), (True, "on")):
                low = evaluate(expression, {**values, "SE": se, "SI": False})
                high = evaluate(expression, {**values, "SE": se, "SI": True})
                if low != high:
                    if se:
                        depends_on = True
                    else:
                        depends_off = True
    except ValueError as error:
        check.miss(f"{master}: {error}")
        continue
    if depends_off:
        check.miss(f"{master}'s next state '{expression}' depends on SI with SE at 0")
    elif not depends_on:
        check.miss(f"{master}'s next state '{expression}' never depends on SI, so the reading is wrong")
    else:
        check.say(f"{master}: next state '{expression}' ignores SI with SE at 0 and follows it with SE at 1")

check.finish()
