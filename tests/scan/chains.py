#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
TYPE_WORDS = ("wire", "logic", "reg", "signed", "unsigned", "var", "tri")

# cell families by the name before the drive strength
BUFFERS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")
PLAIN_FLOPS = re.compile(r"^(DFF|ASYNC_DFF)")
CLOCK_GATES = re.compile(r"^ICG")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")

# A gate passes the chain when all its other inputs follow scan_en, which is 1 in shift:
# family, value that the other inputs must have, and whether the gate inverts.
SCAN_GATE = re.compile(r"^(AND|NAND|OR|NOR)[2-5]x")
SCAN_GATES = {"AND": (1, False), "NAND": (1, True), "OR": (0, False), "NOR": (0, True)}

TILE = "mdet_tile"
TILE_INDEX_BITS = 4

# The kit's scan flops shift SI while SE is 1.
SCAN_ENABLE_PIN = "SE"
SCAN_ENABLE_PORT = "scan_en"
EDGES = {"posedge": "rise", "negedge": "fall"}
OTHER_EDGE = {"rise": "fall", "fall": "rise"}


class TraceError(Exception):
    pass


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.edges = {}


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}
        self.bits = {}


# structural Verilog as the router writes it, and the port lists of cell and macro models
class Reader:
    def __init__(self, path, bodies):
        self.path = path
        self.text = Path(path).read_text()
        self.items = []
        for match in TOKEN.finditer(self.text):
            if match.lastgroup != "space":
                value = match.group()
                self.items.append((match.lastgroup, value[1:] if match.lastgroup == "escaped" else value, match.start()))
        self.position = 0
        self.bodies = bodies
        self.modules = {}

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None, len(self.text))

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def fail(self, message):
        line = self.text.count("\n", 0, self.peek()[2]) + 1
        raise TraceError(f"{self.path}:{line}: {message}")

    def expect(self, value):
        if self.peek()[1] != value:
            self.fail(f"expected '{value}', found '{self.peek()[1]}'")
        self.take()

    def read(self):
        while self.peek()[0] is not None:
            if self.take()[1] == "module":
                self.read_module()
        return self.modules

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.take()[1]
        self.expect(":")
        lsb = self.take()[1]
        self.expect("]")
        if not (msb.isdigit() and lsb.isdigit()):
            self.fail(f"range [{msb}:{lsb}] is not numeric")
        return int(msb), int(lsb)

    def read_declaration(self, module, direction):
        while self.peek()[1] in TYPE_WORDS:
            self.take()
        width = self.read_range()
        while True:
            kind, name, _ = self.take()
            if kind not in ("word", "escaped"):
                self.fail("name expected in a declaration")
            module.widths[name] = width
            if direction:
                module.ports[name] = direction
            if self.peek()[1] == "," and self.peek(1)[0] in ("word", "escaped") and self.peek(1)[1] not in DIRECTIONS:
                self.take()
                continue
            return

    def read_module(self):
        name = self.take()[1]
        module = Module(name, self.path)
        self.modules[name] = module
        if not self.bodies:
            self.skip_module(module)
            return
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.read_declaration(module, self.take()[1])
                elif self.take()[0] not in ("word", "escaped"):
                    self.fail("port name expected")
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            kind, value, _ = self.peek()
            if value is None:
                self.fail(f"module {name} has no endmodule")
            if value == "endmodule":
                self.take()
                return
            if value in DIRECTIONS or value == "wire":
                self.take()
                self.read_declaration(module, None if value == "wire" else value)
                self.expect(";")
            elif value == "assign":
                self.take()
                target = self.read_expression(module)
                self.expect("=")
                source = self.read_expression(module)
                self.expect(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                module.assigns.extend(zip(target, source))
            elif kind in ("word", "escaped") and self.peek(1)[0] in ("word", "escaped") and self.peek(2)[1] == "(":
                self.read_instance(module)
            else:
                self.fail(f"statement not understood at '{value}'")

    # a model: only its port directions are read
    def skip_module(self, module):
        while True:
            value = self.peek()[1]
            if value is None:
                self.fail(f"module {module.name} has no endmodule")
            self.take()
            if value == "endmodule":
                return
            if value in DIRECTIONS:
                self.read_declaration(module, value)
            elif value in EDGES and self.peek()[0] == "word":
                module.edges[self.peek()[1]] = EDGES[value]

    def read_expression(self, module):
        kind, value, _ = self.take()
        if value == "{":
            nets = []
            while True:
                nets.extend(self.read_expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return nets
                if separator != ",":
                    self.fail("',' or '}' expected in a concatenation")
        if kind == "number":
            match = re.match(r"(\d*)'[sS]?[bB]([01xXzZ_]+)$", value)
            if not match:
                self.fail(f"constant {value} is not binary")
            digits = match.group(2).replace("_", "").lower()
            width = int(match.group(1) or len(digits))
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if kind not in ("word", "escaped"):
            self.fail(f"net expected, found '{value}'")
        if self.peek()[1] != "[":
            return bits(value, module.widths.get(value))
        self.take()
        msb = self.take()[1]
        if self.peek()[1] == ":":
            self.take()
            lsb = self.take()[1]
            self.expect("]")
            return bits(value, (int(msb), int(lsb)))
        self.expect("]")
        return [f"{value}[{msb}]"]

    def read_instance(self, module):
        cell = self.take()[1]
        _, name, start = self.take()
        instance = Instance(cell, name, start)
        self.expect("(")
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.read_expression(module)
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        instance.end = self.peek()[2]
        self.expect(";")
        module.instances.append(instance)


# one netlist module, its nets and the pin directions of every cell in it
class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.by_name = {}
        self.clocks = {}
        missing = set()
        for instance in module.instances:
            self.by_name[instance.name] = instance
            model = cells.get(instance.cell)
            if model is None:
                missing.add(instance.cell)
                continue
            for pin, nets in instance.pins.items():
                if pin not in model.ports:
                    raise TraceError(f"{instance.name}: {instance.cell} has no pin {pin}")
                pin_bits = bits(pin, model.widths.get(pin))
                if nets and len(pin_bits) != len(nets):
                    raise TraceError(f"{instance.name}.{pin}: {len(nets)} nets on {len(pin_bits)} bits")
                for pin_bit, net in zip(pin_bits, nets):
                    instance.bits[pin_bit] = net
                    if model.ports[pin] == "output":
                        self.add_driver(net, (instance, pin_bit))
        if missing:
            raise TraceError(f"{module.path}: no model for {', '.join(sorted(missing))}")
        for name, direction in module.ports.items():
            if direction == "input":
                for net in bits(name, module.widths.get(name)):
                    self.add_driver(net, ("port", net))
        for target, source in module.assigns:
            self.add_driver(target, ("assign", source))

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise TraceError(f"{self.module.name}: net {net} has two drivers")
        self.drivers[net] = driver

    def pin_net(self, instance, pin):
        if pin not in instance.bits:
            raise TraceError(f"{instance.name}.{pin} is not connected")
        return instance.bits[pin]

    def driver(self, net):
        if net not in self.drivers:
            raise TraceError(f"net {net} has no driver")
        return self.drivers[net]

    # net behind buffers and inverters, with the polarity between
    def behind_buffers(self, net):
        inverted = False
        for _ in range(len(self.drivers) + 1):
            if net.startswith("1'b"):
                return net, inverted
            instance, pin = self.driver(net)
            if instance == "assign":
                net = pin
            elif instance != "port" and (BUFFERS.match(instance.cell) or INVERTERS.match(instance.cell)):
                inverted ^= bool(INVERTERS.match(instance.cell))
                net = self.pin_net(instance, "A")
            else:
                return net, inverted
        raise TraceError(f"loop of buffers at {net}")

    def scan_enable_value(self, net):
        try:
            source, inverted = self.behind_buffers(net)
        except TraceError:
            return None
        return int(not inverted) if source == "scan_en" else None

    def tie_value(self, net):
        source, inverted = self.behind_buffers(net)
        if source.startswith("1'b"):
            return None if source[3] not in "01" else int(source[3]) ^ inverted
        instance, _ = self.driver(source)
        if instance in ("port", "assign"):
            return None
        if TIE_HIGH.match(instance.cell):
            return 1 ^ inverted
        if TIE_LOW.match(instance.cell):
            return inverted
        return None

    # clock port behind a clock pin, through the tree and its clock gates, and whether the tree inverts
    def clock_port(self, net):
        path = []
        inverted = False
        while net not in self.clocks:
            path.append((net, inverted))
            instance, pin = self.driver(net)
            if instance == "port":
                self.clocks[net] = (pin, False)
            elif instance == "assign":
                net = pin
            elif BUFFERS.match(instance.cell) or INVERTERS.match(instance.cell):
                inverted ^= bool(INVERTERS.match(instance.cell))
                net = self.pin_net(instance, "A")
            elif CLOCK_GATES.match(instance.cell):
                net = self.pin_net(instance, "CLK")
            else:
                self.clocks[net] = (f"no port ({instance.cell} {instance.name})", False)
        port, rest = self.clocks[net]
        for step, before in path:
            self.clocks[step] = (port, rest ^ inverted ^ before)
        return self.clocks[path[0][0]] if path else self.clocks[net]


# one element of a chain: a flop, a tile chain, or a scan gate or inverter between them
class Element:
    def __init__(self, kind, instance, cell, inverts, source=None, tile_chain=None):
        self.kind = kind
        self.source = source
        self.instance = instance
        self.cell = cell
        self.inverts = inverts
        self.clock_pin = "-"
        self.clock = "-"
        self.edge = "-"
        self.tile_chain = tile_chain

    def row(self, position, tile_file):
        fields = [str(position), self.kind, self.instance, self.cell, self.clock_pin, self.clock, self.edge,
                  "yes" if self.inverts else "no"]
        if self.tile_chain is not None:
            fields += ["tile_chain", str(self.tile_chain.index), "length", str(len(self.tile_chain.flops)),
                       "description", tile_file]
        return fields


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.elements = []
        self.own = 0
        self.inverted = False
        self.gates = 0
        self.clocks = set()
        self.enables = set()
        self.tile = None
        self.tile_chain = None
        self.error = None
        self.issues = []

    def describe(self):
        if self.error:
            return f"not traced: {self.error}"
        if self.tile:
            size = (f"{len(self.flops)} flops ({self.own} top, {self.tile_chain.own} in "
                    f"{self.tile.name} chain {self.tile_chain.index})")
        else:
            size = f"{len(self.flops)} flops"
        clock = ", ".join(sorted(self.clocks)) or "no clock"
        gates = f", {self.gates} scan gates" if self.gates else ""
        return f"{size}{gates}, {clock}, {'inverting' if self.inverted else 'non-inverting'}"


def flop_clock(design, instance):
    model = design.cells[instance.cell]
    if len(model.edges) != 1:
        raise TraceError(f"model of {instance.cell} has {len(model.edges)} clock edges")
    pin, edge = next(iter(model.edges.items()))
    clock, inverted = design.clock_port(design.pin_net(instance, pin))
    return pin, clock, OTHER_EDGE[edge] if inverted else edge


# walks back from scan_out[index] to scan_in[index] through flops, scan gates and tile chains
def trace_chain(design, index, tiles):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    steps = []
    while True:
        if net in seen:
            raise TraceError(f"loop at net {net}")
        seen.add(net)
        if net.startswith("1'b"):
            raise TraceError(f"tied to {net}")
        instance, pin = design.driver(net)
        if instance == "port":
            if pin != f"scan_in[{index}]":
                raise TraceError(f"starts at port {pin}")
            break
        if instance == "assign":
            net = pin
            continue
        cell = instance.cell
        if SCAN_FLOPS.match(cell) and pin in ("Q", "QN"):
            chain.inverted ^= pin == "QN"
            steps.append(Element("flop", instance.name, cell, pin == "QN", source=instance))
            net = design.pin_net(instance, "SI")
        elif INVERTERS.match(cell):
            chain.inverted = not chain.inverted
            steps.append(Element("inverter", instance.name, cell, True))
            net = design.pin_net(instance, "A")
        elif BUFFERS.match(cell):
            net = design.pin_net(instance, "A")
        elif SCAN_GATE.match(cell):
            side_value, inverting = SCAN_GATES[SCAN_GATE.match(cell).group(1)]
            inputs = [name for name, direction in design.cells[cell].ports.items() if direction == "input"]
            passing = [name for name in inputs
                       if design.scan_enable_value(design.pin_net(instance, name)) != side_value]
            if len(passing) != 1:
                raise TraceError(f"{cell} {instance.name} is not opened by scan_en")
            chain.inverted ^= inverting
            chain.gates += 1
            steps.append(Element("gate", instance.name, cell, inverting))
            net = design.pin_net(instance, passing[0])
        elif cell == TILE and tiles and re.match(r"scan_out\[\d+\]$", pin):
            tile_chain = tiles[int(pin[9:-1])]
            if chain.tile:
                raise TraceError(f"passes two tiles, {instance.name} and {chain.tile.name}")
            chain.tile = instance
            chain.tile_chain = tile_chain
            chain.inverted ^= tile_chain.inverted
            chain.gates += tile_chain.gates
            steps.append(Element("tile", instance.name, cell, tile_chain.inverted, source=instance, tile_chain=tile_chain))
            net = design.pin_net(instance, f"scan_in[{tile_chain.index}]")
        else:
            raise TraceError(f"net {net} is driven by {cell} {instance.name}.{pin}")

    for element in reversed(steps):
        chain.elements.append(element)
        if element.kind == "tile":
            tile_chain = element.tile_chain
            pins, clocks, edges = set(), set(), set()
            for inner in tile_chain.elements:
                if inner.kind not in ("flop", "tile"):
                    continue
                pins.add(inner.clock)
                if inner.clock in design.cells[TILE].ports:
                    clock, inverted = design.clock_port(design.pin_net(chain.tile, inner.clock))
                    clocks.add(clock)
                    edges.add(OTHER_EDGE[inner.edge] if inverted else inner.edge)
                else:
                    clocks.add(f"{chain.tile.name} {inner.clock}")
            element.clock_pin = "+".join(sorted(pins))
            element.clock = "+".join(sorted(clocks))
            element.edge = "+".join(sorted(edges)) or "-"
            chain.clocks.update(clocks)
            for source, value in tile_chain.enables:
                if source in design.cells[TILE].ports and value is not None:
                    source, inverted = design.behind_buffers(design.pin_net(chain.tile, source))
                    value ^= inverted
                if source != SCAN_ENABLE_PORT:
                    chain.issues.append(f"{SCAN_ENABLE_PIN} in {chain.tile.name} follows {source}, "
                                        f"not {SCAN_ENABLE_PORT}")
                chain.enables.add((source, value if source == SCAN_ENABLE_PORT else None))
            chain.flops.extend(f"{chain.tile.name}/{flop}" for flop in tile_chain.flops)
        elif element.kind == "flop":
            element.clock_pin, element.clock, element.edge = flop_clock(design, element.source)
            chain.clocks.add(element.clock)
            source, inverted = design.behind_buffers(design.pin_net(element.source, SCAN_ENABLE_PIN))
            chain.enables.add((source, int(not inverted)) if source == SCAN_ENABLE_PORT else (source, None))
            if source != SCAN_ENABLE_PORT:
                chain.issues.append(f"{SCAN_ENABLE_PIN} of {element.instance} follows {source}, not {SCAN_ENABLE_PORT}")
            chain.flops.append(element.instance)
            chain.own += 1
    return chain


def chain_count(module):
    widths = [module.widths.get(port) for port in ("scan_in", "scan_out")]
    if None in widths or any(module.ports.get(port) is None for port in ("scan_in", "scan_out")):
        raise TraceError(f"{module.name} has no scan_in or scan_out bus")
    counts = {abs(msb - lsb) + 1 for msb, lsb in widths}
    if len(counts) != 1:
        raise TraceError(f"{module.name}: scan_in and scan_out differ in width")
    return counts.pop()


def tile_index(design, instance):
    value = 0
    for bit in range(TILE_INDEX_BITS):
        level = design.tie_value(design.pin_net(instance, f"tile_index[{bit}]"))
        if level is None:
            return None
        value |= level << bit
    return value


def trace_level(design, tiles=None):
    chains = []
    count = chain_count(design.module)
    for index in range(count):
        try:
            chain = trace_chain(design, index, tiles)
        except TraceError as error:
            chain = Chain(index)
            chain.error = str(error)
        chains.append(chain)

    # chain k of the top passes chain k mod 2 of tile k div 2, and the last one holds the clk_cfg flops
    for chain in chains:
        if chain.error:
            continue
        last = tiles is not None and chain.index == count - 1
        clock = "clk_cfg" if last else "clk_core"
        if chain.clocks != {clock}:
            chain.issues.append(f"clocked by {', '.join(sorted(chain.clocks))}, not {clock} alone")
        if not chain.flops:
            chain.issues.append("holds no flop")
        if tiles is None:
            continue
        if last and chain.tile:
            chain.issues.append(f"passes tile {chain.tile.name}")
        elif not last and chain.tile is None:
            chain.issues.append("passes no tile")
        elif not last:
            index = tile_index(design, chain.tile)
            if (index, chain.tile_chain.index) != (chain.index // 2, chain.index % 2):
                chain.issues.append(f"passes chain {chain.tile_chain.index} of tile index {index}, "
                                    f"not chain {chain.index % 2} of tile {chain.index // 2}")
    return chains


# chain description: a header of key and value lines, then per chain a header line, one row per element
# and an end line, in whitespace-separated fields
FORMAT = ("scan_chains", "1")
ROW_FIELDS = 8
TILE_FIELDS = ("tile_chain", "length", "description")


class DescriptionError(Exception):
    pass


def polarity(inverted):
    return "inverting" if inverted else "non-inverting"


def netlist_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def description_of(design, chains, netlist, tile_file=None):
    enables = set().union(*(chain.enables for chain in chains if not chain.error))
    if len(enables) == 1 and None not in next(iter(enables)):
        port, value = next(iter(enables))
        enable = (port, str(value))
    else:
        enable = ("mixed", "-")
    described = {
        "format": FORMAT,
        "design": design.module.name,
        "netlist": (Path(netlist).name, netlist_hash(netlist)),
        "scan_enable": enable,
        "shift_clocks": sorted(set().union(*(chain.clocks for chain in chains if not chain.error))),
        "chains": [],
    }
    for chain in chains:
        entry = {"index": chain.index, "scan_in": f"scan_in[{chain.index}]", "scan_out": f"scan_out[{chain.index}]",
                 "length": len(chain.flops), "polarity": polarity(chain.inverted), "rows": None, "line": None}
        if not chain.error:
            entry["rows"] = [element.row(position, tile_file)
                             for position, element in enumerate(chain.elements, start=1)]
        described["chains"].append(entry)
    return described


def render(described):
    lines = [" ".join(described["format"]),
             f"design {described['design']}",
             f"netlist {described['netlist'][0]} sha256 {described['netlist'][1]}",
             f"scan_enable {' '.join(described['scan_enable'])}"]
    lines += [f"shift_clock {clock}" for clock in described["shift_clocks"]]
    lines.append(f"chains {len(described['chains'])}")
    for chain in described["chains"]:
        lines += ["", f"chain {chain['index']} scan_in {chain['scan_in']} scan_out {chain['scan_out']} "
                      f"length {chain['length']} polarity {chain['polarity']}"]
        lines += [" ".join(row) for row in chain["rows"]]
        lines.append(f"end chain {chain['index']}")
    return "\n".join(lines) + "\n"


def parse_description(path):
    if not Path(path).is_file():
        raise DescriptionError(f"{path}: no such file")
    described = {"shift_clocks": [], "chains": []}
    chain = None
    count = None

    def fail(number, message):
        raise DescriptionError(f"{path}:{number}: {message}")

    for number, text in enumerate(Path(path).read_text().split("\n"), start=1):
        fields = text.split()
        if not fields:
            continue
        if number == 1:
            if tuple(fields) != FORMAT:
                fail(number, f"first line is not '{' '.join(FORMAT)}'")
            described["format"] = FORMAT
            continue
        if chain is not None:
            if fields[0] == "end":
                if fields != ["end", "chain", str(chain["index"])]:
                    fail(number, f"'end chain {chain['index']}' expected")
                check_chain(chain, fail)
                described["chains"].append(chain)
                chain = None
                continue
            if len(fields) not in (ROW_FIELDS, ROW_FIELDS + 2 * len(TILE_FIELDS)):
                fail(number, f"element row of {len(fields)} fields")
            if fields[0] != str(len(chain["rows"]) + 1):
                fail(number, f"element {len(chain['rows']) + 1} expected, found '{fields[0]}'")
            if fields[1] not in ("flop", "tile", "gate", "inverter") or fields[7] not in ("yes", "no"):
                fail(number, "element kind or inversion not understood")
            if (fields[1] == "tile") != (len(fields) > ROW_FIELDS):
                fail(number, "only a tile element refers to a tile chain")
            if fields[1] == "tile" and (tuple(fields[ROW_FIELDS::2]) != TILE_FIELDS
                                        or not fields[ROW_FIELDS + 1].isdigit()
                                        or not fields[ROW_FIELDS + 3].isdigit()):
                fail(number, f"tile element must end in {' N '.join(TILE_FIELDS)} FILE")
            chain["rows"].append(fields)
            continue
        key = fields[0]
        if key == "design" and len(fields) == 2 and "design" not in described:
            described["design"] = fields[1]
        elif key == "netlist" and len(fields) == 4 and fields[2] == "sha256" and "netlist" not in described:
            described["netlist"] = (fields[1], fields[3])
        elif key == "scan_enable" and len(fields) == 3 and "scan_enable" not in described:
            described["scan_enable"] = (fields[1], fields[2])
        elif key == "shift_clock" and len(fields) == 2:
            described["shift_clocks"].append(fields[1])
        elif key == "chains" and len(fields) == 2 and fields[1].isdigit() and count is None:
            count = int(fields[1])
        elif (key == "chain" and len(fields) == 10 and fields[2::2] == ["scan_in", "scan_out", "length", "polarity"]
              and fields[1].isdigit() and fields[7].isdigit() and fields[9] in ("inverting", "non-inverting")):
            if count is None or int(fields[1]) != len(described["chains"]):
                fail(number, f"chain {len(described['chains'])} expected after the chain count")
            chain = {"index": int(fields[1]), "scan_in": fields[3], "scan_out": fields[5], "length": int(fields[7]),
                     "polarity": fields[9], "rows": [], "line": number}
        else:
            fail(number, f"line not understood: {text.strip()[:80]}")
    if chain is not None:
        raise DescriptionError(f"{path}: chain {chain['index']} has no end line")
    for key in ("format", "design", "netlist", "scan_enable"):
        if key not in described:
            raise DescriptionError(f"{path}: no {key} line")
    if count is None or count != len(described["chains"]):
        raise DescriptionError(f"{path}: chain count {count}, {len(described['chains'])} chains described")
    described["shift_clocks"].sort()
    return described


# the header of a chain must agree with its rows
def check_chain(chain, fail):
    length = 0
    inverted = False
    for row in chain["rows"]:
        if row[1] == "flop":
            length += 1
        elif row[1] == "tile":
            length += int(row[ROW_FIELDS + 3])
        inverted ^= row[7] == "yes"
    if length != chain["length"]:
        fail(chain["line"], f"chain {chain['index']}: length {chain['length']}, its elements hold {length} flops")
    if polarity(inverted) != chain["polarity"]:
        fail(chain["line"], f"chain {chain['index']}: {chain['polarity']}, its elements make it {polarity(inverted)}")


def element_text(row):
    return f"{row[2]} ({' '.join(row[1:2] + row[3:])})"


# differences between the delivered description and the traced chains
def compare(delivered, traced, limit=5):
    differences = []
    for key, label in (("design", "design"), ("scan_enable", "scan enable"), ("shift_clocks", "shift clocks")):
        if delivered[key] != traced[key]:
            ours, theirs = (value if isinstance(value, str) else " ".join(value) for value in (delivered[key], traced[key]))
            differences.append(f"description: {label} {ours or 'none'}, netlist {theirs or 'none'}")
    if delivered["netlist"][1] != traced["netlist"][1]:
        differences.append(f"description: written from a netlist of sha256 {delivered['netlist'][1]}, "
                           f"{traced['netlist'][0]} has {traced['netlist'][1]}")
    if len(delivered["chains"]) != len(traced["chains"]):
        differences.append(f"description: {len(delivered['chains'])} chains, netlist {len(traced['chains'])}")
    for ours, theirs in zip(delivered["chains"], traced["chains"]):
        index = theirs["index"]
        if theirs["rows"] is None:
            differences.append(f"chain {index}: not traced, so not compared")
            continue
        for key in ("scan_in", "scan_out", "length", "polarity"):
            if ours[key] != theirs[key]:
                differences.append(f"chain {index}: {key} {ours[key]} in the description, {theirs[key]} in the netlist")
        wrong = [(position, mine, found) for position, (mine, found) in enumerate(zip(ours["rows"], theirs["rows"]),
                                                                                  start=1) if mine != found]
        for position, mine, found in wrong[:limit]:
            differences.append(f"chain {index}: element {position} is {element_text(mine)} in the description, "
                               f"{element_text(found)} in the netlist")
        if len(wrong) > limit:
            differences.append(f"chain {index}: {len(wrong)} elements differ")
        if len(ours["rows"]) != len(theirs["rows"]):
            differences.append(f"chain {index}: {len(ours['rows'])} elements in the description, "
                               f"{len(theirs['rows'])} in the netlist")
    return differences


def coverage(design, chains):
    on_chain = {}
    issues = []
    for chain in chains:
        for flop in chain.flops:
            if flop in on_chain:
                issues.append(f"{flop} on chains {on_chain[flop]} and {chain.index}")
            on_chain[flop] = chain.index
    left_out = [instance.name for instance in design.module.instances
                if SCAN_FLOPS.match(instance.cell) and instance.name not in on_chain]
    if left_out:
        issues.append(f"{len(left_out)} scan flops on no chain, such as {', '.join(left_out[:4])}")
    plain = [instance.name for instance in design.module.instances if PLAIN_FLOPS.match(instance.cell)]
    return issues, plain


def load_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise TraceError(f"missing model {path}")
        for name, module in Reader(path, bodies=False).read().items():
            cells.setdefault(name, module)
    return cells


def load_design(path, top, cells):
    if not Path(path).is_file():
        raise TraceError(f"missing netlist {path}")
    modules = Reader(path, bodies=True).read()
    if top not in modules:
        raise TraceError(f"{path} holds no module {top}")
    return Design(modules[top], cells)


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# lengths and polarities come from the description, the shift clocks and scan enable too
def write_testbench(path, module, chains, expected, pattern, seed):
    longest = max(length for chain, (length, _) in zip(chains, expected) if not chain.error)
    count = len(chains)
    ports = list(module.ports.items())
    enable_port, enable_value = expected.enable
    held = [name for name, direction in ports if direction == "input" and name not in (enable_port, "scan_in")]
    clocks = [name for name in held if name in expected.clocks]
    if enable_port not in module.ports or enable_value not in ("0", "1"):
        raise TraceError(f"scan enable {enable_port} {enable_value} is no input of {module.name}")
    if len(clocks) != len(expected.clocks):
        raise TraceError(f"shift clocks {', '.join(expected.clocks)} are not all inputs of {module.name}")

    def mask(flags):
        return f"{count}'b" + "".join("1" if flag else "0" for flag in reversed(flags))

    lines = ["module scan_shift_tb;", ""]
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int PATTERN = {pattern};",
        f"  localparam int CYCLES = {pattern + longest};",
        "  localparam int REPORT_LIMIT = 5;",
        f"  localparam logic [CHAINS-1:0] TRACED = {mask([not chain.error for chain in chains])};",
        f"  localparam logic [CHAINS-1:0] INVERTED = {mask([inverted for _, inverted in expected])};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in expected) + "};",
        "  localparam string TRACE [CHAINS] = '{",
        ",\n".join(f"    {sv_string(chain.describe())}" for chain in chains),
        "  };",
        "",
    ]
    for name, _ in ports:
        width = module.widths.get(name)
        lines.append(f"  logic {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in ports))
    lines += ["  );", ""]

    lines.append(f"""\
  logic [PATTERN-1:0] stream [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];
  int failed;

  initial begin
    logic [63:0] state;
    state = 64'h9e3779b97f4a7c15 ^ 64'd{seed};
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < PATTERN; position++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        stream[chain][position] = state[40];
      end
  end

  // The clocks rise together at the start of a cycle, scan_in changes at the falling edge
  // and scan_out is sampled 1 ns before the next rising edge.
  initial begin
{chr(10).join(f"    {name} = '0;" for name in held)}
    {enable_port} = 1'b{enable_value};
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
{chr(10).join(f"        {name} = 1'b1;" for name in clocks)}
      end
      #5;
{chr(10).join(f"      {name} = 1'b0;" for name in clocks)}
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? stream[chain][cycle] : 1'b0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - LENGTH[chain];
        if (TRACED[chain] && position >= 0 && position < PATTERN) begin
          expected = stream[chain][position] ^ INVERTED[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] <= REPORT_LIMIT)
              $display("chain %0d: cycle %0d: scan_out is %b, pattern bit %0d expected", chain, cycle, scan_out[chain], position);
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORT_LIMIT)
              $display("chain %0d: cycle %0d: scan_out is %b, %b expected (pattern bit %0d)", chain, cycle, scan_out[chain], expected, position);
          end
        end
      end
      #1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain])
        failed++;
      else if (wrong[chain] == 0 && unknown[chain] == 0 && compared[chain] == PATTERN)
        $display("PASS chain %0d: %s: %0d bits", chain, TRACE[chain], compared[chain]);
      else begin
        failed++;
        $display("FAIL chain %0d: %s: %0d of %0d bits wrong, %0d unknown", chain, TRACE[chain], wrong[chain], compared[chain], unknown[chain]);
      end
    end
    if (failed == 0)
      $display("SHIFT PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    else
      $error("SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule""")
    Path(path).write_text("\n".join(lines) + "\n")


class Expected(list):
    def __init__(self, pairs, enable, clocks):
        super().__init__(pairs)
        self.enable = enable
        self.clocks = clocks


# both levels traced: the tile's chains first when the top is traced, then the level's own
def trace_levels(arguments):
    cells = load_cells(arguments.model)
    levels = {}
    if arguments.top != TILE:
        if not arguments.tile_netlist:
            raise TraceError(f"{arguments.top} needs the tile netlist")
        tile_design = load_design(arguments.tile_netlist, TILE, cells)
        tiles = trace_level(tile_design)
        for chain in tiles:
            print(f"tile chain {chain.index}: {chain.describe()}")
            if chain.error or chain.issues:
                raise TraceError(f"tile chain {chain.index} is broken")
        cells[TILE] = tile_design.module
        levels["tile"] = (tile_design, tiles, arguments.tile_netlist)
    tiles = levels["tile"][1] if levels else None
    design = load_design(arguments.netlist, arguments.top, cells)
    chains = trace_level(design, tiles)
    levels["level"] = (design, chains, arguments.netlist)

    failed = False
    for chain in chains:
        print(f"{'FAIL ' if chain.error else ''}chain {chain.index}: {chain.describe()}")
        for issue in chain.issues:
            print(f"FAIL chain {chain.index}: {issue}")
        failed |= bool(chain.error or chain.issues)

    # flops that no chain reaches are counted only once every chain is traced
    issues, plain = coverage(design, chains)
    if not any(chain.error for chain in chains):
        for issue in issues:
            print(f"FAIL {issue}")
        failed |= bool(issues)
    print(f"plain flops, not scanned: {len(plain)}" + (f" ({', '.join(plain)})" if 0 < len(plain) <= 8 else ""))
    return levels, failed


# reads a description and prints its differences from the traced chains
def check_description(path, design, chains, netlist, tile_file, label):
    try:
        delivered = parse_description(path)
    except DescriptionError as error:
        print(f"FAIL {label}: {error}")
        return None, True
    differences = compare(delivered, description_of(design, chains, netlist, tile_file))
    for difference in differences:
        print(f"FAIL {difference}" if label == "description" else f"FAIL {label}, {difference}")
    print(f"{label} {path}: {'differs' if differences else 'agrees'}, {len(delivered['chains'])} chains")
    return delivered, bool(differences)


def trace(arguments):
    for stale in (arguments.testbench, arguments.files):
        Path(stale).unlink(missing_ok=True)
    levels, failed = trace_levels(arguments)
    design, chains, netlist = levels["level"]
    netlists = [netlist]
    tile_file = None

    if "tile" in levels:
        if not arguments.tile_description:
            raise TraceError(f"{arguments.top} needs the tile's description")
        tile_design, tiles, tile_netlist = levels["tile"]
        netlists.insert(0, tile_netlist)
        tile_file = Path(arguments.tile_description).name
        failed |= check_description(arguments.tile_description, tile_design, tiles, tile_netlist, None,
                                    "tile description")[1]

    delivered, differs = check_description(arguments.description, design, chains, netlist, tile_file, "description")
    failed |= differs

    # The shift takes lengths, polarities, scan enable and clocks from the description, so that it tests the
    # delivered figures, and from the trace only where the description cannot be read or misses chains.
    source = delivered
    if delivered is None or len(delivered["chains"]) != len(chains):
        source = description_of(design, chains, netlist, tile_file)
    expected = Expected([(entry["length"], entry["polarity"] == "inverting") for entry in source["chains"]],
                        source["scan_enable"], source["shift_clocks"])
    if any(not chain.error for chain in chains):
        pattern = max(length for length, _ in expected) + arguments.margin
        write_testbench(arguments.testbench, design.module, chains, expected, pattern, arguments.seed)
        models = [path for path in arguments.model if path not in netlists]
        Path(arguments.files).write_text("\n".join(models + netlists + [arguments.testbench]) + "\n")
    print("TRACE FAIL" if failed else "TRACE PASS")
    return int(failed)


def describe(arguments):
    levels, failed = trace_levels(arguments)
    if failed:
        raise TraceError("chains are broken, no description written")
    design, chains, netlist = levels["level"]
    tile_file = None
    if "tile" in levels:
        if not arguments.tile_description:
            raise TraceError(f"{arguments.top} needs the name of the tile's description")
        tile_file = Path(arguments.tile_description).name
    described = description_of(design, chains, netlist, tile_file)
    if described["scan_enable"][0] != SCAN_ENABLE_PORT:
        raise TraceError("the scan flops do not share one scan enable")
    partial = Path(f"{arguments.out}.partial")
    partial.write_text(render(described))
    partial.replace(arguments.out)
    print(f"{arguments.out}: {len(chains)} chains of {design.module.name}, "
          f"{sum(len(chain.flops) for chain in chains)} flops")
    return 0


# a description with two neighbouring flops of one chain swapped
def swap_elements(arguments):
    lines = Path(arguments.description).read_text().split("\n")
    start = lines.index(next(line for line in lines if line.startswith(f"chain {arguments.chain} ")))
    end = lines.index(f"end chain {arguments.chain}", start)
    flops = [number for number in range(start + 1, end) if lines[number].split()[1] == "flop"]
    if len(flops) < 4:
        raise TraceError(f"chain {arguments.chain} holds too few flops to swap")
    first = flops[len(flops) // 2]
    second = next(number for number in flops if number > first)
    rows = [lines[first].split(), lines[second].split()]
    lines[first] = " ".join(rows[0][:1] + rows[1][1:])
    lines[second] = " ".join(rows[1][:1] + rows[0][1:])
    Path(arguments.out).write_text("\n".join(lines))
    print(f"chain {arguments.chain}: elements {rows[0][0]} and {rows[1][0]} swapped ({rows[0][2]}, {rows[1][2]})")
    return 0


def copy_with_change(arguments):
    cells = load_cells(arguments.model)
    if arguments.top != TILE:
        if not arguments.tile_netlist:
            raise TraceError(f"{arguments.top} needs the tile netlist")
        cells[TILE] = load_design(arguments.tile_netlist, TILE, cells).module
    design = load_design(arguments.netlist, arguments.top, cells)
    text = Path(arguments.netlist).read_text()
    if arguments.change == "gate":
        return gate_ports(arguments, design, text)

    if arguments.top != TILE:
        raise TraceError(f"only a {TILE} chain is broken")
    chain = trace_level(design)[arguments.chain]
    if chain.error or len(chain.flops) < 4:
        raise TraceError(f"chain {arguments.chain} cannot be broken: {chain.error or 'too short'}")
    flop = design.by_name[chain.flops[len(chain.flops) // 2]]
    statement = text[flop.start:flop.end]
    if arguments.change == "si":
        # the flop takes the shift input of the flop before it, which drops that one from the chain
        earlier = design.by_name[chain.flops[len(chain.flops) // 2 - 1]]
        source = re.search(r"\.SI\(([^()]*)\)", text[earlier.start:earlier.end]).group(1)
        changed = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({source})", statement, count=1)
        print(f"chain {arguments.chain}: SI of {flop.name} moved to the shift input of {earlier.name}")
    else:
        changed = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", statement, count=1)
        print(f"chain {arguments.chain}: SE of {flop.name} tied low")
    if changed == statement:
        raise TraceError(f"{flop.name}: pin not found")
    Path(arguments.out).write_text(text[:flop.start] + changed + text[flop.end:])
    return 0


# an AND2 with scan_en behind every scan port, as the top may get them
def gate_ports(arguments, design, text):
    count = chain_count(design.module)
    renamed = {}
    for index in range(count):
        renamed[f"scan_in[{index}]"] = f"scan_in_gated_{index}"
        renamed[f"scan_out[{index}]"] = f"scan_out_gated_{index}"
    pattern = re.compile(r"(?<![\w\\$])(scan_in|scan_out)\[(\d+)\]")
    pieces = []
    done = 0
    for instance in design.module.instances:
        statement = text[instance.start:instance.end]
        pieces.append(text[done:instance.start])
        pieces.append(pattern.sub(lambda match: renamed[match.group(0)], statement))
        done = instance.end
    body = "".join(pieces)
    tail = text[done:]
    end = tail.index("endmodule")
    added = []
    for index in range(count):
        added.append(f" wire scan_in_gated_{index};")
        added.append(f" wire scan_out_gated_{index};")
        added.append(f" {arguments.gate} scan_gate_in_{index} (.A(scan_in[{index}]), .B(scan_en), .Y(scan_in_gated_{index}));")
        added.append(f" {arguments.gate} scan_gate_out_{index} (.A(scan_out_gated_{index}), .B(scan_en), .Y(scan_out[{index}]));")
    Path(arguments.out).write_text(body + tail[:end] + "\n".join(added) + "\n" + tail[end:])
    print(f"{count} scan inputs and outputs gated with scan_en by {arguments.gate}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chains of a layout netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("trace", help="trace every chain, compare the description and write the shift testbench")
    describe_command = commands.add_parser("describe", help="write the chain description of a netlist")
    for command in (check, describe_command):
        command.add_argument("--netlist", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--tile-netlist", help=f"netlist of {TILE}, which the top instantiates")
        command.add_argument("--model", action="append", default=[], help="cell or macro model, simulated too")
        command.add_argument("--tile-description", help=f"description of {TILE}, which the top's refers to")
    check.add_argument("--description", required=True, help="delivered description of the chains")
    check.add_argument("--testbench", required=True)
    check.add_argument("--files", required=True, help="file list of the simulation")
    check.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    check.add_argument("--seed", type=int, default=1)
    describe_command.add_argument("--out", required=True)

    copy = commands.add_parser("copy", help="copy a netlist or description with one change, for the self-test")
    copy.add_argument("--netlist")
    copy.add_argument("--description")
    copy.add_argument("--top", default=TILE)
    copy.add_argument("--tile-netlist")
    copy.add_argument("--model", action="append", default=[])
    copy.add_argument("--change", choices=("si", "se", "gate", "swap"), required=True)
    copy.add_argument("--chain", type=int, default=1)
    copy.add_argument("--gate", default="AND2x2_ASAP7_75t_R")
    copy.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace(arguments)
        if arguments.command == "describe":
            return describe(arguments)
        if arguments.change == "swap":
            if not arguments.description:
                raise TraceError("a swap needs --description")
            return swap_elements(arguments)
        if not arguments.netlist:
            raise TraceError(f"a change {arguments.change} needs --netlist")
        return copy_with_change(arguments)
    except (TraceError, OSError) as error:
        print(f"FAIL {error}")
        if arguments.command == "trace":
            print("TRACE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
