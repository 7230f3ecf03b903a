#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = {
    "clock_tree": "clock tree buffers and inverters",
    "clock_gates": "clock gates and their copies",
    "clock_delay": "clock delay buffers",
    "registers": "registers",
    "hold": "hold buffers",
    "logic": "other logic",
    "physical": "fill, decap and tap",
    "sram": "SRAMs",
    "spare": "spare cells",
    "tiles": "tiles",
}
CLOCK_GROUPS = ("clock_tree", "clock_gates", "clock_delay")
FLAVOURS = {"L": "LVT (_L)", "R": "RVT (_R)", "SL": "SLVT (_SL)", "sram": "SRAMs", "tiles": "tiles (their view)"}
CORNERS = ("SS", "TT", "FF")

TILE_MASTER = "mdet_tile"
STD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
SRAM_MASTER = re.compile(r"^fakeram")

# cell families of the kit by function
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
PLAIN_LOGIC = re.compile(r"^(NAND|AND|NOR|OR|XNOR|XOR|AOI|AO|OAI|OA|A2O1A1|O2A1O1|FA|HA|MAJ|TIEHI|TIELO)")

# The hold repair names its buffers hold<N>, and flow/scripts/hold_report.tcl and the routed report count them by it.
HOLD_NAME = re.compile(r"^hold")
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_delay|sram_clock_|cfg_delay)")
DELAY_NAME = re.compile(r"^(clock_delay|sram_clock_|cfg_delay)")
# Spare cells are named by the prefix that the flow gives them (flow/scripts/spare_cells.tcl). A spare flip-flop's
# clock pin is tied low by its own set's tie cell, and is the only clock pin that may end at a tie.
SPARE_NAME = re.compile(r"^spare_")

# The timer adds power in single precision, so its totals stand up to a few parts in 1e5 off a sum of its rows.
RELATIVE_TOLERANCE = 1e-4


class Checks:
    def __init__(self, level):
        self.level = level
        self.failed = 0
        self.lines = []

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, name, detail):
        self.say(f"FAIL {self.level} {name}: {detail}")
        self.failed += 1

    def passed(self, name, detail):
        self.say(f"PASS {self.level} {name}: {detail}")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths, checks):
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            checks.fail("LEF", f"cannot read {path} ({error.strerror})")
            continue
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in masters and masters[words[1]] is macro:
                    macro = None
    return masters


def read_def(path, checks):
    components = {}
    ports = {}
    nets = {}
    section = None
    port = None
    net = None
    collecting = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        checks.fail("DEF", f"cannot read {path} ({error.strerror})")
        return components, ports, nets
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("END "):
                section = None
                continue
            if text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = text.split()[0]
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                components[unescape(words[1])] = words[2]
            elif section == "PINS":
                if text.startswith("- "):
                    port = unescape(text.split()[1])
                    ports[port] = ""
                match = re.search(r"DIRECTION (\w+)", text)
                if match and port is not None:
                    ports[port] = match.group(1)
            elif section == "NETS":
                if text.startswith("- "):
                    net = nets.setdefault(unescape(text.split()[1]), [])
                    collecting = True
                if collecting:
                    stop = min((i for i in (text.find("+"), text.find(";")) if i >= 0), default=len(text))
                    for inst, pin in connection.findall(text[:stop]):
                        net.append((unescape(inst), unescape(pin)))
                    if stop < len(text):
                        collecting = False
    if not components or not nets:
        checks.fail("DEF", f"no components or nets in {path}")
    return components, ports, nets


def family(master):
    match = STD_CELL.match(master)
    if not match:
        return None, None
    return re.sub(r"x(p)?\d+\w*$", "", match.group(1)), match.group(2)


class Design:
    def __init__(self, components, ports, nets, masters, checks):
        self.components = components
        self.masters = masters
        self.checks = checks
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for name, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = name
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[name] = (inst, pin)
                else:
                    self.loads.setdefault(name, []).append((inst, pin))

    def lef_pin(self, inst, pin):
        macro = self.masters.get(self.components.get(inst, ""))
        return macro["pins"].get(pin) if macro else None

    def direction(self, inst, pin):
        found = self.lef_pin(inst, pin)
        return found["direction"] if found else ""

    def is_clock_pin(self, inst, pin):
        found = self.lef_pin(inst, pin)
        return bool(found) and found["use"] == "CLOCK"

    def input_pins(self, inst):
        macro = self.masters.get(self.components[inst], {"pins": {}})
        return [pin for pin, data in macro["pins"].items()
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]

    def clock_network(self):
        """Cells between the clock ports and every clock pin, traced up from the clock pins of the cells to find the
        ports, then down from the ports through buffers, inverters and clock gates."""
        roots = set()
        self.spare_clock_pins = 0
        for (inst, pin), net in self.pin_net.items():
            if not self.is_clock_pin(inst, pin):
                continue
            for _ in range(1000):
                source = self.driver.get(net)
                if source is None:
                    self.checks.fail("clock trace", f"net {net} to {inst}/{pin} has no driver")
                    break
                if (SPARE_NAME.match(inst) and source[0] != "PIN" and SPARE_NAME.match(source[0])
                        and family(self.components[source[0]])[0] == "TIELO" and net == self.pin_net[(inst, pin)]):
                    self.spare_clock_pins += 1
                    break
                if source[0] == "PIN":
                    roots.add(source[1])
                    break
                upstream = self.trace_input(source[0])
                if upstream is None:
                    self.checks.fail("clock trace", f"{source[0]} ({self.components[source[0]]}) drives a clock pin "
                                     "and is neither a buffer, an inverter nor a clock gate")
                    break
                net = upstream
            else:
                self.checks.fail("clock trace", f"no clock port above {inst}/{pin}")

        network = set()
        sinks = {"register clock pins": 0, "clock gate inputs": 0, "SRAM clock pins": 0, "tile clock pins": 0}
        strays = []
        pending = [net for net, source in self.driver.items() if source[0] == "PIN" and source[1] in roots]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for inst, pin in self.loads.get(net, []):
                master = self.components[inst]
                kind, _ = family(master)
                output = None
                if kind and CLOCK_GATE.match(kind):
                    if self.is_clock_pin(inst, pin):
                        sinks["clock gate inputs"] += 1
                        output = "GCLK"
                    else:
                        strays.append(f"{inst}/{pin}")
                        continue
                elif kind and BUFFER.match(kind):
                    output = "Y"
                elif kind and REGISTER.match(kind) and self.is_clock_pin(inst, pin):
                    sinks["register clock pins"] += 1
                    continue
                elif master == TILE_MASTER:
                    sinks["tile clock pins"] += 1
                    continue
                elif SRAM_MASTER.match(master):
                    sinks["SRAM clock pins"] += 1
                    continue
                else:
                    strays.append(f"{inst}/{pin}")
                    continue
                network.add(inst)
                downstream = self.pin_net.get((inst, output))
                if downstream and downstream not in seen:
                    seen.add(downstream)
                    pending.append(downstream)
        if strays:
            self.checks.fail("clock trace", f"{len(strays)} clock nets reach a pin that is not a clock pin, "
                             f"first {', '.join(sorted(strays)[:3])}")
        return sorted(roots), network, sinks

    def trace_input(self, inst):
        kind, _ = family(self.components[inst])
        if kind and CLOCK_GATE.match(kind):
            return self.pin_net.get((inst, "CLK"))
        if kind and BUFFER.match(kind):
            inputs = self.input_pins(inst)
            if len(inputs) == 1:
                return self.pin_net.get((inst, inputs[0]))
        return None


def classify(design, network, checks):
    groups = {}
    unknown = []
    for inst, master in design.components.items():
        kind, _ = family(master)
        if inst in network:
            if kind and CLOCK_GATE.match(kind):
                group = "clock_gates"
            elif DELAY_NAME.match(inst):
                group = "clock_delay"
            else:
                group = "clock_tree"
            if HOLD_NAME.match(inst):
                checks.fail("classes", f"hold buffer {inst} is on the clock network")
        elif SPARE_NAME.match(inst):
            group = "spare"
        elif CLOCK_NAME.match(inst) or (kind and CLOCK_GATE.match(kind)):
            checks.fail("classes", f"{inst} ({master}) is named or built as a clock cell but is off the clock network")
            group = "logic"
        elif master == TILE_MASTER:
            group = "tiles"
        elif SRAM_MASTER.match(master) and design.masters.get(master, {}).get("class") == "BLOCK":
            group = "sram"
        elif kind is None:
            unknown.append(f"{inst} ({master})")
            continue
        elif PHYSICAL.match(kind):
            group = "physical"
        elif REGISTER.match(kind):
            group = "registers"
        elif HOLD_NAME.match(inst):
            if not BUFFER.match(kind):
                checks.fail("classes", f"hold buffer {inst} is a {master}")
            group = "hold"
        elif BUFFER.match(kind) or PLAIN_LOGIC.match(kind):
            group = "logic"
        else:
            unknown.append(f"{inst} ({master})")
            continue
        groups[inst] = group
    if unknown:
        checks.fail("classes", f"{len(unknown)} instances fit no group, first {', '.join(sorted(unknown)[:3])}")
    return groups


def flavour(master):
    if master == TILE_MASTER:
        return "tiles"
    if SRAM_MASTER.match(master):
        return "sram"
    _, vt = family(master)
    return vt


def read_table(path, columns, checks, name):
    rows = {}
    total = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        checks.fail(name, f"cannot read {path} ({error.strerror})")
        return None, None
    if not lines or lines[0].split("\t") != columns:
        checks.fail(name, f"{path} does not start with the header {' '.join(columns)}")
        return None, None
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("# total_w "):
            try:
                total = float(line.split()[2])
            except (IndexError, ValueError):
                checks.fail(name, f"unparsed line {number} of {path}: {line!r}")
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(columns) or fields[0] in rows or total is not None:
                raise ValueError
            rows[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
        except ValueError:
            checks.fail(name, f"unparsed line {number} of {path}: {line[:80]!r}")
            return None, None
    return rows, total


def signoff_total(report_path, record_path, design_name, checks):
    """Sign-off's total power in mW and where it was read: the run's report.json, or else the record of the run."""
    try:
        report = json.loads(Path(report_path).read_text())
        return report["figures"]["power_mw"], report_path, report
    except (OSError, ValueError, KeyError):
        pass
    try:
        with open(record_path) as handle:
            for row in csv.reader(handle):
                if row[:2] == [design_name, "power_mw"]:
                    digits = len(row[2].split(".")[1]) if "." in row[2] else 0
                    checks.say(f"NOTE {checks.level}: no power_mw in {report_path}, so the total is the record's "
                               f"({record_path}), given to {digits} decimals")
                    return float(row[2]), record_path, None
    except (OSError, ValueError, IndexError):
        pass
    checks.fail("power total", f"no power_mw in {report_path} nor a {design_name} row in {record_path}")
    return None, None, None


def macro_power(config_path, checks):
    """The power that sign-off assumes for each macro in [power.macro_mw], following the configuration's includes."""
    figures = {}
    pending = [Path(config_path)]
    while pending:
        path = pending.pop()
        try:
            data = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            checks.fail("configuration", f"cannot read {path} ({error})")
            continue
        includes = data.get("include", [])
        pending.extend(Path(item) for item in ([includes] if isinstance(includes, str) else includes))
        figures.update(data.get("power", {}).get("macro_mw", {}))
    return figures


def close(value, reference, decimals=None):
    allowed = abs(reference) * RELATIVE_TOLERANCE
    if decimals is not None:
        allowed = max(allowed, 0.5 * 10 ** -decimals)
    return abs(value - reference) <= allowed


def table(headings, rows, widths):
    lines = []
    for row in [headings] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def power_section(checks, title, power, total):
    rows = []
    for group, label in GROUPS.items():
        figures = power.get(group)
        if not figures:
            continue
        rows.append([label, f"{figures['cells']:,}", f"{figures['internal']:.3f}", f"{figures['switching']:.3f}",
                     f"{figures['leakage']:.3f}", f"{figures['total']:.3f}", f"{100 * figures['total'] / total:.1f}%"])
    cells = sum(figures["cells"] for figures in power.values())
    sums = {key: sum(figures[key] for figures in power.values()) for key in ("internal", "switching", "leakage")}
    rows.append(["total", f"{cells:,}", f"{sums['internal']:.3f}", f"{sums['switching']:.3f}", f"{sums['leakage']:.3f}",
                 f"{total:.3f}", "100.0%"])
    checks.say(title)
    for line in table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows,
                      [34, 9, 12, 13, 11, 9, 7]):
        checks.say(line)
    clock = sum(power[group]["total"] for group in CLOCK_GROUPS if group in power)
    checks.say(f"clock network {clock:.3f} mW ({100 * clock / total:.1f}%), "
               f"hold buffers {power.get('hold', {}).get('total', 0.0):.3f} mW "
               f"({100 * power.get('hold', {}).get('total', 0.0) / total:.1f}%)")
    checks.say()


def leakage_sections(checks, title, leakage):
    rows = []
    for key, label in FLAVOURS.items():
        if not any(key in leakage[corner]["flavours"] for corner in CORNERS):
            continue
        cells = leakage["SS"]["flavours"].get(key, {}).get("cells", 0)
        rows.append([label, f"{cells:,}"] + [f"{leakage[corner]['flavours'].get(key, {}).get('w', 0.0) * 1e3:.4f}"
                                              for corner in CORNERS])
    rows.append(["total", f"{sum(item['cells'] for item in leakage['SS']['flavours'].values()):,}"]
                + [f"{leakage[corner]['total'] * 1e3:.4f}" for corner in CORNERS])
    checks.say(f"{title} leakage by threshold flavour")
    for line in table(["flavour", "cells"] + [f"{corner} mW" for corner in CORNERS], rows, [20, 9, 9, 9, 9]):
        checks.say(line)
    slvt = leakage["SS"]["flavours"].get("SL", {"cells": 0, "w": 0.0})
    cells = sum(item["cells"] for key, item in leakage["SS"]["flavours"].items() if key in ("L", "R", "SL"))
    if cells:
        checks.say(f"SLVT {100 * slvt['cells'] / cells:.1f}% of {cells:,} standard cells, "
                   f"{100 * slvt['w'] / leakage['SS']['total']:.1f}% of the leakage at SS")
    checks.say()

    rows = []
    for group, label in GROUPS.items():
        item = leakage["SS"]["groups"].get(group)
        if item:
            rows.append([label, f"{item['cells']:,}", f"{item['w'] * 1e3:.4f}",
                         f"{100 * item['w'] / leakage['SS']['total']:.1f}%"])
    rows.append(["total", f"{sum(item['cells'] for item in leakage['SS']['groups'].values()):,}",
                 f"{leakage['SS']['total'] * 1e3:.4f}", "100.0%"])
    checks.say(f"{title} leakage at SS by group")
    for line in table(["group", "cells", "SS mW", "share"], rows, [34, 9, 9, 7]):
        checks.say(line)
    checks.say()


def level_power(args, design, groups, checks):
    rows, _ = read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                         checks, "power table")
    if rows is None:
        return None, None
    power = {}
    mismatched = [name for name, (master, _) in rows.items() if design.components.get(name) != master]
    if mismatched:
        checks.fail("power table", f"{len(mismatched)} instances are not in {args.def_file} with the same cell, "
                    f"first {', '.join(sorted(mismatched)[:3])}")
    missing = sorted(set(design.components) - set(rows))
    if missing:
        checks.fail("power table", f"{len(missing)} instances of the layout are missing, first {', '.join(missing[:3])}")
    for name, (master, values) in rows.items():
        group = groups.get(name)
        if group is None:
            continue
        figures = power.setdefault(group, {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
        figures["cells"] += 1
        for key, value in zip(("internal", "switching", "leakage", "total"), values):
            figures[key] += 1e3 * value
    return power, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that sign-off read")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--record", required=True, help="runs/signoff.csv, read when report.json lacks the total")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--leakage", action="append", default=[], help="CORNER=TABLE from corner_report.tcl")
    parser.add_argument("--tile-json", help="the tile's summary, for the top")
    parser.add_argument("--json", required=True, help="summary written for the level above")
    args = parser.parse_args()

    checks = Checks(args.level)
    design_name = f"mdet_{args.level}"
    masters = read_lefs(args.lef, checks)
    components, ports, nets = read_def(args.def_file, checks)
    design = Design(components, ports, nets, masters, checks)

    # groups from the layout's connectivity
    roots, network, sinks = design.clock_network()
    groups = classify(design, network, checks)
    checks.say(f"{design_name}: {len(components):,} instances in {args.def_file}; clock ports {', '.join(roots) or 'none'}; "
               + ", ".join(f"{count:,} {label}" for label, count in sinks.items() if count)
               + f"; {design.spare_clock_pins:,} spare flip-flop clock pins tied low")
    checks.say()

    # power at TT
    summary = {"level": args.level, "power": {}, "leakage": {}}
    power, rows = level_power(args, design, groups, checks)
    reference, source, report = signoff_total(args.signoff_report, args.record, design_name, checks)
    tile = None
    if args.tile_json:
        try:
            tile = json.loads(Path(args.tile_json).read_text())
        except (OSError, ValueError) as error:
            checks.fail("tile summary", f"cannot read {args.tile_json} ({error})")
    tiles = sum(1 for master in components.values() if master == TILE_MASTER)
    if tiles and tile is None:
        checks.fail("tile summary", f"{tiles} tiles placed and no tile summary given")

    if power is not None and reference is not None:
        # Sign-off counts each tile with its own run and adds to each SRAM's Liberty power the figure that its
        # configuration assumes for the macro.
        assumed = macro_power(args.config, checks)
        sram_liberty = power.get("sram", {}).get("total", 0.0)
        sram_assumed = sum(assumed.get(rows[name][0], 0.0) for name, group in groups.items() if group == "sram")
        if "sram" in power:
            power["sram"]["total"] += sram_assumed
        if tiles:
            if power["tiles"]["total"] != 0.0:
                checks.fail("power table", f"the tiles carry {power['tiles']['total']:.3f} mW in the table, "
                            "which sign-off's rule of one tile run per instance does not expect")
            if tile is not None:
                power["tiles"] = {"cells": tiles, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                  "total": tiles * tile["power_total"]}
        total = sum(figures["total"] for figures in power.values())
        decimals = None if source == args.signoff_report else 3
        if close(total, reference, decimals):
            checks.passed("power sum", f"{total:.4f} mW against {reference:.4f} mW from {source}")
        else:
            checks.fail("power sum", f"{total:.4f} mW against {reference:.4f} mW from {source}")
        if report and not tiles and not assumed:
            for key, label in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                               ("leakage", "leakage_power_mw")):
                value = sum(figures[key] for figures in power.values())
                if label in report["figures"] and not close(value, report["figures"][label]):
                    checks.fail("power sum", f"{key} {value:.4f} mW against {report['figures'][label]:.4f} mW")
        if report:
            recorded = report.get("inputs", {}).get(f"build/{args.level}/final.def")
            if recorded and recorded != hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest():
                checks.fail("power table", f"{args.def_file} is not the DEF that the sign-off run read")
        power_section(checks, f"{design_name} power at TT on the workload ({args.power})", power, total)
        if report and "clock_power_mw" in report["figures"]:
            checks.say(f"sign-off's clock group: {report['figures']['clock_power_mw']:.3f} mW")
            checks.say()
        if sram_assumed:
            checks.say(f"SRAMs: {sram_liberty:.3f} mW from their Liberty views and {sram_assumed:.3f} mW assumed per "
                       f"macro by {args.config} (estimate)")
            checks.say()
        summary["power"] = power
        summary["power_total"] = total

    # leakage at each corner
    corners = dict(item.split("=", 1) for item in args.leakage if "=" in item)
    for corner in CORNERS:
        if corner not in corners:
            checks.fail("leakage", f"no table for {corner}")
            continue
        leakage_rows, table_total = read_table(corners[corner], ["instance", "cell", "leakage_w"], checks,
                                               f"leakage table {corner}")
        if leakage_rows is None:
            continue
        if table_total is None:
            checks.fail(f"leakage table {corner}", f"no total line in {corners[corner]}")
            continue
        figures = {"groups": {}, "flavours": {}, "total": table_total}
        strangers = [name for name, (master, _) in leakage_rows.items() if components.get(name) != master]
        if strangers:
            checks.fail(f"leakage table {corner}", f"{len(strangers)} instances not in the layout with the same cell, "
                        f"first {', '.join(sorted(strangers)[:3])}")
        absent = sorted(name for name, group in groups.items() if group != "physical" and name not in leakage_rows)
        if absent:
            checks.fail(f"leakage table {corner}", f"{len(absent)} instances of the layout missing, first {absent[0]}")
        for name, (master, (value,)) in leakage_rows.items():
            group = groups.get(name)
            kind = flavour(master)
            if group is None or kind is None:
                continue
            for key, bucket in ((group, figures["groups"]), (kind, figures["flavours"])):
                item = bucket.setdefault(key, {"cells": 0, "w": 0.0})
                item["cells"] += 1
                item["w"] += value
        value = sum(item["w"] for item in figures["groups"].values())
        if close(value, table_total):
            checks.passed(f"leakage sum {corner}", f"{value * 1e3:.4f} mW against {table_total * 1e3:.4f} mW")
        else:
            checks.fail(f"leakage sum {corner}", f"{value * 1e3:.4f} mW against {table_total * 1e3:.4f} mW")
        summary["leakage"][corner] = figures
    checks.say()
    if len(summary["leakage"]) == len(CORNERS):
        leakage_sections(checks, f"{design_name} (without the physical-only cells, which have no Liberty view)",
                         summary["leakage"])

    # whole block: the top's own groups and each tile's
    if tiles and tile is not None and summary["power"] and len(summary["leakage"]) == len(CORNERS):
        whole_power = {group: dict(figures) for group, figures in summary["power"].items() if group != "tiles"}
        for group, figures in tile["power"].items():
            item = whole_power.setdefault(group, {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                                  "total": 0.0})
            for key in item:
                item[key] += tiles * figures[key]
        power_section(checks, f"whole block, the top and {tiles} tiles, power at TT", whole_power,
                      sum(figures["total"] for figures in whole_power.values()))
        whole_leakage = {}
        for corner in CORNERS:
            own = summary["leakage"][corner]
            below = tile["leakage"][corner]
            figures = {"groups": {}, "flavours": {}}
            for part in ("groups", "flavours"):
                for key, item in own[part].items():
                    if key != "tiles":
                        figures[part][key] = dict(item)
                for key, item in below[part].items():
                    target = figures[part].setdefault(key, {"cells": 0, "w": 0.0})
                    target["cells"] += tiles * item["cells"]
                    target["w"] += tiles * item["w"]
            figures["total"] = sum(item["w"] for item in figures["groups"].values())
            whole_leakage[corner] = figures
        leakage_sections(checks, f"whole block, the top and {tiles} tiles,", whole_leakage)

    try:
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    except OSError as error:
        checks.fail("summary", f"cannot write {args.json} ({error.strerror})")
    if checks.failed:
        checks.say(f"FAIL {args.level} power groups: {checks.failed} checks failed")
    else:
        checks.say(f"PASS {args.level} power groups")
    print("\n".join(checks.lines))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
