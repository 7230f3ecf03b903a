#!/usr/bin/env python3
"""Verdict of flat timing: every figure of the six sessions against its limit, with the misses that signoff/pending lists.

Each session (flow/scripts/flat_timing.tcl) writes its figures as "key value" lines and fails only where it cannot
time (missing or unmatched parasitics, a path class with no timed path, no clock arrival). This script judges them:

- setup and hold slack, overall, between registers, from inputs, to outputs, and of the stall and broadcast paths,
  are not negative, and the total negative slack is 0, in both modes at every corner;
- the skew of the trees' own arrivals over both levels is at most 120 ps at every corner (specification);
- at SS the top's registers are clocked within 400 ps on average and the spread with the derates is at most 120 ps
  (Floorplan, power grid and clocking, section Clocking).

A miss passes only under a row of the pending list whose key covers flat/MODE/CORNER/FIGURE (fnmatch patterns) and
whose reason gives the figure as the session wrote it. A flat/ row under which nothing fails is a fault of the list.
"""
import argparse
import fnmatch
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
SKEW_MAX_PS = 120.0
SPREAD_MAX_PS = 120.0
TOP_MEAN_MAX_PS = 400.0

# figure, what it is, and its test
SLACK = [(key, name) for key, name in (
    ("setup_wns_ps", "setup, worst"),
    ("register_setup_ps", "setup between registers"),
    ("input_setup_ps", "setup from inputs"),
    ("output_setup_ps", "setup to outputs"),
    ("stall_setup_ps", "stall setup"),
    ("broadcast_setup_ps", "broadcast setup"),
    ("hold_wns_ps", "hold, worst"),
    ("stall_hold_ps", "stall hold"),
    ("broadcast_hold_ps", "broadcast hold"),
)]
TOTALS = [("setup_tns_ps", "setup TNS"), ("hold_tns_ps", "hold TNS")]
# figures that are written but judged by none of the tests above; each must still be present and read
WRITTEN = ("derated_earliest_ps", "derated_latest_ps", "top_clock_pins", "top_earliest_ps", "top_latest_ps",
           "tile_clock_pins", "tile_earliest_ps", "tile_latest_ps", "tile_mean_ps", "sram_clock_pins",
           "sram_earliest_ps", "sram_latest_ps", "sram_mean_ps", "cfg_earliest_ps", "cfg_latest_ps",
           "clock_earliest_ps", "clock_latest_ps")


def read_pending(path):
    """Rows of the pending list as (key, reason, line number); problems as text."""
    rows, problems = [], []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return rows, [f"cannot read {path} ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        words = line.split(maxsplit=1)
        if not words:
            continue
        if len(words) < 2:
            problems.append(f"unparsed line {number} of {path}: {line.strip()!r}")
            continue
        rows.append((words[0], words[1], number))
    return rows, problems


class Session:
    """Figures of one session's report."""

    def __init__(self, mode, corner, path):
        self.mode, self.corner, self.path = mode, corner, path
        self.values, self.problems = {}, []
        self.parasitics = None
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.problems.append(f"cannot read {path} ({error.strerror})")
            return
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 2 and words[0] == "parasitics" and self.parasitics is None:
                self.parasitics = words[1]
                continue
            try:
                if len(words) != 2 or words[0] in self.values:
                    raise ValueError
                self.values[words[0]] = float(words[1])
            except ValueError:
                self.problems.append(f"unparsed line {number} of {path}: {line.strip()!r}")


class Verdict:
    def __init__(self, rows):
        self.rows = rows
        self.used = set()
        self.failed = 0

    def fail(self, name, detail):
        print(f"FAIL {name}: {detail}")
        self.failed += 1

    def judge(self, name, key, text, passed, detail):
        """A figure within its limit passes; a miss passes as OPEN under a row that gives the figure as written."""
        if passed:
            print(f"PASS {name}: {text} ps, {detail}")
            return
        covering = [row for row in self.rows if fnmatch.fnmatchcase(key, row[0])]
        for row in covering:
            self.used.add(row[0])
            if text in row[1].replace(",", ""):
                print(f"OPEN {name}: {text} ps, {detail} (listed in signoff/pending as {row[0]})")
                return
        if covering:
            self.fail(name, f"{text} ps, {detail}; the row {covering[0][0]} of signoff/pending does not give {text}")
        else:
            self.fail(name, f"{text} ps, {detail}")


def judge_session(verdict, session, parasitics):
    mode, corner = session.mode, session.corner
    label = f"flat {mode} {corner}"
    for problem in session.problems:
        verdict.fail(f"{label} report", problem)
    if session.problems and not session.values:
        return
    if session.parasitics != parasitics:
        verdict.fail(f"{label} parasitics", f"{session.parasitics or 'none'} in {session.path}, not {parasitics}")

    def figure(key, name, test, limit):
        if key not in session.values:
            verdict.fail(f"{label} {name}", f"no {key} in {session.path}")
            return
        value = session.values[key]
        text = f"{value:+.1f}" if test in (">=", "==") else f"{value:.1f}"
        passed = {">=": value >= limit, "==": value == limit, "<=": value <= limit}[test]
        verdict.judge(f"{label} {name}", f"flat/{mode}/{corner}/{key}", text, passed, f"limit {test} {limit:g}")

    for key, name in SLACK:
        figure(key, name, ">=", 0.0)
    for key, name in TOTALS:
        figure(key, name, "==", 0.0)
    figure("clock_skew_ps", "skew of the trees' own arrivals", "<=", SKEW_MAX_PS)
    for key in ("derated_spread_ps", "top_mean_ps"):
        if key not in session.values:
            verdict.fail(f"{label} {key}", f"no {key} in {session.path}")
    if corner == "slow":
        figure("top_mean_ps", "top registers' mean arrival", "<=", TOP_MEAN_MAX_PS)
        figure("derated_spread_ps", "spread with the derates", "<=", SPREAD_MAX_PS)
    missing = [key for key in WRITTEN if key not in session.values]
    if missing:
        verdict.fail(f"{label} report", f"no {', '.join(missing)} in {session.path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="one session's report; all six are needed")
    parser.add_argument("--parasitics", required=True, choices=("signoff", "flow"),
                        help="the extraction that the sessions must have read")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    rows, problems = read_pending(args.pending)
    verdict = Verdict([row for row in rows if row[0].startswith("flat/")])
    for problem in problems:
        verdict.fail("pending", problem)

    reports = {}
    for entry in args.report:
        name, _, path = entry.partition("=")
        if not path or name in reports:
            verdict.fail("arguments", f"--report {entry}")
            continue
        reports[name] = path
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            if name not in reports:
                verdict.fail(f"flat {mode} {corner} report", "no report given")
                continue
            judge_session(verdict, Session(mode, corner, reports.pop(name)), args.parasitics)
    for name in reports:
        verdict.fail("arguments", f"no session {name}")

    # A row under which nothing fails must be removed, as sign-off asks of its own rows.
    for key, reason, number in verdict.rows:
        if key not in verdict.used:
            verdict.fail("pending", f"row {key} (line {number}) covers no miss of flat timing")

    print(f"flat timing: {verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
