#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_power_report.py   Test-mode power, static drop and current density
# ---------------------------------------------------------------------------
"""Usage: test_power_report.py --folder DIR --windows W ... --corners C ... --volts C=V ...
                            --mode NAME=W,W ... [--label W=TEXT ...] --def LAYOUT.def --lef TECH.lef
                            [--cell-lef LEF ...] [--macro-strap-layer LAYER ...] [--lowest-supply V]
                            --report FILE

Each run lies in DIR/WINDOW/CORNER with instances.tsv, drop.log and the
NET.voltage.csv and NET.current.csv of each rail; DIR/WINDOW/activity.tsv
gives the window. Exits 1 when a rail is over a limit, and 2 when an input
is missing or can't be read.
"""

import argparse
import csv
import hashlib
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_current_density as density  # noqa: E402
from ir_report import DROP_SHARE, LOG_FIELDS, MARGIN_SCALE, InputError, read_voltages  # noqa: E402

KINDS = ("cell", "macro", "pad")
POWER_COLUMNS = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "total_w"]

# The drop log and the voltages round to three digits.
ROUNDING = 0.006

NOTES = [
    "The drop is static: each window's average current on the grid, fed at the supply pads at the corner's",
    "supply. No dynamic drop is analysed. The pads' own current is left out, as in sign-off.",
    "The activity comes from a simulation without cell delays, so glitch power is left out.",
    "SRAM power rests on the kit's Liberty alone. Its access energy is tied to the state of the enable pins",
    "at the clock edge, which the timer takes from each pin's share of time at 1 as if the pins were independent.",
]


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_window(path):
    fields = {}
    try:
        with open(path) as handle:
            for line in handle:
                if not line.startswith("#"):
                    break
                words = line[1:].split()
                if len(words) == 2:
                    fields[words[0]] = float(words[1])
    except OSError as error:
        raise InputError(f"activity: {error}")
    if not {"from_ns", "to_ns", "cycles", "unknown_share"} <= set(fields):
        raise InputError(f"{path}: no window header")
    return fields


def read_power(path):
    """Power in mW of each kind of instance, and the whole by component."""
    sums = {kind: 0.0 for kind in KINDS}
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    count = 0
    try:
        with open(path, newline="") as handle:
            table = csv.reader(handle, delimiter="\t")
            header = next(table, [])
            if header != POWER_COLUMNS:
                raise InputError(f"{path}: header {header}, expected {POWER_COLUMNS}")
            for number, row in enumerate(table, 2):
                try:
                    _, _, kind, internal, switching, leakage, total = row
                    sums[kind] += float(total) * 1e3
                    parts["internal"] += float(internal) * 1e3
                    parts["switching"] += float(switching) * 1e3
                    parts["leakage"] += float(leakage) * 1e3
                    count += 1
                except (KeyError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed row")
    except OSError as error:
        raise InputError(f"instance power: {error}")
    if not count:
        raise InputError(f"{path}: no instance")
    return dict(sums, core=sums["cell"] + sums["macro"], total=sum(sums.values()), **parts)


def read_drop_log(path, net):
    """Supply, worst drop and power of one rail's block of the drop session."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"drop log: {error}")
    if not re.search(r"^test-power: done$", text, re.M):
        raise InputError(f"{path}: the session did not end")
    match = re.search(rf"^test-power: drop of {net}$(.*?)(?=^test-power:)", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no drop of {net}")
    values = {}
    for name, pattern in LOG_FIELDS.items():
        field = re.search(pattern, match.group(1))
        try:
            values[name] = float(field.group(1))
        except (AttributeError, ValueError):
            raise InputError(f"{path}: no {name} figure for {net}")
    return values


def rail(folder, net, core_mw):
    log = read_drop_log(folder / "drop.log", net)
    supply = log["supply"]
    pins = read_voltages(folder / f"{net}.voltage.csv")
    drops = [(supply - volts if supply > 0 else volts, instance, x, y) for instance, x, y, volts in pins]
    worst = max(drops, key=lambda entry: entry[0])
    if abs(worst[0] - log["worst"]) > ROUNDING * log["worst"] + 1e-6:
        raise InputError(f"{folder}: {net} worst drop {worst[0] * 1e3:.3f} mV of the voltages against "
                         f"{log['worst'] * 1e3:.3f} mV of the log")
    if abs(log["watts"] * 1e3 - core_mw) > ROUNDING * core_mw:
        raise InputError(f"{folder}: {net} drop ran at {log['watts'] * 1e3:.1f} mW, the instances give "
                         f"{core_mw:.1f} mW without pads")
    return {"net": net, "supply": supply, "worst": worst, "pins": len(pins)}


def worst_density(items):
    """The item with the highest share of its LEF limit."""
    if not items:
        raise InputError("no current density item")
    return max(items, key=lambda item: item["density"] / item["limit"])


def seconds(path):
    try:
        return Path(path).read_text().strip()
    except OSError:
        return "-"


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--volts", nargs="+", required=True, help="CORNER=V, the supply of each corner")
    parser.add_argument("--mode", nargs="+", required=True, help="MODE=WINDOW,WINDOW: the windows of a mode")
    parser.add_argument("--label", nargs="*", default=[], help="WINDOW=TEXT: where the window's activity came from")
    parser.add_argument("--benches", nargs="*", default=[], help="benches of the windows, whose plusargs are listed")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="*", default=[])
    parser.add_argument("--macro-strap-layer", nargs="*", default=[])
    parser.add_argument("--lowest-supply", type=float, default=1.08)
    parser.add_argument("--command", default="", help="the command that made the runs, for the record")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    volts = dict(entry.split("=", 1) for entry in args.volts)
    modes = {name: windows.split(",") for name, windows in (entry.split("=", 1) for entry in args.mode) if windows}
    labels = dict(entry.split("=", 1) for entry in args.label)
    limit_mv = DROP_SHARE * args.lowest_supply * 1e3

    runs = {}
    try:
        missing = [corner for corner in args.corners if corner not in volts]
        if missing:
            raise InputError(f"no supply for corner {', '.join(missing)}")
        for name, windows in modes.items():
            for window in windows:
                if window not in args.windows:
                    raise InputError(f"mode {name}: window {window} is not analysed")
        windows = {window: read_window(folder / window / "activity.tsv") for window in args.windows}
        for window in args.windows:
            for corner in args.corners:
                run = folder / window / corner
                power = read_power(run / "instances.tsv")
                rails = [rail(run, net, power["core"]) for net in args.nets]
                for entry in rails:
                    expected = 0.0 if entry["supply"] == 0 else float(volts[corner])
                    if entry["supply"] != 0 and abs(entry["supply"] - expected) > 0.005:
                        raise InputError(f"{run}: {entry['net']} analysed at {entry['supply']} V, "
                                         f"corner {corner} is {expected} V")
                items, _, _, _ = density.analyse(run, args.lef, args.def_file, args.cell_lef,
                                                 args.macro_strap_layer)
                runs[(window, corner)] = {"power": power, "rails": rails, "items": items,
                                          "densest": worst_density(items)}
        layout_digest = digest(args.def_file)
    except (InputError, density.InputError, OSError) as error:
        print(f"FAIL {error}")
        return 2

    report = ["Test-mode power, static drop and current density of beigel_flp",
              f"written {datetime.now(timezone.utc):%Y-%m-%d %H:%M} UTC from {folder}",
              f"layout {args.def_file}, sha256 {layout_digest[:16]}", ""]

    report.append("Windows")
    report.append(f"  {'window':<9} {'from ns':>12} {'to ns':>12} {'cycles':>7} {'period ns':>9} {'X share':>8}  activity")
    for window in args.windows:
        fields = windows[window]
        period = (fields["to_ns"] - fields["from_ns"]) / fields["cycles"]
        report.append(f"  {window:<9} {fields['from_ns']:12.3f} {fields['to_ns']:12.3f} {fields['cycles']:7.0f} "
                      f"{period:9.2f} {fields['unknown_share']:8.3%}  {labels.get(window, '')}")
    for bench in args.benches:
        try:
            words = (folder / bench / "args.f").read_text().split()
        except OSError as error:
            print(f"FAIL bench arguments: {error}")
            return 2
        arguments = " ".join(Path(word).name if word.startswith("+patterns=") else word for word in words)
        report.append(f"  run of the {bench} bench: {arguments}")
    report.append("")

    report.append("Power in mW (core = cells and macros, pads apart)")
    report.append(f"  {'window':<9} {'corner':<16} {'core':>8} {'macros':>8} {'pads':>8} {'total':>8} "
                  f"{'internal':>9} {'switching':>9} {'leakage':>8}")
    for window in args.windows:
        for corner in args.corners:
            power = runs[(window, corner)]["power"]
            report.append(f"  {window:<9} {corner:<16} {power['core']:8.2f} {power['macro']:8.2f} {power['pad']:8.2f} "
                          f"{power['total']:8.2f} {power['internal']:9.2f} {power['switching']:9.2f} "
                          f"{power['leakage']:8.3f}")
    report.append("")

    report.append("Peak of each mode: the window of the highest core power")
    report.append(f"  {'mode':<8} {'corner':<16} {'window':<9} {'core mW':>8} {'1.25x mW':>9} {'mA a rail':>9}")
    for name, members in modes.items():
        for corner in args.corners:
            peak = max(members, key=lambda window: runs[(window, corner)]["power"]["core"])
            core = runs[(peak, corner)]["power"]["core"]
            report.append(f"  {name:<8} {corner:<16} {peak:<9} {core:8.2f} {core * MARGIN_SCALE:9.2f} "
                          f"{core / float(volts[corner]):9.2f}")
    report.append("")

    failed = []
    report.append(f"Static drop, worst pin of each rail, at the window's power and at {MARGIN_SCALE:g} times it; "
                  f"limit {limit_mv:.1f} mV ({DROP_SHARE:.0%} of {args.lowest_supply:g} V) at {MARGIN_SCALE:g} times")
    report.append(f"  {'window':<9} {'corner':<16} {'rail':<5} {'mV':>7} {'1.25x mV':>9} {'of limit':>8}  worst pin (um)")
    for window in args.windows:
        for corner in args.corners:
            for entry in runs[(window, corner)]["rails"]:
                drop, instance, x, y = entry["worst"]
                scaled = drop * MARGIN_SCALE * 1e3
                if scaled > limit_mv:
                    failed.append(f"drop of {entry['net']} in {window} at {corner}")
                report.append(f"  {window:<9} {corner:<16} {entry['net']:<5} {drop * 1e3:7.2f} {scaled:9.2f} "
                              f"{scaled / limit_mv:8.1%}  {plain(instance)} ({x:.1f}, {y:.1f})")
    report.append("")

    report.append(f"Current density, worst item as a share of its LEF limit at {MARGIN_SCALE:g} times the window's "
                  f"power; limit {density.MARGIN_SHARE:.0%}")
    report.append(f"  {'window':<9} {'corner':<16} {'1x':>6} {'1.25x':>6} {'items':>8} {'over':>5}  worst item (um)")
    for window in args.windows:
        for corner in args.corners:
            run = runs[(window, corner)]
            item = run["densest"]
            share = item["density"] / item["limit"]
            over = sum(1 for entry in run["items"] if entry["margin_ratio"] > 1.0)
            if over:
                failed.append(f"current density in {window} at {corner} ({over} items)")
            unit = "mA/cut" if item["kind"] == "via" else "mA/um"
            report.append(f"  {window:<9} {corner:<16} {share:6.1%} {share * MARGIN_SCALE:6.1%} {len(run['items']):8d} "
                          f"{over:5d}  {item['net']} {item['kind']} {item['layer']} {item['place']}, "
                          f"{item['density']:.4f} {unit} at ({item['at'][0]:.1f}, {item['at'][1]:.1f})")
    report.append("")

    report.append("Run times in s (survey runs of the benches, then each window's simulation, power and drop)")
    for bench in sorted({path.parent.name for path in folder.glob("*/survey.seconds")}):
        report.append(f"  survey {bench:<10} {seconds(folder / bench / 'survey.seconds'):>6}")
    for window in args.windows:
        runs_text = " ".join(f"{corner} {seconds(folder / window / corner / 'power.seconds')}+"
                             f"{seconds(folder / window / corner / 'drop.seconds')}" for corner in args.corners)
        report.append(f"  {window:<17} {seconds(folder / window / 'sim.seconds'):>6}  {runs_text}")
    if args.command:
        report.append(f"  made by: {args.command.strip()}")
    report.append("")

    report.append("Notes")
    report += [f"  {line}" for line in NOTES]
    report.append("")

    verdict = "pass" if not failed else "FAIL"
    report.append(f"test-power: {verdict}" + (f", over the limit: {'; '.join(failed)}" if failed else ""))
    text = "\n".join(report) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
