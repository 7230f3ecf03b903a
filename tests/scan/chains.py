#!/usr/bin/env python3
import argparse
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

    # clock port behind a clock pin, through the tree and its clock gates
    def clock_port(self, net):
        path = []
        while net not in self.clocks:
            path.append(net)
            instance, pin = self.driver(net)
            if instance == "port":
                self.clocks[net] = pin
            elif instance == "assign":
                net = pin
            elif BUFFERS.match(instance.cell) or INVERTERS.match(instance.cell):
                net = self.pin_net(instance, "A")
            elif CLOCK_GATES.match(instance.cell):
                net = self.pin_net(instance, "CLK")
            else:
                self.clocks[net] = f"no port ({instance.cell} {instance.name})"
        for step in path:
            self.clocks[step] = self.clocks[net]
        return self.clocks[net]


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.own = 0
        self.inverted = False
        self.gates = 0
        self.clocks = set()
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
            steps.append(instance)
            net = design.pin_net(instance, "SI")
        elif BUFFERS.match(cell) or INVERTERS.match(cell):
            chain.inverted ^= bool(INVERTERS.match(cell))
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
            net = design.pin_net(instance, passing[0])
        elif cell == TILE and tiles and re.match(r"scan_out\[\d+\]$", pin):
            tile_chain = tiles[int(pin[9:-1])]
            if chain.tile:
                raise TraceError(f"passes two tiles, {instance.name} and {chain.tile.name}")
            chain.tile = instance
            chain.tile_chain = tile_chain
            chain.inverted ^= tile_chain.inverted
            chain.gates += tile_chain.gates
            steps.append(instance)
            net = design.pin_net(instance, f"scan_in[{tile_chain.index}]")
        else:
            raise TraceError(f"net {net} is driven by {cell} {instance.name}.{pin}")

    for instance in reversed(steps):
        if instance is chain.tile:
            clock = design.clock_port(design.pin_net(instance, "clk_core"))
            chain.clocks.update(clock if inner == "clk_core" else f"{instance.name} {inner}"
                                for inner in chain.tile_chain.clocks)
            chain.flops.extend(f"{instance.name}/{flop}" for flop in chain.tile_chain.flops)
        else:
            chain.clocks.add(design.clock_port(design.pin_net(instance, "CLK")))
            chain.flops.append(instance.name)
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


def write_testbench(path, module, chains, pattern, seed):
    checked = [chain for chain in chains if not chain.error]
    longest = max(len(chain.flops) for chain in checked)
    count = len(chains)
    ports = list(module.ports.items())
    held = [name for name, direction in ports if direction == "input" and name not in ("scan_en", "scan_in")]
    clocks = [name for name in held if name.startswith("clk_")]

    def mask(flags):
        return f"{count}'b" + "".join("1" if flag else "0" for flag in reversed(flags))

    lines = ["module scan_shift_tb;", ""]
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int PATTERN = {pattern};",
        f"  localparam int CYCLES = {pattern + longest};",
        "  localparam int REPORT_LIMIT = 5;",
        f"  localparam logic [CHAINS-1:0] TRACED = {mask([not chain.error for chain in chains])};",
        f"  localparam logic [CHAINS-1:0] INVERTED = {mask([chain.inverted for chain in chains])};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain.flops)) for chain in chains) + "};",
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
    scan_en = 1'b1;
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


def trace(arguments):
    for stale in (arguments.testbench, arguments.files):
        Path(stale).unlink(missing_ok=True)
    cells = load_cells(arguments.model)
    tiles = None
    netlists = [arguments.netlist]
    failed = False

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
        netlists.insert(0, arguments.tile_netlist)

    design = load_design(arguments.netlist, arguments.top, cells)
    chains = trace_level(design, tiles)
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

    if any(not chain.error for chain in chains):
        pattern = max(len(chain.flops) for chain in chains) + arguments.margin
        write_testbench(arguments.testbench, design.module, chains, pattern, arguments.seed)
        models = [path for path in arguments.model if path not in netlists]
        Path(arguments.files).write_text("\n".join(models + netlists + [arguments.testbench]) + "\n")
    print("TRACE FAIL" if failed else "TRACE PASS")
    return int(failed)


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

    check = commands.add_parser("trace", help="trace every chain and write the shift testbench")
    check.add_argument("--netlist", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--tile-netlist", help=f"netlist of {TILE}, which the top instantiates")
    check.add_argument("--model", action="append", default=[], help="cell or macro model, simulated too")
    check.add_argument("--testbench", required=True)
    check.add_argument("--files", required=True, help="file list of the simulation")
    check.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    check.add_argument("--seed", type=int, default=1)

    copy = commands.add_parser("copy", help="copy a netlist with one change, for the self-test")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--top", default=TILE)
    copy.add_argument("--tile-netlist")
    copy.add_argument("--model", action="append", default=[])
    copy.add_argument("--change", choices=("si", "se", "gate"), required=True)
    copy.add_argument("--chain", type=int, default=1)
    copy.add_argument("--gate", default="AND2x2_ASAP7_75t_R")
    copy.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace(arguments)
        return copy_with_change(arguments)
    except (TraceError, OSError) as error:
        print(f"FAIL {error}")
        if arguments.command == "trace":
            print("TRACE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
