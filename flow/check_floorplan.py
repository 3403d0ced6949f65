# Slice floorplan and scan check

import argparse
import re
import sys

import odb

UTILIZATION = 52.0
# Cell area grows by about 15% from global placement to routing (repair, hold
# buffers and the clock tree), about 4 points of utilization here, so the
# placed slice may lie 4 points either side of the target.
UTILIZATION_TOLERANCE = 4.0
SCAN_CHAINS = 8
TOP_LAYER = "M6"
NORTH_PORTS = r"(lin_|lcr_)"
SOUTH_PORTS = r"(req_|bank_|rsp_|ret_|fill_|lane_|cfg_|sts_|slice_id|clk_core|rst_core_n|scan_|test_mode)"
CLOCK_WINDOW = 0.05
# The macros stand unrotated with their pins towards a channel (R0 faces
# west, MY east), because turned a quarter they leave a pin without access.
PIN_SIDE = {"R0": "west", "MY": "east"}
MINIMUM_CHANNEL = 6.0
# The row may be lifted by up to four rows to put the pins on the M4 tracks.
SOUTH_EDGE_ROOM = 1.1

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def passed(message):
    print(f"check_floorplan: ok   {message}")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def check_utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += area(block, master)
    utilization = 100.0 * used / core_area
    text = f"utilization {utilization:.1f}% (target {UTILIZATION}% +- {UTILIZATION_TOLERANCE})"
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(text)
    else:
        passed(text)


def check_macros(block, settings):
    die = block.getDieArea()
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 9:
        fail(f"{len(macros)} macros, expected 9")
    core = block.getCoreArea()
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        box = inst.getBBox()
        orient = inst.getOrient()
        side = PIN_SIDE.get(orient)
        if side is None:
            fail(f"{name} ({master}) is {orient}, expected R0 or MY")
        if box.yMin() > die.yMin() + die.dy() / 2:
            fail(f"{name} lies in the north half")
        if um(block, box.yMin() - core.yMin()) > SOUTH_EDGE_ROOM or box.yMin() < core.yMin():
            fail(f"{name} does not stand on the south edge of the core")

        # channel in front of the pins
        if side is not None:
            front = box.xMin() if side == "west" else box.xMax()
            room = None
            for other in macros:
                other_box = other.getBBox()
                if other is inst or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                    continue
                if side == "west" and other_box.xMax() <= front:
                    distance = um(block, front - other_box.xMax())
                elif side == "east" and other_box.xMin() >= front:
                    distance = um(block, other_box.xMin() - front)
                else:
                    continue
                room = distance if room is None else min(room, distance)
            edge = um(block, front - core.xMin()) if side == "west" else um(block, core.xMax() - front)
            room = edge if room is None else min(room, edge)
            if room < MINIMUM_CHANNEL:
                fail(f"{name} has {room:.2f} um in front of its pins, less than {MINIMUM_CHANNEL} um")

        # keep-out
        halo = inst.getHalo()
        if halo is None or um(block, halo.xMin()) < halo_x or um(block, halo.yMin()) < halo_y:
            fail(f"{name} has no keep-out of {halo_x} x {halo_y} um")
    passed(f"{len(macros)} macros checked for orientation, pin channel, edge and keep-out")

    # rows under keep-outs
    for row in block.getRows():
        row_box = row.getBBox()
        for inst in macros:
            box = inst.getBBox()
            x_gap = max(box.xMin() - row_box.xMax(), row_box.xMin() - box.xMax())
            y_gap = max(box.yMin() - row_box.yMax(), row_box.yMin() - box.yMax())
            if um(block, x_gap) < -0.001 and um(block, y_gap) < -0.001:
                fail(f"row {row.getName()} runs under {inst.getName()}")
    passed("no row runs under a macro")


def check_pins(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    wrong = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        pins = term.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        if re.match(NORTH_PORTS, name):
            edge = "north"
        elif re.match(SOUTH_PORTS, name):
            edge = "south"
        else:
            wrong.append(f"{name} has no edge by interface")
            continue
        on_edge = box.yMax() == die.yMax() if edge == "north" else box.yMin() == die.yMin()
        if not on_edge:
            wrong.append(f"{name} not on the {edge} edge")
        if name == "clk_core":
            offset = abs((box.xMin() + box.xMax()) / 2 - middle) / die.dx()
            if offset > CLOCK_WINDOW:
                wrong.append(f"clk_core {offset * 100:.1f}% from the middle of the south edge")
        for pin in pins:
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > 6:
                    wrong.append(f"{name} on {shape.getTechLayer().getName()}")
    for message in wrong[:20]:
        fail(message)
    if not wrong:
        passed("every port on its edge by interface")


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def is_buffer(inst):
    return re.match(r"BUF", inst.getMaster().getName()) is not None


def root_net(net):
    # Walk back through repair buffers to the net that feeds them
    for _ in range(32):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def sinks(net):
    # Collect the loads and ports behind repair buffers
    loads, ports, pending = [], list(net.getBTerms()), [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    ports.extend(output.getBTerms())
                    pending.append(output)
            else:
                loads.append(iterm)
    return loads, ports


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops not swapped to scan, such as {plain[0]}")
    enable = block.findBTerm("scan_en").getNet()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("ICG", "SDFH")):
            net = inst.findITerm("SE").getNet()
            if net is None or root_net(net) != enable:
                fail(f"{inst.getName()} SE is not on scan_en")
                break
    seen = set()
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None:
            fail(f"chain {chain} has no scan ports")
            continue
        net = start.getNet()
        members = []
        while True:
            loads, ports = sinks(net)
            loads = [iterm for iterm in loads
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]
            if end in ports or len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        if end not in sinks(net)[1]:
            fail(f"chain {chain} does not reach scan_out[{chain}] after {len(members)} flops")
            continue
        domains = {clock_root(inst.findITerm("CLK")) for inst in members}
        if len(domains) != 1 or None in domains:
            fail(f"chain {chain} spans clock domains {sorted(str(domain) for domain in domains)}")
        if members and re.search(r"sync", members[-1].getName()):
            fail(f"chain {chain} ends on {members[-1].getName()}")
        passed(f"chain {chain}: {len(members)} flops in {', '.join(str(domain) for domain in domains)}")
    if len(seen) != len(flops):
        fail(f"{len(flops) - len(seen)} scan flops are on no chain")
    else:
        passed(f"all {len(flops)} scan flops on {SCAN_CHAINS} chains")


def check_layers(block, settings):
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {TOP_LAYER}")
    top_level = block.getDataBase().getTech().findLayer(TOP_LAYER).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top_level:
                    fail(f"{net.getName()} has a strap on {layer.getName()}")
                    return
    supply_pins = [term for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")]
    for term in supply_pins:
        layers = {shape.getTechLayer().getName() for pin in term.getBPins() for shape in pin.getBoxes()}
        if layers != {TOP_LAYER}:
            fail(f"supply pin {term.getName()} on {sorted(layers)}, expected {TOP_LAYER}")
    passed(f"routing and supply pins up to {TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    settings = read_config(args.config)
    print(f"check_floorplan: {args.odb}")
    check_utilization(block)
    check_macros(block, settings)
    check_pins(block)
    check_scan(block)
    check_layers(block, settings)
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
