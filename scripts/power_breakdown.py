#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py   Chip power by unit and by kind
# ---------------------------------------------------------------------------
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_cell_models import LibertyError, parse_liberty  # noqa: E402


class BreakdownError(Exception):
    pass


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
UNIT_PREFIXES = [
    ("u_core/u_front/u_extractor/", "extractor"),
    ("u_core/u_front/u_fit/", "surface fit"),
    ("u_core/u_front/", "echo capture"),
    *[(f"u_core/u_search/g_lane[{lane}].u_lane/", f"lane {lane}") for lane in range(8)],
    ("u_core/u_search/u_leg/", "leg unit"),
    ("u_core/u_search/u_convert/", "law conversion"),
    ("u_core/u_search/", "search control"),
    ("u_core/u_readout/", "law readout"),
    ("u_core/u_spi/", "SPI and registers"),
    ("u_core/u_regs/", "SPI and registers"),
    ("u_core/u_frame/", "frame control"),
    ("u_core/u_clock_reset/", "clock and reset"),
    ("u_core/u_mbist/", "BIST"),
    ("u_core/u_capture_bank/", "capture bank logic"),
    ("u_core/u_law_bank/", "law bank logic"),
    ("u_core/u_geometry/", "table logic"),
    ("u_core/u_profile0/", "table logic"),
    ("u_core/u_profile1/", "table logic"),
]
MACRO_UNITS = {"capture bank logic": "SRAM capture bank", "law bank logic": "SRAM law bank",
               "table logic": "SRAM geometry and profiles"}
UNIT_ORDER = ["echo capture", "extractor", "surface fit", "search control", *[f"lane {lane}" for lane in range(8)],
              "leg unit", "law conversion", "law readout", "SPI and registers", "frame control",
              "clock and reset", "BIST", "capture bank logic", "law bank logic", "table logic",
              "SRAM capture bank", "SRAM law bank", "SRAM geometry and profiles", "pads", "unassigned"]

KINDS = ["clock tree", "register clock pins", "register internal", "register switching",
         "combinational internal", "combinational switching", "SRAM macros", "pads", "leakage"]


def unit_by_name(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
NET = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def pin_directions(liberty_files):
    directions = {}
    kinds = {}
    for path in liberty_files:
        for cell in parse_liberty(path).find("cell"):
            name = cell.args[0]
            pins = {}
            for group in cell.find("pin") + cell.find("bus"):
                pins[group.args[0]] = group.attributes.get("direction", "")
                for inner in group.find("pin"):
                    pins[inner.args[0]] = group.attributes.get("direction", "")
            directions[name] = pins
            if cell.find("ff") or cell.find("latch"):
                kinds[name] = "register"
            elif name.startswith("RM_"):
                kinds[name] = "macro"
            elif cell.attributes.get("pad_cell") == "true":
                kinds[name] = "pad"
            else:
                kinds[name] = "logic"
    return directions, kinds


def read_netlist(path, directions):
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for match in INSTANCE.finditer(Path(path).read_text()):
        kind, name, body = match.groups()
        if kind in KEYWORDS:
            continue
        name = name.lstrip("\\")
        cells[name] = kind
        pins = directions.get(kind)
        if pins is None:
            raise BreakdownError(f"{path}: no Liberty for cell {kind} ({name})")
        for pin, expression in PIN.findall(body):
            direction = pins.get(pin)
            # The reader loses some bus groups of the memory Liberty, and
            # their read data buses are the macros' only outputs.
            if direction is None and kind.startswith("RM_"):
                direction = "output" if "DOUT" in pin else "input"
            if direction is None:
                raise BreakdownError(f"{path}: {kind} has no pin {pin} ({name})")
            for escaped, plain in NET.findall(expression):
                net = escaped or plain
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net) or not net:
                    continue
                if direction == "output":
                    drivers[net] = name
                    outputs[name].append((pin, net))
                else:
                    loads[net].append((name, pin))
                    inputs[name].append((pin, net))
    if not cells:
        raise BreakdownError(f"{path}: no instances")
    return cells, drivers, loads, inputs, outputs


# ---------------------------------------------------------------------------
# Unit of every instance
# ---------------------------------------------------------------------------
def assign_units(cells, cell_kinds, drivers, loads, inputs, outputs):
    """Named registers and macros take the unit of their name. Every other
    cell counts the named registers and macros that its output cone reaches
    first, and takes the unit with most of them."""
    named = {}
    for name, kind in cells.items():
        role = cell_kinds.get(kind)
        if role == "pad":
            named[name] = "pads"
        elif role in ("register", "macro"):
            unit = unit_by_name(name)
            if unit:
                named[name] = MACRO_UNITS[unit] if role == "macro" else unit

    sink_unit = {name: unit for name, unit in named.items() if cell_kinds[cells[name]] == "register"}
    for name, unit in named.items():
        if cell_kinds[cells[name]] == "macro":
            sink_unit[name] = next(logic for logic, macro in MACRO_UNITS.items() if macro == unit)

    cones = {}

    def followers(name):
        return [load for _, net in outputs.get(name, []) for load, _ in loads.get(net, [])]

    def cone(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, done = stack.pop()
            if done:
                total = Counter()
                for load in followers(name):
                    if load in sink_unit:
                        total[sink_unit[load]] += 1
                    elif load not in named and cones.get(load):
                        total.update(cones[load])
                cones[name] = total
                visiting.discard(name)
                continue
            if name in cones or name in visiting:
                continue
            visiting.add(name)
            stack.append((name, True))
            for load in followers(name):
                if load not in sink_unit and load not in named and load not in cones and load not in visiting:
                    stack.append((load, False))
        return cones[start]

    shares = {}
    for name in cells:
        if name in named:
            shares[name] = {named[name]: 1.0}
            continue
        total = cone(name)
        if total:
            count = sum(total.values())
            shares[name] = {unit: value / count for unit, value in total.items()}

    # Cells that reach no named register, such as those that drive output
    # pads only, take the unit of their inputs' drivers.
    for _ in range(20):
        changed = False
        for name in cells:
            if name in shares:
                continue
            votes = Counter()
            for _, net in inputs.get(name, []):
                driver = drivers.get(net)
                if driver in shares and shares[driver]:
                    votes[max(shares[driver], key=shares[driver].get)] += 1
            if votes:
                shares[name] = {votes.most_common(1)[0][0]: 1.0}
                changed = True
        if not changed:
            break
    for name in cells:
        shares.setdefault(name, {"unassigned": 1.0})
    return shares


# ---------------------------------------------------------------------------
# Power tables
# ---------------------------------------------------------------------------
def read_rows(path, fields):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            rows = list(reader)
    except OSError as error:
        raise BreakdownError(str(error))
    for number, row in enumerate(rows, 2):
        try:
            for field in fields:
                row[field] = float(row[field])
        except (KeyError, TypeError, ValueError):
            raise BreakdownError(f"{path}:{number}: unparsed line")
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def read_activity(path):
    window = None
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# window_ns "):
                window = float(line.split()[2])
                continue
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise BreakdownError(f"{path}:{number}: unparsed line")
            rates[fields[0]] = int(fields[1])
    if not window:
        raise BreakdownError(f"{path}: no window length")
    return window, rates


def signoff_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "pad_power_mw") if key in figures}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: {error!r}")


def main():
    parser = argparse.ArgumentParser(description="Break the chip's power down by unit and kind.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--windows", required=True, nargs="+", help="NAME:FOLDER with instances.tsv, "
                        "clock_pins.tsv and activity.tsv")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--signoff-report", help="sign-off report.json, compared with the window named peak")
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--output", required=True, help="folder for the tables")
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    status = 0
    try:
        directions, cell_kinds = pin_directions(args.liberty)
        cells, drivers, loads, inputs, outputs = read_netlist(args.netlist, directions)
        shares = assign_units(cells, cell_kinds, drivers, loads, inputs, outputs)
        unassigned = [name for name, share in shares.items() if "unassigned" in share]
        results = {}
        for item in args.windows:
            window_name, folder = item.split(":", 1)
            results[window_name] = breakdown(Path(folder), cells, cell_kinds, shares, inputs, outputs,
                                             args.period_ns)
        figures = signoff_figures(args.signoff_report) if args.signoff_report else None
    except (OSError, LibertyError, BreakdownError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    report = []
    for window_name, result in results.items():
        report += write_window(output, window_name, result)
    report.append(f"{len(unassigned)} cells reach no named register and are left unassigned")
    if figures is not None and "peak" in results:
        total = results["peak"]["total"]
        reference = figures["power_mw"]
        deviation = total / reference - 1.0
        line = (f"peak total {total:.2f} mW against sign-off's {reference:.2f} mW "
                f"({deviation:+.2%}, limit {args.tolerance:.1%})")
        if "pad_power_mw" in figures:
            line += f"; pads {results['peak']['kinds']['pads']:.2f} against {figures['pad_power_mw']:.2f} mW"
        if abs(deviation) > args.tolerance:
            report.append("FAIL " + line)
            status = 1
        else:
            report.append("PASS " + line)
    elif args.signoff_report:
        report.append("FAIL no peak window to compare with sign-off")
        status = 1
    write_rst(output / "power_breakdown.rst", results)
    (output / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return status


def breakdown(folder, cells, cell_kinds, shares, inputs, outputs, period_ns):
    rows = read_rows(folder / "instances.tsv", ["internal_w", "switching_w", "leakage_w", "total_w", "clock"])
    clock_pins = {row["instance"]: row["clock_pin_internal_w"]
                  for row in read_rows(folder / "clock_pins.tsv", ["clock_pin_internal_w"])}
    window, toggles = read_activity(folder / "activity.tsv")
    cycles = window / period_ns

    matrix = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(lambda: {"power": 0.0, "toggles": 0.0, "nets": 0, "cells": 0})
    seen = set()
    for row in rows:
        name = row["instance"]
        if name not in cells:
            raise BreakdownError(f"{folder / 'instances.tsv'}: {name} is not in the netlist")
        seen.add(name)
        role = cell_kinds.get(row["cell"], "logic")
        parts = {"leakage": row["leakage_w"]}
        outputs_of = outputs.get(name, [])
        if role == "pad":
            parts["pads"] = row["internal_w"] + row["switching_w"]
            members = [("pads", row["total_w"], outputs_of)]
        elif role == "macro":
            parts["SRAM macros"] = row["internal_w"] + row["switching_w"]
            clock_nets = [item for item in inputs.get(name, []) if item[0] == "A_CLK"]
            members = [("SRAM macros", row["total_w"], clock_nets)]
        elif role == "register":
            clock_part = clock_pins.get(name)
            if clock_part is None:
                raise BreakdownError(f"{folder / 'clock_pins.tsv'}: no row for register {name}")
            parts["register clock pins"] = clock_part
            parts["register internal"] = row["internal_w"] - clock_part
            parts["register switching"] = row["switching_w"]
            clock_nets = [item for item in inputs.get(name, []) if item[0] in ("CLK", "GATE", "GATE_N")]
            members = [("register clock pins", clock_part, clock_nets),
                       ("registers", row["total_w"] - clock_part, outputs_of)]
        elif row["clock"]:
            parts["clock tree"] = row["internal_w"] + row["switching_w"]
            members = [("clock tree", row["total_w"], outputs_of)]
        else:
            parts["combinational internal"] = row["internal_w"]
            parts["combinational switching"] = row["switching_w"]
            members = [("combinational", row["total_w"], outputs_of)]
        for unit, share in shares[name].items():
            for kind, value in parts.items():
                matrix[unit][kind] += value * share * 1e3
            for group_kind, power, nets in members:
                group = groups[(unit, group_kind)]
                group["power"] += power * share * 1e3
                group["cells"] += share
                for _, net in nets:
                    group["toggles"] += toggles.get(net, 0) * share
                    group["nets"] += share
    missing = set(cells) - seen
    if missing:
        raise BreakdownError(f"{folder / 'instances.tsv'}: {len(missing)} instances without power, "
                             f"first {sorted(missing)[:3]}")
    total = sum(sum(kinds.values()) for kinds in matrix.values())
    kinds = {kind: sum(matrix[unit][kind] for unit in matrix) for kind in KINDS}
    return {"matrix": matrix, "groups": groups, "total": total, "kinds": kinds, "window": window,
            "cycles": cycles}


def write_window(output, window_name, result):
    matrix, kinds, total = result["matrix"], result["kinds"], result["total"]
    report = [f"{window_name}: {total:.3f} mW over {result['window'] / 1000:.2f} us ({result['cycles']:.0f} core cycles)"]

    with open(output / f"{window_name}_kinds.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "power_mw", "share"])
        for kind in KINDS:
            writer.writerow([kind, f"{kinds[kind]:.4f}", f"{kinds[kind] / total:.4f}"])
        writer.writerow(["total", f"{total:.4f}", "1.0000"])

    columns = ["clock tree", "register clock pins", "registers", "combinational", "SRAM macros", "pads",
               "leakage"]

    def folded(unit):
        kinds_of_unit = matrix[unit]
        return [kinds_of_unit["clock tree"], kinds_of_unit["register clock pins"],
                kinds_of_unit["register internal"] + kinds_of_unit["register switching"],
                kinds_of_unit["combinational internal"] + kinds_of_unit["combinational switching"],
                kinds_of_unit["SRAM macros"], kinds_of_unit["pads"], kinds_of_unit["leakage"]]

    units = [unit for unit in UNIT_ORDER if unit in matrix] + sorted(set(matrix) - set(UNIT_ORDER))
    with open(output / f"{window_name}_units.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", *columns, "total_mw", "share"])
        for unit in units:
            values = folded(unit)
            writer.writerow([unit, *(f"{value:.4f}" for value in values), f"{sum(values):.4f}",
                             f"{sum(values) / total:.4f}"])

    ranked = sorted(result["groups"].items(), key=lambda item: -item[1]["power"])[:10]
    with open(output / f"{window_name}_top.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "kind", "cells", "power_mw", "share", "toggles_per_cycle"])
        for (unit, kind), group in ranked:
            rate = group["toggles"] / group["nets"] / result["cycles"] if group["nets"] else 0.0
            writer.writerow([unit, kind, f"{group['cells']:.0f}", f"{group['power']:.4f}",
                             f"{group['power'] / total:.4f}", f"{rate:.4f}"])

    # Text tables
    lines = [f"Window {window_name}: {result['window']:.1f} ns, {result['cycles']:.0f} core cycles, "
             f"total {total:.3f} mW", "", "By kind (mW)"]
    for kind in KINDS:
        lines.append(f"  {kind:<26} {kinds[kind]:9.3f}  {kinds[kind] / total:6.1%}")
    lines += [f"  {'total':<26} {total:9.3f}", "", "By unit (mW)",
              "  " + f"{'unit':<28}" + "".join(f"{column[:10]:>11}" for column in columns) + f"{'total':>11}{'share':>8}"]
    for unit in units:
        values = folded(unit)
        lines.append("  " + f"{unit:<28}" + "".join(f"{value:11.3f}" for value in values)
                     + f"{sum(values):11.3f}{sum(values) / total:8.1%}")
    lines += ["", "Ten largest groups (mW, toggles per core cycle of their outputs, or of the clock pins",
              "for register clock pins and macros)"]
    for (unit, kind), group in ranked:
        rate = group["toggles"] / group["nets"] / result["cycles"] if group["nets"] else 0.0
        lines.append(f"  {unit:<28} {kind:<20} {group['cells']:7.0f} cells {group['power']:9.3f} {rate:8.4f}")
    (output / f"{window_name}.txt").write_text("\n".join(lines) + "\n")
    return report


def rst_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    body = [rule, line(header), rule, *(line(row) for row in rows), rule]
    return [f".. table:: {caption}", ""] + ["   " + text for text in body] + [""]


def write_rst(path, results):
    names = list(results)
    lines = []
    rows = [[kind, *(f"{results[name]['kinds'][kind]:.2f}" for name in names)] for kind in KINDS]
    rows.append(["Total", *(f"{results[name]['total']:.2f}" for name in names)])
    lines += ["The power of each kind in each window is given below.", ""]
    lines += rst_table("Power by kind (mW)", ["Kind", *names], rows)

    units = [unit for unit in UNIT_ORDER if any(unit in results[name]["matrix"] for name in names)]
    rows = []
    for unit in units:
        rows.append([unit, *(f"{sum(results[name]['matrix'][unit].values()):.2f}" for name in names)])
    rows.append(["Total", *(f"{results[name]['total']:.2f}" for name in names)])
    lines += ["The power of each unit, with its clock tree, registers, logic and leakage, is given below.", ""]
    lines += rst_table("Power by unit (mW)", ["Unit", *names], rows)

    for name in names:
        result = results[name]
        ranked = sorted(result["groups"].items(), key=lambda item: -item[1]["power"])[:10]
        rows = []
        for (unit, kind), group in ranked:
            rate = group["toggles"] / group["nets"] / result["cycles"] if group["nets"] else 0.0
            rows.append([f"{unit}, {kind}", f"{group['cells']:.0f}", f"{group['power']:.2f}", f"{rate:.3f}"])
        lines += [f"The ten largest groups of the {name} window and the toggle rate that drives each are "
                  "given below.", ""]
        lines += rst_table(f"Ten largest groups, {name} window",
                           ["Group", "Cells", "mW", "Toggles per cycle"], rows)
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
