#!/usr/bin/env python3
import argparse
import fnmatch
import sys

# targets of the specification
SLVT_MAX_PCT = 25.0
HOLD_BUFFER_AREA_MAX_PCT = 7.0
TILES = 16
# spare cells, as a share of each level's cell area (Floorplan, power grid and clocking, section Spare cells)
SPARE_MIN_PCT = 0.5
SPARE_MAX_PCT = 1.0

DESIGNS = {"tile": "mdet_tile", "top": "mdet_top"}
SLACK_KEYS = ("setup_wns_ps", "hold_slow_ps", "hold_fast_ps", "func_setup_wns_ps", "func_hold_slow_ps", "func_hold_fast_ps")


class MissingKey(Exception):
    pass


class Report:
    def __init__(self, level, path):
        self.level = level
        self.path = path
        self.values = {}
        self.problems = []
        self.readable = False
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.problems.append(f"cannot read {path} ({error.strerror})")
            return
        self.readable = True
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 2 or words[0] in self.values:
                    raise ValueError
                self.values[words[0]] = float(words[1])
            except ValueError:
                self.problems.append(f"unparsed line {number} of {path}: {line.strip()!r}")

    def __getitem__(self, key):
        if key not in self.values:
            raise MissingKey(f"no {key} in {self.path}")
        return self.values[key]


def read_pending(path):
    keys = []
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return keys, [f"cannot read {path} ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        words = line.split(maxsplit=1)
        if not words:
            continue
        if len(words) < 2:
            problems.append(f"unparsed line {number} of {path}: {line.strip()!r}")
            continue
        keys.append(words[0])
    return keys, problems


def listed(keys, key):
    """The pending row that covers a key. NAME may hold a wildcard, and a row that names an item covers the check only with * there."""
    for row in keys:
        pattern = row[:-2] if row.count(":") == 2 and row.endswith(":*") else row
        if fnmatch.fnmatchcase(key, pattern):
            return row
    return None


class Verdict:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0

    def fail(self, name, detail):
        print(f"FAIL {name}: {detail}")
        self.failed += 1

    def judge(self, name, key, measure):
        try:
            passed, detail = measure()
        except MissingKey as error:
            self.fail(name, str(error))
            return
        except ZeroDivisionError:
            self.fail(name, "no cells counted")
            return
        if passed:
            print(f"PASS {name}: {detail}")
            return
        keys = key if isinstance(key, tuple) else (key,)
        row = next((found for found in (listed(self.pending, each) for each in keys) if found), None)
        if row:
            print(f"OPEN {name}: {detail} (listed in signoff/pending as {row})")
            return
        self.fail(name, detail)


def judge_level(verdict, report):
    level = report.level
    design = DESIGNS[level]

    def markers():
        count = report["router_violations"]
        return count == 0, f"{count:.0f} in the detailed router's report"

    def unrouted():
        count = report["unrouted_nets"]
        return count == 0, f"{count:.0f} (signal nets of two or more pins without wires)"

    def supply():
        count = report["unconnected_supply_pins"]
        return count == 0, f"{count:.0f} off the supply nets"

    def macros():
        count = report["illegal_macros"]
        return count == 0, f"{count:.0f} of {report['macros']:.0f} outside the core, overlapping another or not placed"

    def slack():
        figures = {key: report[key] for key in SLACK_KEYS}
        detail = (f"setup {figures['setup_wns_ps']:+.1f} ps (TNS {report['setup_tns_ps']:.1f}) at the slow corner, "
                  f"hold {figures['hold_slow_ps']:+.1f} ps slow and {figures['hold_fast_ps']:+.1f} ps fast, "
                  f"mission paths {figures['func_setup_wns_ps']:+.1f}, {figures['func_hold_slow_ps']:+.1f} "
                  f"and {figures['func_hold_fast_ps']:+.1f} ps")
        return min(figures.values()) >= 0, detail

    def slvt():
        share = 100.0 * report["slvt_cells"] / report["cells"]
        return share <= SLVT_MAX_PCT, f"{share:.1f}% of {report['cells']:,.0f} cells, limit {SLVT_MAX_PCT:.0f}%"

    def hold_buffers():
        share = report["hold_buffer_area_pct"]
        return share < HOLD_BUFFER_AREA_MAX_PCT, (
            f"{share:.2f}% of the cell area in {report['hold_buffers']:,.0f} buffers "
            f"({report['hold_buffer_area_um2']:.1f} um2), limit {HOLD_BUFFER_AREA_MAX_PCT:.0f}%")

    def spares():
        sets = report["spare_sets"]
        count = report["spare_cells"]
        area = report["spare_area_um2"]
        share = 100.0 * area / report["cell_area_um2"]
        return sets > 0 and count > 0 and SPARE_MIN_PCT <= share <= SPARE_MAX_PCT, (
            f"{count:.0f} cells in {sets:.0f} sets, {area:.1f} um2, {share:.2f}% of the cell area, "
            f"aim {SPARE_MIN_PCT} to {SPARE_MAX_PCT:.0f}%")

    verdict.judge(f"{level} router markers", f"{design}:routing", markers)
    verdict.judge(f"{level} unrouted nets", f"{design}:routing", unrouted)
    verdict.judge(f"{level} supply pins", f"{design}:grid", supply)
    verdict.judge(f"{level} macros", f"{design}:macros", macros)
    # The flow's extraction can read a few ps under sign-off's, so a miss of the flow alone has a key of its own.
    verdict.judge(f"{level} slack", (f"{design}:slack", f"{level}_flow_slack"), slack)
    verdict.judge(f"{level} SLVT share", "slvt_share", slvt)
    verdict.judge(f"{level} hold-buffer area", "hold_buffers", hold_buffers)
    verdict.judge(f"{level} spare cells", "spare_cells", spares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="routed.txt of the tile")
    parser.add_argument("--top", required=True, help="routed.txt of the top")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys, problems = read_pending(args.pending)
    verdict = Verdict(keys)
    for problem in problems:
        verdict.fail("pending", problem)

    reports = {level: Report(level, path) for level, path in (("tile", args.tile), ("top", args.top))}
    for level, report in reports.items():
        for problem in report.problems:
            verdict.fail(f"{level} report", problem)
        if report.readable:
            judge_level(verdict, report)

    # sixteen tiles and the top's own cells
    def whole():
        slvt = TILES * reports["tile"]["slvt_cells"] + reports["top"]["slvt_cells"]
        cells = TILES * reports["tile"]["cells"] + reports["top"]["cells"]
        share = 100.0 * slvt / cells
        return share <= SLVT_MAX_PCT, f"{share:.1f}% of {cells:,.0f} cells in {TILES} tiles and the top, limit {SLVT_MAX_PCT:.0f}%"

    verdict.judge("whole SLVT share", "slvt_share", whole)

    def whole_hold_buffers():
        hold = TILES * reports["tile"]["hold_buffer_area_um2"] + reports["top"]["hold_buffer_area_um2"]
        area = TILES * reports["tile"]["cell_area_um2"] + reports["top"]["cell_area_um2"]
        share = 100.0 * hold / area
        return share < HOLD_BUFFER_AREA_MAX_PCT, (
            f"{share:.2f}% of {area:,.1f} um2 in {TILES} tiles and the top, limit {HOLD_BUFFER_AREA_MAX_PCT:.0f}%")

    verdict.judge("whole hold-buffer area", "hold_buffers", whole_hold_buffers)

    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
