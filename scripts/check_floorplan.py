#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets of the specification.

Reads the placed DEF, the LEF views it was made with and the level's flow settings,
prints one line per check and exits 1 if any check fails or cannot run.
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

# targets of the specification
TILE_UTILIZATION_PCT = 68.0
TILE_UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 3000
TILE_CHAINS = 2
TOP_CHAINS = 33
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
POWER_ONLY_LAYERS = ("M8", "M9")
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SPARE_DISTANCE_UM = {"tile": 20.0, "top": 50.0}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.count += 1


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pins (direction, shapes) of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
    return masters


def read_def(path):
    """The parts of a placed DEF that the checks need, in microns."""
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = tuple(die)

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "placed": placed is not None}
        if placed:
            component["status"] = placed.group(1)
            component["origin"] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
            component["orient"] = placed.group(4)
        design["components"][unescape(name)] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, _, rest = match.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        location = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        shapes = []
        for (layer, x0, y0, x1, y1), (px, py, _) in zip(layers, location or [("0", "0", "N")] * len(layers)):
            shapes.append((layer, (int(px) + int(x0)) / units, (int(py) + int(y0)) / units,
                           (int(px) + int(x1)) / units, (int(py) + int(y1)) / units))
        design["pins"][unescape(name)] = {"use": use.group(1) if use else "SIGNAL",
                                          "direction": direction.group(1) if direction else "INPUT", "shapes": shapes}

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1), re.S):
            kind = match.group(2) if match.group(2) else "PLACEMENT"
            box = tuple(int(value) / units for value in match.groups()[3:7])
            design["blockages"].append((kind, box))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special"] = route_shapes(special.group(1), units)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        name, rest = match.groups()
        terms = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        design["nets"][unescape(name)] = {"terms": terms, "wires": route_shapes(rest, units)}
    return design


def route_shapes(text, units):
    """Wire segments of DEF routing as (layer, x0, y0, x1, y1), widened by half their width where it is given."""
    shapes = []
    pattern = r"(?:ROUTED|NEW) (M\d|Pad)(?: (\d+))?(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)"
    for layer, width, x0, y0, x1, y1 in re.findall(pattern, text):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = int(width) / 2 if width else 0
        shapes.append((layer, (min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                       (max(x0, x1) + half) / units, (max(y0, y1) + half) / units))
    return shapes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.001):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def box_of(component, master):
    x, y = component["origin"]
    width, height = master["size"]
    if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, master):
    """Edge of the placed macro on which its signal pins lie."""
    width, height = master["size"]
    sides = defaultdict(int)
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            sides[min(gaps, key=gaps.get)] += 1
    if not sides:
        return None
    side = max(sides, key=sides.get)
    orient = ORIENTATIONS.get(component["orient"], "R0")
    if orient in ("MY", "R180"):
        side = {"west": "east", "east": "west"}.get(side, side)
    if orient in ("MX", "R180"):
        side = {"south": "north", "north": "south"}.get(side, side)
    return side


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def pin_edge(shapes, die):
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        edges.add(min(gaps, key=gaps.get))
    return edges.pop() if len(edges) == 1 else None


class Netlist:
    """Connectivity of the placed netlist, for tracing chains and clocks."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for name, net in design["nets"].items():
            for term in net["terms"]:
                self.net_of[term] = name

    def direction(self, owner, pin):
        """Direction as seen from the net: an input port drives it like a cell output."""
        if owner == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = self.masters.get(self.design["components"][owner]["master"])
        return master["pins"].get(pin, {}).get("direction", "") if master else ""

    def driver(self, net):
        for term in self.design["nets"].get(net, {"terms": []})["terms"]:
            if self.direction(*term) == "OUTPUT":
                return term
        return None

    def tile_index(self, tile):
        """Index of a tile, from the ties on its tile_index pins, through buffers that repair put behind them."""
        index = 0
        for bit in range(4):
            driver = self.driver(self.net_of.get((tile, f"tile_index[{bit}]")))
            while driver and driver[0] != "PIN" and self.master_name(driver[0]).startswith(("BUF", "HB")):
                driver = self.driver(self.net_of.get((driver[0], "A")))
            if driver and driver[0] != "PIN" and self.master_name(driver[0]).startswith("TIEHI"):
                index |= 1 << bit
        return index

    def master_name(self, component):
        return self.design["components"][component]["master"]

    def from_port(self, net, port):
        """Whether a net carries an input port, through buffers and delay cells."""
        driver = self.driver(net)
        while driver and driver[0] != "PIN" and self.master_name(driver[0]).startswith(("BUF", "HB")):
            driver = self.driver(self.net_of.get((driver[0], "A")))
        return driver == ("PIN", port)

    def clock_port(self, flop):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return pin
            master = self.master_name(component)
            source = "CLK" if master.startswith("ICG") else "A"
            net = self.net_of.get((component, source))
        return None


def chain_steps(netlist, net, stop):
    """Chain elements that a net reaches directly or through buffers, delay cells and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in netlist.design["nets"].get(net, {"terms": []})["terms"]:
            if owner == "PIN":
                if pin == stop:
                    found.append(("port", pin))
                continue
            master = netlist.master_name(owner)
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", owner))
            elif master == "mdet_tile" and pin.startswith("scan_in"):
                found.append(("tile", (owner, pin)))
            elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                pending.append(netlist.net_of.get((owner, "Y")))
            elif master.startswith("AND2") and pin in ("A", "B"):
                # the top's scan ports are gated by scan_en, so that they are quiet in the mission mode
                other = netlist.net_of.get((owner, "B" if pin == "A" else "A"))
                if netlist.from_port(other, "scan_en"):
                    pending.append(netlist.net_of.get((owner, "Y")))
    return found


def trace_chain(netlist, start_net, stop):
    """Flops and tile chains of one chain from an input net, through buffers and inverters, to its port."""
    flops = []
    tiles = []
    net = start_net
    for _ in range(4 * CHAIN_MAX_FLOPS):
        steps = chain_steps(netlist, net, stop)
        if len(steps) != 1:
            return flops, tiles, False
        kind, item = steps[0]
        if kind == "port":
            return flops, tiles, True
        if kind == "flop":
            flops.append(item)
            net = netlist.net_of.get((item, "QN"))
        else:
            owner, pin = item
            chain = int(pin[pin.index("[") + 1:-1])
            tiles.append((owner, chain))
            net = netlist.net_of.get((owner, f"scan_out[{chain}]"))
    return flops, tiles, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tile-def", help="the placed tile, whose chains count into the top's chain lengths")
    parser.add_argument("--spare-distance", type=float,
                        help="limit in um from a logic cell to the farthest cell of its nearest full spare set (20 tile, 50 top)")
    parser.add_argument("--spare-map", help="file for the list of spare sets, one line a set")
    args = parser.parse_args()

    failures = Failures()
    try:
        settings = read_config(args.config)
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    die = design["die"]
    components = design["components"]
    missing = sorted({component["master"] for component in components.values()} - set(masters))
    failures.check("views", not missing, f"every master has a LEF view" if not missing else f"no LEF for {', '.join(missing[:5])}")
    if missing:
        return 1
    unplaced = [name for name, component in components.items() if not component["placed"]]
    failures.check("placed", not unplaced, f"{len(components)} instances placed" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")
    if unplaced:
        return 1

    # routing layers
    top_layer = TILE_TOP_LAYER if args.level == "tile" else TOP_TOP_LAYER
    setting = settings.get("MAX_ROUTING_LAYER", "")
    failures.check("routing layers", layer_index(setting) != -1 and layer_index(setting) <= layer_index(top_layer),
                   f"signals routed up to {setting or 'an unset layer'}, limit {top_layer}")
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 for layer, *_ in pin["shapes"] if layer_index(layer) > layer_index(top_layer)]
    high_wires = [name for name, net in design["nets"].items() for layer, *_ in net["wires"] if layer_index(layer) > layer_index(top_layer)]
    failures.check("signal layers", not high_pins and not high_wires,
                   f"no signal pin or wire above {top_layer}" if not (high_pins or high_wires) else f"above {top_layer}: {(high_pins + high_wires)[:3]}")
    supply_top = max((layer_index(layer) for layer, *_ in design["special"]), default=-1)
    supply_limit = layer_index(TILE_TOP_LAYER if args.level == "tile" else "M9")
    failures.check("supply layers", 0 <= supply_top <= supply_limit, f"grid up to {LAYER_ORDER[supply_top] if supply_top >= 0 else 'none'}")
    if args.level == "top":
        power_layer_signals = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                               for layer, *_ in pin["shapes"] if layer in POWER_ONLY_LAYERS]
        failures.check("power-only layers", not power_layer_signals, "M8 and M9 carry supply alone" if not power_layer_signals else f"signal pins on M8 or M9: {power_layer_signals[:3]}")

    # pin sides
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if args.level == "tile":
        wanted = {name: "south" for name in signal_pins}
    else:
        sides = (("west", ("sym_", "chan_")), ("east", ("llr_",)), ("north", ("axil_", "clk_", "rst_", "scan_")))
        wanted = {name: next((side for side, prefixes in sides if name.startswith(prefixes)), "none") for name in signal_pins}
    wrong = [name for name, pin in signal_pins.items() if pin_edge(pin["shapes"], die) != wanted[name]]
    failures.check("pin sides", not wrong, f"{len(signal_pins)} signal pins on their edges" if not wrong else f"{len(wrong)} off their edge, such as {wrong[0]}")

    if args.level == "top":
        def bit(name):
            match = re.search(r"\[(\d+)\]$", name)
            return int(match.group(1)) if match else -1
        published = (sorted((n for n in signal_pins if n.startswith("sym_data")), key=bit) + ["sym_valid", "sym_ready"]
                     + ["chan_valid", "chan_ready"] + sorted((n for n in signal_pins if n.startswith("chan_data")), key=bit))
        heights = [max(shape[2] for shape in signal_pins[name]["shapes"]) for name in published if name in signal_pins]
        ordered = len(heights) == len(published) and all(a > b for a, b in zip(heights, heights[1:]))
        failures.check("west pin order", ordered, f"{len(published)} pins north to south in the published order" if ordered else "west pins out of the published order")

    # spare cells: complete sets, fixed where the grid put them
    prefix = settings.get("SPARE_PREFIX", "")
    spares = {name: component for name, component in components.items() if prefix and name.startswith(prefix)}

    def size(component):
        width, height = masters[component["master"]]["size"]
        return width * height

    sets = defaultdict(list)
    set_cells = defaultdict(list)
    for name, component in spares.items():
        index, _, role = name[len(prefix):].partition("_")
        sets[index].append((role, component["master"]))
        set_cells[index].append(name)
    mixes = defaultdict(int)
    for members in sets.values():
        mixes[tuple(sorted(members))] += 1
    mix = max(mixes, key=mixes.get, default=())
    partial = [index for index, members in sets.items() if tuple(sorted(members)) != mix]
    loose = [name for name, component in spares.items() if component.get("status") != "FIXED"]
    standard = [component for component in components.values()
                if masters[component["master"]]["class"] != "BLOCK" and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    spare_area = sum(size(component) for component in spares.values())
    standard_area = sum(size(component) for component in standard)
    failures.check("spare cells", bool(prefix) and bool(sets) and not partial and not loose,
                   f"{len(sets)} sets of {len(mix)} cells named {prefix or '(no SPARE_PREFIX)'}*, {spare_area:.1f} um2, "
                   f"{100.0 * spare_area / standard_area if standard_area else 0:.2f}% of the standard-cell area; "
                   f"{len(partial)} sets incomplete, {len(loose)} cells not fixed")
    set_order = sorted(sets, key=lambda index: (len(index), index))

    def centre(name):
        x0, y0, x1, y1 = box_of(components[name], masters[components[name]["master"]])
        return (x0 + x1) / 2, (y0 + y1) / 2

    # spare distance
    # The farthest member of a set in Manhattan distance is found from the set's four diagonal extremes,
    # so a cell costs four subtractions a set instead of one a member.
    limit = args.spare_distance if args.spare_distance is not None else SPARE_DISTANCE_UM[args.level]
    physical = ("TAPCELL", "FILLER", "DECAP")
    logic = [name for name, component in components.items() if masters[component["master"]]["class"] != "BLOCK"
             and not component["master"].startswith(physical) and name not in spares]
    extremes = {}
    for index in set_order:
        if index not in partial:
            points = [centre(name) for name in set_cells[index]]
            extremes[index] = [min(sx * x + sy * y for x, y in points) for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]
    if extremes and logic:
        distances = []
        for name in logic:
            x, y = centre(name)
            distances.append(min((max(x + y - a, x - y - b, y - x - c, -x - y - d), index)
                                 for index, (a, b, c, d) in extremes.items()) + (name,))
        distance, index, name = max(distances, key=lambda item: item[0])
        beyond = sum(1 for item in distances if item[0] > limit)
        failures.check("spare distance", distance <= limit,
                       f"{len(logic)} logic cells, worst {name} at {distance:.1f} um from the farthest cell of set {index}, "
                       f"limit {limit:.0f} um; {beyond} cells beyond it")
    else:
        failures.check("spare distance", False, f"{len(extremes)} full sets and {len(logic)} logic cells to measure")

    # spare ties: inputs on the set's own tie net, outputs open
    netlist = Netlist(design, masters)
    offences = []
    for index in set_order:
        tie_net = f"{prefix}{index}_low"
        members = set(set_cells[index])
        if tie_net not in design["nets"]:
            offences.append(f"set {index} has no net {tie_net}")
            continue
        driver = netlist.driver(tie_net)
        if driver is None or driver[0] not in members or not netlist.master_name(driver[0]).startswith("TIELO"):
            offences.append(f"{tie_net} driven by {' '.join(driver) if driver else 'nothing'}, not a TIELO of set {index}")
        for cell in sorted(members):
            master = masters[components[cell]["master"]]
            for pin, view in sorted(master["pins"].items()):
                if view["use"] in ("POWER", "GROUND"):
                    continue
                net = netlist.net_of.get((cell, pin))
                if view["direction"] == "OUTPUT" and master["name"].startswith("TIELO"):
                    wrong = net != tie_net
                elif view["direction"] == "OUTPUT":
                    wrong = net is not None and design["nets"][net]["terms"] != [(cell, pin)]
                else:
                    wrong = net != tie_net
                if wrong:
                    offences.append(f"{cell} {pin} ({view['direction'].lower()}) on {net or 'no net'}")
        offences += [f"{owner} {pin} on {tie_net}" for owner, pin in design["nets"][tie_net]["terms"] if owner not in members]
    failures.check("spare ties", bool(set_order) and not offences,
                   f"every input of {len(set_order)} sets on its set's {prefix}K_low, every output open, no other pin on those nets"
                   if not offences else f"{offences[0]} (first of {len(offences)})" if set_order else "no spare sets")

    # spare set map
    if args.spare_map:
        row_bottoms = sorted({row[1] for row in design["rows"]})
        lines = ["level set x_um y_um row cells"]
        for index in set_order:
            boxes = [box_of(components[name], masters[components[name]["master"]]) for name in set_cells[index]]
            x, y = min(box[0] for box in boxes), min(box[1] for box in boxes)
            row = bisect.bisect_right(row_bottoms, y + 0.001) - 1
            lines.append(f"{args.level} {index} {x:.3f} {y:.3f} {row} {len(boxes)}")
        try:
            with open(args.spare_map, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            failures.check("spare map", bool(set_order), f"{len(set_order)} sets listed in {args.spare_map}")
        except OSError as error:
            failures.check("spare map", False, str(error))

    # tile utilization
    if args.level == "tile":
        core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = sum(size(component) for component in components.values())
        utilization = 100.0 * area / core_area
        without = 100.0 * (area - spare_area) / core_area
        # The outline is drawn for the placed tile at the target, so a tile well under it fails as well as one over it.
        # The spares count in, since they take sites like any cell.
        failures.check("tile utilization", abs(utilization - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_TOLERANCE_PCT,
                       f"{utilization:.1f}% of the core with the spare cells, {without:.1f}% without, "
                       f"target {TILE_UTILIZATION_PCT:.0f}% within {TILE_UTILIZATION_TOLERANCE_PCT:.0f} point")

    # macros: inside the die, apart, and pins facing their logic
    macros = {name: component for name, component in components.items() if masters[component["master"]]["class"] == "BLOCK"}
    boxes = {name: box_of(component, masters[component["master"]]) for name, component in macros.items()}
    outside = [name for name, box in boxes.items() if not covers(die, box)]
    names = sorted(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    if args.level == "top":
        failures.check("macros", not outside and not overlapping and len(macros) == 21,
                       f"{len(macros)} macros inside the die, none overlapping" if not (outside or overlapping) else f"outside {outside[:2]}, overlapping {overlapping[:2]}")
        tiles = {name: box for name, box in boxes.items() if macros[name]["master"] == "mdet_tile"}
        tile_width, tile_height = masters["mdet_tile"]["size"]

        def groups(key, pitch):
            found = []
            for box in sorted(tiles.values(), key=key):
                if found and key(box) - key(found[-1][0]) < pitch / 2:
                    found[-1].append(box)
                else:
                    found.append([box])
            return found

        rows = groups(lambda box: box[1], tile_height)
        columns = groups(lambda box: box[0], tile_width)
        failures.check("tile array", len(tiles) == 16 and len(rows) == 4 and len(columns) == 4 and all(len(row) == 4 for row in rows),
                       f"{len(tiles)} tiles in {len(rows)} rows and {len(columns)} columns")
        # The widest gap in each column is the spine; every other gap is a channel.
        channels = [b[0] - a[2] for row in rows for a, b in zip(sorted(row), sorted(row)[1:])]
        spines = []
        for column in columns:
            stack = sorted(column, key=lambda box: box[1])
            gaps = [(b[1] - a[3], (a[3] + b[1]) / 2) for a, b in zip(stack, stack[1:])]
            if gaps:
                spines.append(max(gaps))
                channels += [gap for gap, _ in gaps if (gap, _) != max(gaps)]
        failures.check("channels", bool(channels) and all(0 <= gap <= CHANNEL_MAX_UM for gap in channels),
                       f"channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, limit {CHANNEL_MAX_UM:.0f} um; "
                       f"spine {min(spines, default=(0, 0))[0]:.2f} um")
        spine_y = min(spines, default=(0, 0))[1]

        # Channels are plain: no logic cell stands between two tiles. End caps and taps of the
        # rows cut at the tiles' edges carry no logic and are left out.
        gaps = [(a[2], a[1], b[0], a[3]) for row in rows for a, b in zip(sorted(row), sorted(row)[1:])]
        for column in columns:
            stack = sorted(column, key=lambda box: box[1])
            gaps += [(a[0], a[3], a[2], b[1]) for a, b in zip(stack, stack[1:]) if abs((a[3] + b[1]) / 2 - spine_y) > 0.01]
        crowded = [name for name, component in components.items() if masters[component["master"]]["class"] != "BLOCK"
                   and not name.startswith("PHY_EDGE_ROW") and not component["master"].startswith(physical)
                   and any(overlap(box_of(component, masters[component["master"]]), gap) for gap in gaps)]
        failures.check("plain channels", not crowded, f"{len(gaps)} channel pieces free of cells" if not crowded else f"{len(crowded)} cells in channels, such as {crowded[0]}")
        wrong = [name for name, box in tiles.items()
                 if pin_side(macros[name], masters["mdet_tile"]) != ("north" if (box[1] + box[3]) / 2 < spine_y else "south")]
        failures.check("tile orientation", not wrong, "every tile's pins face the spine" if not wrong else f"{len(wrong)} tiles face away, such as {wrong[0]}")
        middle = (die[0] + die[2]) / 2
        wrong = [name for name, box in boxes.items() if macros[name]["master"] != "mdet_tile"
                 and pin_side(macros[name], masters[macros[name]["master"]]) != ("east" if box[2] < middle else "west")]
        failures.check("SRAM orientation", not wrong, "SRAM pins face the logic" if not wrong else f"facing away: {wrong}")

        # keep-out
        # The keep-out keeps the footprint that was published for the monitor, whatever the tile's size.
        try:
            keepout_width, keepout_height = (float(value) for value in settings["TOP_KEEPOUT"].split())
        except (KeyError, ValueError):
            failures.check("keep-out", False, "no TOP_KEEPOUT of width and height in the flow settings")
            keepout_width, keepout_height = tile_width, tile_height
        keepout = (die[2] - keepout_width, die[1], die[2], die[1] + keepout_height)
        inside = [name for name, component in components.items() if overlap(box_of(component, masters[component["master"]]), keepout)]
        rows_inside = [row for row in design["rows"] if overlap((row[0], row[1], row[2], row[1] + 0.27), keepout)]
        wires = [shape for shape in design["special"] if shape[0] in KEEPOUT_LAYERS and overlap(shape[1:], keepout)]
        wires += [shape for net in design["nets"].values() for shape in net["wires"] if shape[0] in KEEPOUT_LAYERS and overlap(shape[1:], keepout)]
        placement = any(kind == "PLACEMENT" and covers(box, keepout) for kind, box in design["blockages"])
        routing = all(any(kind == layer and covers(box, keepout) for kind, box in design["blockages"]) for layer in KEEPOUT_LAYERS)
        failures.check("keep-out", not inside and not rows_inside and not wires and placement and routing,
                       f"{keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} um: {len(inside)} cells, {len(rows_inside)} rows, "
                       f"{len(wires)} M1-M4 wires; placement blockage {'present' if placement else 'missing'}, "
                       f"M1-M4 blockages {'present' if routing else 'missing'}")

    # scan
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in components.items() if component["master"].startswith("DFF") and name not in spares
             and not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in excluded)]
    failures.check("scan flops", scan_flops and not plain,
                   f"{len(scan_flops)} scan flops, {len(plain)} plain flops outside the exclusions and the spare cells")

    chains = TILE_CHAINS if args.level == "tile" else TOP_CHAINS
    tile_lengths = {}
    if args.tile_def:
        try:
            tile = Netlist(read_def(args.tile_def), masters)
        except (OSError, AttributeError, ValueError) as error:
            print(f"FAIL inputs: {error}")
            return 1
        for chain in range(TILE_CHAINS):
            flops, _, _ = trace_chain(tile, tile.net_of.get(("PIN", f"scan_in[{chain}]")), f"scan_out[{chain}]")
            tile_lengths[chain] = len(flops)
    on_chain = set()
    lengths = []
    complete = True
    for chain in range(chains):
        start = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        flops, tiles, ended = trace_chain(netlist, start, f"scan_out[{chain}]")
        length = len(flops) + sum(tile_lengths.get(tile_chain, 0) for _, tile_chain in tiles)
        clocks = {netlist.clock_port(flop) for flop in flops}
        through = [(netlist.tile_index(tile), tile_chain) for tile, tile_chain in tiles]
        right_tile = through == [(chain // 2, chain % 2)] if args.level == "top" and chain < 32 else not through
        complete &= ended and len(clocks) <= 1 and length <= CHAIN_MAX_FLOPS and right_tile
        on_chain.update(flops)
        lengths.append(length)
        if not ended or len(clocks) > 1 or not right_tile:
            print(f"     chain {chain}: {length} flops, {'ends at its port' if ended else 'broken'}, "
                  f"clocks {sorted(c or '?' for c in clocks)}, tile chains {through}")
    missed = len(set(scan_flops) - on_chain)
    failures.check("scan chains", complete and not missed,
                   f"{chains} chains of {min(lengths)} to {max(lengths)} flops, limit {CHAIN_MAX_FLOPS}, one clock each; {missed} scan flops off every chain")

    print(f"{'FAIL' if failures.count else 'PASS'} {args.level}: {failures.count} checks failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
