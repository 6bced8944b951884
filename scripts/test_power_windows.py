#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_power_windows.py   Shift, capture and BIST windows of a survey run
# ---------------------------------------------------------------------------
"""Usage: test_power_windows.py --log SURVEY.log --kind patterns|scan|bist [options] --output WINDOWS.txt
       test_power_windows.py --kind signoff --signoff-report REPORT.json --period-ns T --output WINDOWS.txt

Each output line is a window: name, start and end in ns, clock cycles and
the clock period in ns. Windows open 1 ns before a clock edge, so that the
edge and the input changes after it fall inside. Sign-off's workload window
is taken as it stands and may cut a cycle. Exits 1 when the run did not
pass or the window can't be placed.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_report import activity_window  # noqa: E402

GUARD_NS = 1.0
EDGE_TOLERANCE_NS = 0.002


class WindowError(Exception):
    pass


def read_survey(path):
    edges = []
    macros = {}
    passed = False
    ended = None
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if line.startswith("POWER edge "):
            match = re.fullmatch(r"POWER edge (\S+) ([01xz]) ([01xz])", line)
            if not match:
                raise WindowError(f"{path}:{number}: unparsed line {line!r}")
            edges.append((float(match.group(1)), match.group(2), match.group(3)))
        elif line.startswith("POWER macro "):
            match = re.fullmatch(r"POWER macro (\d+) ([01xz]) (\S+)", line)
            if not match:
                raise WindowError(f"{path}:{number}: unparsed line {line!r}")
            macros.setdefault(int(match.group(1)), []).append((float(match.group(3)), match.group(2)))
        elif line.startswith("POWER run_end "):
            ended = float(line.split()[2])
        elif line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith(("BENCH FAIL", "ERROR")):
            raise WindowError(f"{path}:{number}: {line.strip()}")
    if not passed:
        raise WindowError(f"{path}: no BENCH PASS")
    if ended is None:
        raise WindowError(f"{path}: no end of run")
    return edges, macros


def spaced(edges, first, last, period):
    """Edges first to last, inclusive, one period apart."""
    for index in range(first + 1, last + 1):
        step = edges[index][0] - edges[index - 1][0]
        if abs(step - period) > EDGE_TOLERANCE_NS:
            raise WindowError(f"edges at {edges[index - 1][0]:.3f} and {edges[index][0]:.3f} ns are "
                              f"{step:.3f} ns apart, not {period} ns")


# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------
def pattern_windows(edges, shift_cycles, capture, period):
    """The shift cycles of a pattern and its capture cycle. The capture
    edge is the one taken with scan_en low, and the S shift edges of the
    pattern come right before it."""
    captures = [index for index, (_, scan_en, reset) in enumerate(edges) if scan_en == "0" and reset == "1"]
    if len(captures) < capture:
        raise WindowError(f"{len(captures)} capture edges in the run, capture {capture} was asked for")
    edge = captures[capture - 1]
    first = edge - shift_cycles
    if first < 0 or edge + 1 >= len(edges):
        raise WindowError(f"capture edge {capture} at {edges[edge][0]:.3f} ns has no whole pattern around it")
    for time, scan_en, reset in edges[first:edge]:
        if scan_en != "1" or reset != "1":
            raise WindowError(f"the edge at {time:.3f} ns before capture {capture} is no shift edge "
                              f"(scan_en {scan_en}, rst_n {reset})")
    spaced(edges, first, edge + 1, period)
    start = edges[first][0] - GUARD_NS
    capture_start = edges[edge][0] - GUARD_NS
    return [("shift", start, capture_start, shift_cycles, period),
            ("capture", capture_start, capture_start + period, 1, period)]


def scan_windows(edges, shift_cycles, first_edge, period):
    """Stand-in windows of a bench that only shifts: S shift cycles from a
    given shift edge, and the single shift cycle after them."""
    shifts = [index for index, (_, scan_en, reset) in enumerate(edges) if scan_en == "1" and reset == "1"]
    if len(shifts) < first_edge + shift_cycles + 2:
        raise WindowError(f"{len(shifts)} shift edges in the run, {first_edge + shift_cycles + 2} are needed")
    first = shifts[first_edge]
    last = shifts[first_edge + shift_cycles + 1]
    if last - first != shift_cycles + 1:
        raise WindowError(f"the shift edges from {edges[first][0]:.3f} ns are not consecutive")
    spaced(edges, first, last, period)
    start = edges[first][0] - GUARD_NS
    single = edges[first + shift_cycles][0] - GUARD_NS
    return [("shift", start, single, shift_cycles, period), ("capture", single, single + period, 1, period)]


def bist_windows(macros, chosen, period):
    """The span of each chosen macro's BIST enable, which the sequencer
    sets from the macro's set-up cycle to its last drain cycle."""
    windows = []
    for macro in chosen:
        # The harness takes each enable as low at the start and prints only
        # its changes.
        changes = [(0.0, "0")] + macros.get(macro, [])
        rises = [time for (time, value), (_, before) in zip(changes[1:], changes) if value == "1" and before != "1"]
        falls = [time for (time, value), (_, before) in zip(changes[1:], changes) if value != "1" and before == "1"]
        if len(rises) != 1 or len(falls) != 1 or falls[0] <= rises[0]:
            raise WindowError(f"macro {macro}: {len(rises)} rises and {len(falls)} falls of its BIST enable, "
                              f"one of each was expected")
        cycles = round((falls[0] - rises[0]) / period)
        if abs(cycles * period - (falls[0] - rises[0])) > EDGE_TOLERANCE_NS:
            raise WindowError(f"macro {macro}: BIST enable high for {falls[0] - rises[0]:.3f} ns, "
                              f"no whole number of {period} ns cycles")
        start = rises[0] - GUARD_NS
        windows.append((f"bist{macro}", start, start + cycles * period, cycles, period))
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", help="survey run with the POWER edge or macro lines")
    parser.add_argument("--kind", required=True, choices=("patterns", "scan", "bist", "signoff"))
    parser.add_argument("--signoff-report", help="report.json of a sign-off run with the power check")
    parser.add_argument("--shift-cycles", type=int, help="shift cycles of a pattern (S)")
    parser.add_argument("--capture", type=int, default=2, help="capture edge of the run, counted from 1")
    parser.add_argument("--first-edge", type=int, help="first shift edge of the stand-in window, counted from 0")
    parser.add_argument("--macros", type=int, nargs="*", default=[], help="macro indexes of the BIST windows")
    parser.add_argument("--period-ns", type=float, required=True, help="tester cycle or core clock period")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if args.kind == "signoff":
            start, end = activity_window(json.loads(Path(args.signoff_report).read_text()))
            windows = [("func", start, end, (end - start) / args.period_ns, args.period_ns)]
            write(args.output, windows)
            return 0
        edges, macros = read_survey(args.log)
        if args.kind == "bist":
            if not args.macros:
                raise WindowError("no macro index given")
            windows = bist_windows(macros, args.macros, args.period_ns)
        else:
            if not args.shift_cycles or args.shift_cycles <= 0:
                raise WindowError("no shift cycle count given")
            if args.kind == "patterns":
                windows = pattern_windows(edges, args.shift_cycles, args.capture, args.period_ns)
            else:
                if args.first_edge is None:
                    raise WindowError("no first shift edge given")
                windows = scan_windows(edges, args.shift_cycles, args.first_edge, args.period_ns)
    except (OSError, ValueError, KeyError, TypeError, WindowError) as error:
        print(f"FAIL windows: {error}")
        return 1

    write(args.output, windows)
    return 0


def write(path, windows):
    Path(path).write_text("".join(f"{name} {start:.3f} {end:.3f} {cycles:g} {period:g}\n"
                                  for name, start, end, cycles, period in windows))
    for name, start, end, cycles, period in windows:
        print(f"window {name}: {start:.3f} to {end:.3f} ns, {cycles:g} cycles of {period:g} ns")


if __name__ == "__main__":
    sys.exit(main())
