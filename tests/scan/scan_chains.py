#!/usr/bin/env python3
# Scan chain tracer

import argparse
import gzip
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)|(\S))")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.text = text
        self.scanner = TOKEN.finditer(text)
        self.ahead = None

    def _pull(self):
        for match in self.scanner:
            value = match.group(match.lastindex) if match.lastindex else None
            if value is None:
                continue
            return (value, match.start(match.lastindex), match.end(match.lastindex))
        return (None, len(self.text), len(self.text))

    def peek(self):
        if self.ahead is None:
            self.ahead = self._pull()
        return self.ahead[0]

    def next(self):
        token = self.peek()
        self.ahead = None
        return token

    def take(self):
        self.peek()
        entry = self.ahead
        self.ahead = None
        return entry

    def expect(self, value):
        token, start, _ = self.take()
        if token != value:
            line = self.text.count("\n", 0, start) + 1
            raise NetlistError(f"expected '{value}', found '{token}' at line {line}")
        return token


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    __slots__ = ("master", "name", "pins", "spans")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


def bit_name(name, index):
    if name.startswith("\\"):
        return f"{name} [{index}]"
    return f"{name}[{index}]"


def shown(net):
    return net.lstrip("\\")


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> index) & 1}" for index in range(31, -1, -1)]
    width, rest = text.split("'")
    width = int(width) if width else 32
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:]
    bits = []
    if base == "d":
        value = int(digits)
        bits = [str((value >> index) & 1) for index in range(width - 1, -1, -1)]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xXzZ?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
        bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return [f"1'b{bit}" for bit in bits]


def parse_range(tokens):
    tokens.expect("[")
    msb = int(tokens.next())
    tokens.expect(":")
    lsb = int(tokens.next())
    tokens.expect("]")
    return msb, lsb


def parse_expression(tokens, module):
    # Return the bits MSB first, each with the span of its own text.
    value, start, end = tokens.take()
    if value == "{":
        bits = []
        while True:
            if tokens.peek() == "}":
                tokens.next()
                return bits
            bits.extend(parse_expression(tokens, module))
            if tokens.peek() == ",":
                tokens.next()
    if value is None:
        raise NetlistError("netlist ends inside an expression")
    if value[0].isdigit():
        return [(bit, None) for bit in constant_bits(value)]
    if tokens.peek() == "[":
        tokens.next()
        msb = int(tokens.next())
        if tokens.peek() == ":":
            tokens.next()
            lsb = int(tokens.next())
            tokens.expect("]")
            step = -1 if msb >= lsb else 1
            return [(bit_name(value, index), None) for index in range(msb, lsb + step, step)]
        close = tokens.take()
        if close[0] != "]":
            raise NetlistError(f"bad bit select on {value}")
        return [(bit_name(value, msb), (start, close[2]))]
    bits = module.bits(value)
    if len(bits) == 1:
        return [(bits[0], (start, end))]
    return [(bit, None) for bit in bits]


PARSED = {}


def read_netlist(path):
    if path not in PARSED:
        PARSED[path] = parse_netlist(path)
    return PARSED[path]


def parse_netlist(path):
    try:
        with open(path) as handle:
            text = COMMENTS.sub(lambda match: " " * len(match.group(0)), handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    tokens = Tokens(text)
    modules = {}
    while tokens.peek() is not None:
        if tokens.next() != "module":
            continue
        module = Module(tokens.next())
        modules[module.name] = module
        if tokens.peek() == "(":
            tokens.next()
            while tokens.peek() != ")":
                token = tokens.next()
                if token not in (",",):
                    module.port_order.append(token)
            tokens.next()
        tokens.expect(";")
        parse_body(tokens, module)
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def parse_body(tokens, module):
    while True:
        token = tokens.next()
        if token is None:
            raise NetlistError(f"module {module.name} has no endmodule")
        if token == "endmodule":
            return
        if token in DECLARATIONS:
            width = None
            while tokens.peek() in DECLARATIONS or tokens.peek() in ("signed", "logic"):
                tokens.next()
            if tokens.peek() == "[":
                width = parse_range(tokens)
            while True:
                name = tokens.next()
                if width is not None:
                    module.ranges[name] = width
                if token in ("input", "output", "inout"):
                    module.ports[name] = token
                if tokens.peek() == ",":
                    tokens.next()
                    continue
                tokens.expect(";")
                break
            continue
        if token == "assign":
            left = parse_expression(tokens, module)
            tokens.expect("=")
            right = parse_expression(tokens, module)
            tokens.expect(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for (target, _), (source, _) in zip(left, right):
                module.assigns.append((target, source))
            continue
        master = token
        if tokens.peek() == "#":
            tokens.next()
            skip_group(tokens)
        name = tokens.next()
        if tokens.peek() == "[":
            parse_range(tokens)
        instance = Instance(master, name)
        tokens.expect("(")
        while tokens.peek() != ")":
            if tokens.next() != ".":
                raise NetlistError(f"instance {name} in {module.name} is connected by position")
            pin = tokens.next()
            tokens.expect("(")
            bits = [] if tokens.peek() == ")" else parse_expression(tokens, module)
            tokens.expect(")")
            instance.pins[pin] = [bit for bit, _ in bits]
            instance.spans[pin] = [span for _, span in bits]
            if tokens.peek() == ",":
                tokens.next()
        tokens.next()
        tokens.expect(";")
        module.instances.append(instance)


def skip_group(tokens):
    tokens.expect("(")
    depth = 1
    while depth:
        token = tokens.next()
        if token is None:
            raise NetlistError("netlist ends inside a parameter list")
        depth += {"(": 1, ")": -1}.get(token, 0)


# Cell library view

class Library:
    def __init__(self):
        self.directions = {}
        self.widths = {}
        self.blocks = set()

    def read_models(self, path):
        for name, ports in read_model_ports(path).items():
            self.directions[name] = {port: direction for port, (direction, _) in ports.items()}
            self.widths[name] = {port: width for port, (_, width) in ports.items()}

    def add_block(self, module):
        self.directions[module.name] = dict(module.ports)
        self.widths[module.name] = {port: len(module.bits(port)) for port in module.ports}

    def pin_bits(self, master, pin, count):
        width = self.widths.get(master, {}).get(pin, 1)
        if count != width:
            raise NetlistError(f"{master}/{pin} has {width} bits but is given {count}")
        return [pin if width == 1 else f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


def read_model_ports(path):
    # Read only the port declarations, since cell bodies hold expressions.
    with open(path) as handle:
        text = COMMENTS.sub(" ", handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        ports = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*([^;()]+);", match.group(2)):
            direction, msb, lsb, names = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        modules[match.group(1)] = ports
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def is_buffer(master):
    return re.match(r"(BUF|HB|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


# Connectivity of one module

class Graph:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        self.assign_targets = defaultdict(list)
        self.assign_source = {}
        self.output_bits = set()
        self.input_bits = set()
        self.pin_net = []
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "output":
                    self.output_bits.add(bit)
                else:
                    self.input_bits.add(bit)
        for index, instance in enumerate(module.instances):
            directions = library.directions.get(instance.master)
            if directions is None:
                raise NetlistError(f"no model for {instance.master} (instance {shown(instance.name)})")
            nets = {}
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise NetlistError(f"{instance.master} has no pin {pin} (instance {shown(instance.name)})")
                for pin_bit, net in zip(library.pin_bits(instance.master, pin, len(bits)), bits):
                    nets[pin_bit] = net
                    if directions[pin] == "output":
                        self.drivers[net] = (index, pin_bit)
                    else:
                        self.loads[net].append((index, pin_bit))
            self.pin_net.append(nets)
        for target, source in module.assigns:
            self.assign_targets[source].append(target)
            self.assign_source[target] = source

    def net(self, index, pin):
        return self.pin_net[index].get(pin)

    def forward(self, start):
        # Collect scan sinks behind buffers, inverters and assigns, each with
        # the inversion parity of its path.
        sinks = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_bits and net.startswith("scan_out["):
                sinks.append(("port", net, parity))
            for target in self.assign_targets.get(net, ()):
                pending.append((target, parity))
            for index, pin in self.loads.get(net, ()):
                master = self.module.instances[index].master
                if pin == "SI":
                    sinks.append(("flop", index, parity))
                elif master in self.library.blocks and re.match(r"scan_in\[\d+\]$", pin):
                    sinks.append(("block", (index, pin), parity))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    output = self.net(index, "Y")
                    if output is not None:
                        pending.append((output, parity ^ is_inverter(master)))
                elif re.match(r"AND\d", master) and self.gated_by_enable(index, pin):
                    output = self.net(index, "Y")
                    if output is not None:
                        pending.append((output, parity))
        return sinks

    def gated_by_enable(self, index, pin):
        # An AND whose other inputs all come from scan_en passes the chain in
        # shift, as the gates on the top's scan_out pins do.
        others = [name for name, direction in self.library.directions[self.module.instances[index].master].items()
                  if direction == "input" and name != pin]
        for other in others:
            net = self.net(index, other)
            if net is None or self.backward(net, False) != ("scan_en", 0):
                return False
        return bool(others)

    def backward(self, net, through_gates):
        # Follow a net back to a port through buffers, inverters and assigns,
        # and through clock gates for clocks.
        parity = 0
        for _ in range(256):
            if net in self.input_bits:
                return net, parity
            if net.startswith("1'b"):
                return net, parity
            if net in self.assign_source:
                net = self.assign_source[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven", parity
            index, pin = driver
            master = self.module.instances[index].master
            if is_buffer(master) or is_inverter(master):
                parity ^= is_inverter(master)
                net = self.net(index, "A")
            elif through_gates and master.startswith("ICG") and pin == "GCLK":
                net = self.net(index, "CLK")
            else:
                return f"{shown(self.module.instances[index].name)}/{pin} ({master})", parity
            if net is None:
                return "unconnected", parity
        return "a loop", parity


def scan_flops(graph):
    flops = []
    for index, instance in enumerate(graph.module.instances):
        pins = graph.library.directions[instance.master]
        if "SI" in pins and ("QN" in pins or "Q" in pins):
            flops.append(index)
    return flops


def trace_module(graph, chain_count, block_chains, log):
    # Walk every chain from scan_in[c] and collect its elements.
    module = graph.module
    chains = []
    faults = []
    on_chain = {}
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        if start not in graph.input_bits:
            faults.append(f"chain {chain}: the design has no port {start}")
            chains.append(None)
            continue
        net = start
        length = 0
        own = 0
        parity = 0
        elements = []
        roots = set()
        end = None
        while True:
            sinks = graph.forward(net)
            if len(sinks) != 1:
                where = elements[-1][1] if elements else start
                if not sinks:
                    faults.append(f"chain {chain}: dead end after {where} (net {shown(net)} reaches no scan input or scan_out)")
                else:
                    names = ", ".join(describe_sink(graph, sink) for sink in sinks[:4])
                    faults.append(f"chain {chain}: fork after {where} (net {shown(net)} feeds {len(sinks)} scan inputs: {names})")
                break
            kind, target, path_parity = sinks[0]
            parity ^= path_parity
            if kind == "port":
                end = target
                break
            if kind == "flop":
                instance = module.instances[target]
                if target in on_chain:
                    faults.append(f"chain {chain}: loop at {shown(instance.name)}, already on chain {on_chain[target]}")
                    break
                on_chain[target] = chain
                length += 1
                own += 1
                output_pin = "QN" if "QN" in instance.pins else "Q"
                parity ^= output_pin == "QN"
                root = graph.backward(graph.net(target, "CLK"), True)
                roots.add(root)
                elements.append(("flop", shown(instance.name)))
                net = graph.net(target, output_pin)
                if net is None:
                    faults.append(f"chain {chain}: {shown(instance.name)} has no output net")
                    break
                continue
            index, pin = target
            instance = module.instances[index]
            slice_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = block_chains[instance.master][slice_chain]
            if inner is None:
                faults.append(f"chain {chain}: enters {shown(instance.name)} on its broken chain {slice_chain}")
                break
            exit_index = int(re.search(r"\[(\d+)\]", inner["end"]).group(1))
            if exit_index != slice_chain:
                faults.append(f"chain {chain}: enters {shown(instance.name)} on scan_in[{slice_chain}] and leaves on {inner['end']}")
            length += inner["length"]
            parity ^= inner["parity"]
            for inner_root in inner["roots"]:
                root_pin = inner_root[0]
                net_outside = graph.net(index, root_pin) if root_pin in graph.pin_net[index] else None
                if net_outside is None:
                    roots.add((f"{shown(instance.name)}/{root_pin}", inner_root[1]))
                else:
                    outer, outer_parity = graph.backward(net_outside, True)
                    roots.add((outer, outer_parity ^ inner_root[1]))
            elements.append(("block", f"{shown(instance.name)} chain {slice_chain} ({inner['length']} flops)"))
            net = graph.net(index, inner["end"])
            if net is None:
                faults.append(f"chain {chain}: {shown(instance.name)}/{inner['end']} is not connected")
                break
        if end is None:
            chains.append(None)
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: runs from {start} to {end}")
        if length == 0:
            faults.append(f"chain {chain}: holds no flop")
        if len(roots) != 1:
            faults.append(f"chain {chain}: clocked from {len(roots)} roots: {sorted(roots)[:4]}")
        elif next(iter(roots))[1]:
            faults.append(f"chain {chain}: clocked from an inverted {next(iter(roots))[0]}")
        domain = next(iter(roots))[0] if roots else "none"
        chains.append({"length": length, "own": own, "parity": parity, "end": end, "roots": roots,
                       "domain": domain, "elements": elements})
        log(f"chain {chain}: {length} flops ({own} in {module.name}), parity {parity}, clock {domain}, "
            f"first {elements[0][1] if elements else '-'}, last {elements[-1][1] if elements else '-'}")

    # Check that every scan flop sits on a chain
    flops = scan_flops(graph)
    stray = [index for index in flops if index not in on_chain]
    if stray:
        names = ", ".join(shown(module.instances[index].name) for index in stray[:5])
        faults.append(f"{len(stray)} of {len(flops)} scan flops are on no chain, e.g. {names}")

    # Check the test enables of flops and clock gates
    enables = {}
    bad_enable = []
    gates = [index for index, instance in enumerate(module.instances) if instance.master.startswith("ICG")]
    for index in flops + gates:
        net = graph.net(index, "SE")
        if net is None:
            bad_enable.append(f"{shown(module.instances[index].name)} (SE open)")
            continue
        if net not in enables:
            enables[net] = graph.backward(net, False)
        root, parity = enables[net]
        if root != "scan_en" or parity:
            bad_enable.append(f"{shown(module.instances[index].name)} (SE from {'inverted ' if parity else ''}{root})")
    if bad_enable:
        faults.append(f"{len(bad_enable)} scan flops or clock gates without scan_en on SE, e.g. {', '.join(bad_enable[:5])}")
    log(f"{len(flops)} scan flops, {len(gates)} clock gates, all SE pins checked against scan_en")
    return chains, faults, len(flops)


def describe_sink(graph, sink):
    kind, target, _ = sink
    if kind == "flop":
        return shown(graph.module.instances[target].name)
    if kind == "block":
        return f"{shown(graph.module.instances[target[0]].name)}/{target[1]}"
    return target


def read_chain_report(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) domain \S+ (?:top )?flops (\d+)", line)
            if not match:
                raise NetlistError(f"{path} line {number} is not a chain line: {line.strip()[:80]}")
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise NetlistError(f"{path} lists no chain lengths")
    return lengths


# Commands

def load_design(args, library, log):
    modules = {}
    if args.slice:
        log(f"reading {args.slice}")
        modules.update(read_netlist(args.slice))
    if args.top:
        log(f"reading {args.top}")
        modules.update(read_netlist(args.top))
    top_name = args.design
    if top_name not in modules:
        raise NetlistError(f"no module {top_name} in the netlists")
    if args.slice and args.design != "mgu_slice":
        block = modules["mgu_slice"]
        library.add_block(block)
        library.blocks.add("mgu_slice")
    return modules, top_name


def command_trace(args):
    def log(message):
        print(f"scan trace: {message}", flush=True)

    library = Library()
    for path in args.models:
        library.read_models(path)
    modules, top_name = load_design(args, library, log)
    faults = []
    block_chains = {}
    if "mgu_slice" in library.blocks:
        log("tracing the slice netlist")
        graph = Graph(modules["mgu_slice"], library)
        chains, slice_faults, _ = trace_module(graph, 8, {}, lambda message: log(f"slice {message}"))
        block_chains["mgu_slice"] = chains
        faults += [f"slice {fault}" for fault in slice_faults]
    log(f"tracing {top_name}")
    graph = Graph(modules[top_name], library)
    chains, top_faults, flop_count = trace_module(graph, args.chains, block_chains, log)
    faults += top_faults

    # Compare with the stitch report
    # The report counts only the flops that the stitch placed on a chain,
    # not those inside the blocks.
    if args.chain_report:
        reported = read_chain_report(args.chain_report)
        for chain, length in sorted(reported.items()):
            traced = chains[chain]["own"] if chain < len(chains) and chains[chain] else None
            if traced != length:
                faults.append(f"chain {chain}: {traced} flops of {top_name} traced, {length} in {args.chain_report}")
        log(f"lengths compared with {args.chain_report} for chains {sorted(reported)}")

    # List the chain lengths
    log("chain  domain      flops  in blocks  own")
    for index, chain in enumerate(chains):
        if chain:
            log(f"{index:5d}  {chain['domain']:10s} {chain['length']:6d}  {chain['length'] - chain['own']:9d}  {chain['own']:5d}")
        else:
            log(f"{index:5d}  broken")
    longest = max((chain["length"] for chain in chains if chain), default=0)
    log(f"one load takes {longest} shift cycles, {longest * 10 / 1000:.1f} us at 100 MHz")

    # Check the balance of the core chains
    core = [chain["length"] for chain in chains if chain and chain["domain"] == "clk_core"]
    if not core:
        faults.append("balance: no core chain traced")
    else:
        mean = sum(core) / len(core)
        excess = 100 * (max(core) - mean) / mean
        log(f"balance: longest core chain {max(core)} flops, mean of {len(core)} core chains {mean:.0f}, "
            f"{excess:.2f}% above the mean (limit {args.balance_limit:g}%)")
        if excess > args.balance_limit:
            faults.append(f"balance: the longest core chain is {excess:.2f}% above the mean of the core chains, "
                          f"more than {args.balance_limit:g}%")

    total = sum(chain["length"] for chain in chains if chain)
    log(f"{total} flops on {sum(1 for chain in chains if chain)} chains")
    if args.expect:
        with open(args.expect, "w") as handle:
            for index, chain in enumerate(chains):
                if chain:
                    handle.write(f"chain {index} flops {chain['length']} parity {chain['parity']} domain {chain['domain']}\n")
                else:
                    handle.write(f"chain {index} broken\n")
    if args.bench:
        write_bench(args.bench, modules[top_name], args.chains)
    for fault in faults:
        print(f"scan trace: FAULT {fault}", flush=True)
    if faults:
        print(f"scan trace: FAIL with {len(faults)} faults", flush=True)
        return 1
    print("scan trace: PASS", flush=True)
    return 0


def write_bench(path, module, chain_count):
    held_high = {"scan_en", "test_mode", "rst_core_n", "rst_fabric_n"}
    clocks = {"clk_core", "clk_fabric"}
    lines = [
        "// Scan shift bench top",
        "",
        "module scan_bench (",
        "  input  logic clk,",
        f"  input  logic [{chain_count - 1}:0] scan_in,",
        f"  output logic [{chain_count - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        width = len(module.bits(port))
        if port in clocks:
            value = "clk"
        elif port in held_high:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    missing = {"scan_en", "test_mode", "scan_in", "scan_out"} - set(module.ports)
    if missing:
        raise NetlistError(f"{module.name} lacks the ports {sorted(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def command_models(args):
    # Write the clock gate models that read_liberty leaves out, checking
    # each gate's state table first, and empty modules for physical cells.
    used = set()
    for path in args.netlists:
        for module in read_netlist(path).values():
            used.update(instance.master for instance in module.instances)
    known = set()
    for path in args.models:
        known.update(read_model_ports(path))
    known.update(args.blocks)
    library_text = ""
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            library_text += handle.read()
    lines = ["// Cells that read_liberty leaves out", ""]
    missing = []
    for master in sorted(used - known):
        if master.startswith("ICG"):
            if not clock_gate_matches(library_text, master):
                missing.append(f"{master} (no state table of the expected form)")
                continue
            lines += [
                f"module {master} (CLK, ENA, SE, GCLK);",
                "  input CLK;",
                "  input ENA;",
                "  input SE;",
                "  output GCLK;",
                "  reg enable_latched;",
                "  always @*",
                "    if (!CLK)",
                "      enable_latched = ENA | SE;",
                "  assign GCLK = CLK & enable_latched;",
                "endmodule",
                "",
            ]
        elif all_unconnected(args.netlists, master):
            lines += [f"module {master} ();", "endmodule", ""]
        else:
            missing.append(master)
    if missing:
        print(f"scan models: no model for {', '.join(missing)}", flush=True)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan models: {len(used)} masters in use, {len(used - known)} written to {args.out}", flush=True)
    return 0


def clock_gate_matches(library_text, master):
    # The model below is a latch open while CLK is low, so the Liberty state
    # table must say exactly that.
    start = library_text.find(f"cell ({master})")
    if start < 0:
        return False
    end = library_text.find("\n  cell (", start + 1)
    body = re.sub(r"\\\n|\s+", "", library_text[start:end if end > 0 else len(library_text)])
    table = 'statetable("CLKENASE","IQ"){table:"LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N";}'
    return table in body and 'state_function:"CLK&IQ"' in body


def all_unconnected(paths, master):
    for path in paths:
        for module in read_netlist(path).values():
            for instance in module.instances:
                if instance.master == master and instance.pins:
                    return False
    return True


def command_break(args):
    # Swap one scan link in a copy of the netlist. A flop on the chain takes
    # its own output as scan input and drops out, or a block's scan inputs
    # of two chains trade places.
    library = Library()
    for path in args.models:
        library.read_models(path)
    modules, top_name = load_design(args, library, lambda message: print(f"scan break: {message}", flush=True))
    path = args.top if args.top else args.slice
    module = modules[top_name]
    graph = Graph(module, library)
    net = f"scan_in[{args.chain}]"
    elements = []
    for _ in range(200000):
        sinks = graph.forward(net)
        if len(sinks) != 1 or sinks[0][0] == "port":
            break
        kind, target, _ = sinks[0]
        elements.append((kind, target))
        if kind == "flop":
            instance = module.instances[target]
            net = graph.net(target, "QN" if "QN" in instance.pins else "Q")
        else:
            index, pin = target
            net = graph.net(index, pin.replace("scan_in", "scan_out"))
    if len(elements) < 2:
        raise NetlistError(f"chain {args.chain} has fewer than two elements to break")
    middle = len(elements) // 2
    kind, target = elements[middle]
    with open(path) as handle:
        text = handle.read()
    if kind == "flop":
        following = elements[middle + 1] if middle + 1 < len(elements) else None
        if following is None or following[0] != "flop":
            raise NetlistError("no flop pair to swap in the middle of the chain")
        first = module.instances[target]
        second = module.instances[following[1]]
        spans = [first.spans["SI"][0], second.spans["SI"][0]]
        message = f"chain {args.chain}: scan inputs of {shown(first.name)} and {shown(second.name)} swapped, so {shown(first.name)} leaves the chain"
    else:
        index, pin = target
        instance = module.instances[index]
        other = (args.chain + 1) % 8
        bits = library.pin_bits(instance.master, "scan_in", len(instance.pins["scan_in"]))
        spans = [instance.spans["scan_in"][bits.index(f"scan_in[{args.chain}]")],
                 instance.spans["scan_in"][bits.index(f"scan_in[{other}]")]]
        message = f"chain {args.chain}: {shown(instance.name)}/scan_in[{args.chain}] and scan_in[{other}] swapped"
    if None in spans:
        raise NetlistError("the link to swap is not written bit by bit in the netlist")
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_text = text[first_start:first_end]
    second_text = text[second_start:second_end]
    text = text[:first_start] + second_text + text[first_end:second_start] + first_text + text[second_end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan break: {message}; written to {args.out}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace, model and break scan chains in a gate netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--netlists", nargs="+", required=True)
    models.add_argument("--models", nargs="+", required=True)
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--blocks", nargs="*", default=[])
    models.add_argument("--out", required=True)

    for name in ("trace", "break"):
        command = commands.add_parser(name)
        command.add_argument("--design", required=True)
        command.add_argument("--top")
        command.add_argument("--slice")
        command.add_argument("--models", nargs="+", required=True)
        command.add_argument("--chains", type=int, required=True)
        if name == "trace":
            command.add_argument("--expect")
            command.add_argument("--bench")
            command.add_argument("--chain-report")
            command.add_argument("--balance-limit", type=float, default=15.0,
                                 help="percent by which the longest core chain may exceed their mean")
        else:
            command.add_argument("--chain", type=int, required=True)
            command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        return {"models": command_models, "trace": command_trace, "break": command_break}[args.command](args)
    except (NetlistError, OSError) as error:
        print(f"scan {args.command}: ERROR {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
