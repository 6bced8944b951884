#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_report.py   Static drop, current density and drop map
# ---------------------------------------------------------------------------
"""Usage: ir_report.py --signoff DIR --def LAYOUT.def --lef TECH.lef [--cell-lef LEF ...]
                    [--macro-strap-layer LAYER ...] [--lowest-supply V]
                    --report FILE --picture FILE.png [--map-net NET]

Exits 1 when a rail is over a limit, and 2 when an input is missing or can't be read.
"""

import argparse
import csv
import hashlib
import json
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_current_density as density  # noqa: E402

# Drop limit: 2% of the supply at 1.25 times the peak current
DROP_SHARE   = 0.02
MARGIN_SCALE = density.MARGIN_SCALE

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_FIELDS = {"supply": r"Supply voltage\s*:\s*(\S+)\s*V", "worst": r"Worstcase IR drop\s*:\s*(\S+)\s*V",
              "watts": r"Total power\s*:\s*(\S+)\s*W"}

# Drop map
BIN_UM     = 10.0
MAP_PIXELS = 760
MARGIN_PX  = 20
BAR_WIDTH  = 24
PICTURE_W  = 900
PICTURE_H  = MAP_PIXELS + 2 * MARGIN_PX
VIRIDIS    = [(68, 1, 84), (72, 40, 120), (62, 74, 137), (49, 104, 142), (38, 130, 142),
              (31, 158, 137), (53, 183, 121), (109, 205, 89), (180, 222, 44), (253, 231, 37)]
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}

# 5 x 7 glyphs of the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sign-off outputs
# ---------------------------------------------------------------------------
def activity_window(report):
    """The bench's peak window, or in a run without the bench, the window
    that the power check's note gives."""
    figures = report["figures"]
    if "bench_peak_start_ns" in figures:
        return float(figures["bench_peak_start_ns"]), float(figures["bench_peak_end_ns"])
    for note in report["checks"]["power"]["notes"]:
        match = re.match(r"activity is counted from (\S+) to (\S+) ns", note)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise KeyError("bench_peak_start_ns")


def read_signoff(folder, def_file):
    """Window, power figures and analysed nets of the sign-off report, whose
    DEF must be the one given."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        window = activity_window(report)
        power = (float(figures["power_mw"]), float(figures["pad_power_mw"]))
        nets = [item["name"].split("/", 1)[1] for item in report["checks"]["ir"]["items"]
                if item["name"].startswith("drop/")]
        inputs = report["inputs"]
        version = report.get("version", "unknown")
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        raise InputError(f"{path}: {error!r}")
    if not nets:
        raise InputError(f"{path}: no drop item in the ir check")

    keys = [key for key in inputs if Path(key).name == Path(def_file).name]
    if len(keys) != 1:
        raise InputError(f"{path}: {len(keys)} inputs named {Path(def_file).name}")
    digest = hashlib.sha256()
    try:
        with open(def_file, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"DEF: {error}")
    if digest.hexdigest() != inputs[keys[0]]:
        raise InputError(f"{def_file} is not the DEF that the sign-off run read ({keys[0]})")
    return {"window": window, "power_mw": power[0], "pad_mw": power[1], "nets": nets, "version": version}


def read_instance_power(path):
    total = 0.0
    try:
        with open(path, newline="") as handle:
            table = csv.DictReader(handle, delimiter="\t")
            for number, row in enumerate(table, 2):
                try:
                    total += float(row["total_w"])
                except (KeyError, TypeError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed row")
    except OSError as error:
        raise InputError(f"instance power: {error}")
    return total * 1000.0


def read_log(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"drop log: {error}")
    values = {}
    for name, pattern in LOG_FIELDS.items():
        match = re.search(pattern, text)
        try:
            values[name] = float(match.group(1))
        except (AttributeError, ValueError):
            raise InputError(f"{path}: no {name} figure")
    return values


def read_voltages(path):
    """Supply pins: instance, x and y in um, volts."""
    pins = []
    try:
        with open(path, newline="") as handle:
            table = csv.reader(handle)
            header = [column.strip() for column in next(table, [])]
            if header != VOLTAGE_COLUMNS:
                raise InputError(f"{path}: header {header}, expected {VOLTAGE_COLUMNS}")
            for number, row in enumerate(table, 2):
                if not row:
                    continue
                try:
                    instance, _, _, x, y, volts = row
                    pins.append((instance, float(x), float(y), float(volts)))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed row {row}")
    except OSError as error:
        raise InputError(f"voltages: {error}")
    if not pins:
        raise InputError(f"{path}: no pin")
    return pins


# ---------------------------------------------------------------------------
# Layout outline
# ---------------------------------------------------------------------------
def read_outline(path, cells):
    """Die and core boxes in um, and the placed macros and pad cells with
    their masters."""
    units = die = None
    rows = []
    components = []
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is not None:
                    if words[:2] == ["END", "COMPONENTS"]:
                        break
                    section.append(line)
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = []
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"DEF {path}: {error}")
    if units is None or die is None or len(die) != 4 or not rows or section is None:
        raise InputError(f"DEF {path}: no units, die area, rows or components")

    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + pitch)

    for words in density.statements("".join(section)):
        master = words[2] if len(words) > 2 else ""
        kind = cells.get(master, ("",))[0]
        if kind not in ("BLOCK", "PAD") or "(" not in words:
            continue
        start = words.index("(")
        try:
            x, y, orient = int(words[start + 1]), int(words[start + 2]), words[start + 4]
        except (ValueError, IndexError):
            raise InputError(f"DEF component {words[1]}: unparsed place")
        _, width, height = cells[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * units), y + round(height * units))
        components.append((kind, master, tuple(value / units for value in box)))
    return tuple(value / units for value in die), tuple(value / units for value in core), components


# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------
def rail_drop(net, folder, core, power_mw, pad_mw):
    log = read_log(folder / f"{net}.log")
    pins = read_voltages(folder / f"{net}.voltage.csv")
    supply = log["supply"]
    drops = [(supply - volts if supply > 0 else volts, instance, x, y) for instance, x, y, volts in pins]
    worst = max(drops, key=lambda entry: entry[0])
    inside = [drop for drop, _, x, y in drops if core[0] <= x <= core[2] and core[1] <= y <= core[3]]
    if not inside:
        raise InputError(f"{net}: no pin inside the core")

    # The log rounds to three digits.
    if abs(worst[0] - log["worst"]) > 0.006 * log["worst"] + 1e-6:
        raise InputError(f"{net}: worst drop {worst[0] * 1000:.3f} mV of the voltages against "
                         f"{log['worst'] * 1000:.3f} mV of the log")
    if abs(log["watts"] * 1000.0 - (power_mw - pad_mw)) > 0.006 * log["watts"] * 1000.0:
        raise InputError(f"{net}: the drop ran at {log['watts'] * 1000:.1f} mW, the power check gives "
                         f"{power_mw - pad_mw:.1f} mW without pads")
    return {"net": net, "supply": supply, "worst": worst, "average": sum(inside) / len(inside),
            "pins": len(pins), "core_pins": len(inside), "drops": drops}


# ---------------------------------------------------------------------------
# Drop map
# ---------------------------------------------------------------------------
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(VIRIDIS) - 1)
    index = min(int(fraction), len(VIRIDIS) - 2)
    part = fraction - index
    low, high = VIRIDIS[index], VIRIDIS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def binned(drops, core, macros):
    """Mean drop of the cell pins in square bins over the core. Bins without
    a pin, such as those over macros, take the mean of their filled
    neighbours."""
    columns = max(1, round((core[2] - core[0]) / BIN_UM))
    rows = max(1, round((core[3] - core[1]) / BIN_UM))
    sums = [[0.0] * columns for _ in range(rows)]
    counts = [[0] * columns for _ in range(rows)]
    for drop, _, x, y in drops:
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
            continue
        column = int((x - core[0]) / (core[2] - core[0]) * columns)
        row = int((y - core[1]) / (core[3] - core[1]) * rows)
        if 0 <= column < columns and 0 <= row < rows:
            sums[row][column] += drop
            counts[row][column] += 1
    grid = [[sums[row][column] / counts[row][column] if counts[row][column] else None
             for column in range(columns)] for row in range(rows)]
    values = [value for line in grid for value in line if value is not None]
    if not values:
        raise InputError("no cell pin inside the core for the drop map")
    empty = [(row, column) for row in range(rows) for column in range(columns) if grid[row][column] is None]
    while empty:
        filled = []
        for row, column in empty:
            around = [grid[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                              (row, column + 1))
                      if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
            if around:
                filled.append((row, column, sum(around) / len(around)))
        if not filled:
            break
        for row, column, value in filled:
            grid[row][column] = value
        empty = [(row, column) for row, column in empty if grid[row][column] is None]
    return grid, min(values), max(values)


def text(canvas, left, top, string, scale, ink):
    for character in string:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            canvas[top + row * scale + dy][left + column * scale + dx] = ink
        left += 6 * scale


def rectangle(canvas, box, ink, fill=False):
    x0, y0, x1, y1 = box
    for y in range(max(y0, 0), min(y1, len(canvas) - 1) + 1):
        for x in range(max(x0, 0), min(x1, len(canvas[0]) - 1) + 1):
            if fill or y in (y0, y1) or x in (x0, x1):
                canvas[y][x] = ink


def write_png(path, canvas):
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in canvas)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", len(canvas[0]), len(canvas), 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def draw_map(path, rail, die, core, components):
    """Drop over the core in colour, macros and pad cells grey with the
    rail's own pads dark, the worst pin as a red cross, and a colour bar in
    mV."""
    macros = [box for kind, _, box in components if kind == "BLOCK"]
    grid, lowest, highest = binned(rail["drops"], core, macros)
    step = 1 if highest - lowest <= 0.008 else 2 if highest - lowest <= 0.016 else 5
    low = int(lowest * 1000.0) // step * step
    high = max(-int(-highest * 1000.0 // step) * step, low + step)
    scale = MAP_PIXELS / (die[2] - die[0])

    def pixel(x, y):
        return (MARGIN_PX + round((x - die[0]) * scale), MARGIN_PX + MAP_PIXELS - round((y - die[1]) * scale))

    canvas = [[(255, 255, 255)] * PICTURE_W for _ in range(PICTURE_H)]
    rows, columns = len(grid), len(grid[0])
    left, bottom = pixel(core[0], core[1])
    right, top = pixel(core[2], core[3])
    for py in range(top, bottom + 1):
        y = core[3] - (py - top + 0.5) / scale
        fy = min(max((y - core[1]) / BIN_UM - 0.5, 0.0), rows - 1.0)
        r0 = min(int(fy), rows - 2) if rows > 1 else 0
        ty = fy - r0
        for px in range(left, right + 1):
            x = core[0] + (px - left + 0.5) / scale
            fx = min(max((x - core[0]) / BIN_UM - 0.5, 0.0), columns - 1.0)
            c0 = min(int(fx), columns - 2) if columns > 1 else 0
            tx = fx - c0
            r1, c1 = min(r0 + 1, rows - 1), min(c0 + 1, columns - 1)
            value = ((grid[r0][c0] * (1 - tx) + grid[r0][c1] * tx) * (1 - ty)
                     + (grid[r1][c0] * (1 - tx) + grid[r1][c1] * tx) * ty)
            canvas[py][px] = colour((value * 1000.0 - low) / (high - low))

    own_pad = SUPPLY_PADS.get(rail["net"])
    for kind, master, box in components:
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        if kind == "PAD":
            rectangle(canvas, (x0, y0, x1, y1), (40, 40, 40) if master == own_pad else (200, 200, 200), fill=True)
            rectangle(canvas, (x0, y0, x1, y1), (255, 255, 255))
        else:
            rectangle(canvas, (x0, y0, x1, y1), (160, 160, 160), fill=True)
            rectangle(canvas, (x0, y0, x1, y1), (255, 255, 255))
    rectangle(canvas, (MARGIN_PX, MARGIN_PX, MARGIN_PX + MAP_PIXELS, MARGIN_PX + MAP_PIXELS), (0, 0, 0))
    x, y = pixel(*rail["worst"][2:4])
    for offset in range(-6, 7):
        for dx, dy in ((offset, 0), (0, offset)):
            for thick in (-1, 0, 1):
                canvas[y + dy + (thick if dx else 0)][x + dx + (thick if dy else 0)] = (255, 0, 0)

    bar_left = 2 * MARGIN_PX + MAP_PIXELS + 10
    bar_top, bar_bottom = MARGIN_PX + 60, MARGIN_PX + MAP_PIXELS - 60
    for py in range(bar_top, bar_bottom + 1):
        shade = colour((bar_bottom - py) / (bar_bottom - bar_top))
        for px in range(bar_left, bar_left + BAR_WIDTH):
            canvas[py][px] = shade
    rectangle(canvas, (bar_left - 1, bar_top - 1, bar_left + BAR_WIDTH, bar_bottom + 1), (0, 0, 0))
    for millivolts in range(low, high + 1, step):
        py = bar_bottom - round((millivolts - low) / (high - low) * (bar_bottom - bar_top))
        for px in range(bar_left + BAR_WIDTH, bar_left + BAR_WIDTH + 6):
            canvas[py][px] = (0, 0, 0)
        text(canvas, bar_left + BAR_WIDTH + 10, py - 7, f"{millivolts:d}", 2, (0, 0, 0))
    text(canvas, bar_left - 4, bar_top - 48, rail["net"], 2, (0, 0, 0))
    text(canvas, bar_left - 4, bar_top - 26, "mV", 2, (0, 0, 0))
    write_png(path, canvas)
    return low, high


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def drop_lines(rails, supply, lowest_supply):
    lines = [f"{'rail':<5} {'supply V':>8} {'worst mV':>9} {'%':>6} {'1.25x mV':>9} {'%':>6} "
             f"{'core mean mV':>12} {'1.25x':>6} {'limit 1.25x mV':>14}  worst pin (um)"]
    failed = []
    limit = DROP_SHARE * min(supply, lowest_supply or supply)
    for rail in rails:
        worst, instance, x, y = rail["worst"]
        instance = plain(instance)
        if worst * MARGIN_SCALE > limit:
            failed.append(rail["net"])
        lines.append(f"{rail['net']:<5} {supply:8.2f} {worst * 1000:9.2f} {worst / supply:6.2%} "
                     f"{worst * MARGIN_SCALE * 1000:9.2f} {worst * MARGIN_SCALE / supply:6.2%} "
                     f"{rail['average'] * 1000:12.2f} {rail['average'] * MARGIN_SCALE * 1000:6.2f} "
                     f"{limit * 1000:14.1f}  {instance} ({x:.1f}, {y:.1f})")
    return lines, failed


def combined_line(rails):
    """Largest sum of the power and ground drops at one instance."""
    power = [rail for rail in rails if rail["supply"] > 0]
    ground = [rail for rail in rails if rail["supply"] == 0]
    if len(power) != 1 or len(ground) != 1:
        return []
    highest = {}
    for drop, instance, _, _ in power[0]["drops"]:
        highest[instance] = max(drop, highest.get(instance, 0.0))
    total, instance, x, y = max(((drop + highest[instance], instance, x, y)
                                 for drop, instance, x, y in ground[0]["drops"] if instance in highest),
                                key=lambda entry: entry[0], default=(0.0, "", 0.0, 0.0))
    supply = power[0]["supply"]
    return [f"  {power[0]['net']} and {ground[0]['net']} together, not judged: {total * 1000:.2f} mV "
            f"({total / supply:.2%}) at {plain(instance)} ({x:.1f}, {y:.1f})"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json, ir/ and power/")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the sign-off run")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="cell, pad and macro LEFs")
    parser.add_argument("--macro-strap-layer", nargs="*", default=[], help="layers of the macro grids")
    parser.add_argument("--lowest-supply", type=float, help="lowest supply in V, when below the analysed one")
    parser.add_argument("--map-net", default="VDD", help="net of the drop map")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--picture", required=True, help="drop map, PNG")
    args = parser.parse_args()

    folder = Path(args.signoff)
    try:
        run = read_signoff(folder, args.def_file)
        instance_mw = read_instance_power(folder / "power" / "instances.tsv")
        if abs(instance_mw - run["power_mw"]) > 1e-3 * run["power_mw"]:
            raise InputError(f"power/instances.tsv sums to {instance_mw:.2f} mW, the report gives "
                             f"{run['power_mw']:.2f} mW")
        die, core, components = read_outline(args.def_file, density.read_cell_sizes(args.cell_lef))
        rails = [rail_drop(net, folder / "ir", core, run["power_mw"], run["pad_mw"]) for net in run["nets"]]
        mapped = [rail for rail in rails if rail["net"] == args.map_net]
        if not mapped:
            raise InputError(f"no drop of {args.map_net} for the map")
        items, layers, order, unjudged = density.analyse(folder / "ir", args.lef, args.def_file, args.cell_lef,
                                                         args.macro_strap_layer)
    except (InputError, density.InputError) as error:
        print(f"FAIL {error}")
        return 2

    low, high = draw_map(args.picture, mapped[0], die, core, components)

    core_mw = run["power_mw"] - run["pad_mw"]
    start, end = run["window"]
    supply = max(rail["supply"] for rail in rails)
    report = [f"power integrity of the sign-off run in {folder} (signoff {run['version']})",
              f"window {start:.0f} to {end:.0f} ns ({(end - start) / 1000:.1f} us), "
              f"{run['power_mw']:.2f} mW, {run['pad_mw']:.2f} mW of it in pads",
              f"core supply {core_mw:.2f} mW at {supply:.2f} V, {core_mw / supply:.1f} mA a rail", ""]

    report.append(f"Static drop at the peak and at {MARGIN_SCALE:g} times it, linear in current, "
                  f"limit {DROP_SHARE:.0%} of the lower of the supply and {args.lowest_supply or supply:g} V "
                  f"at {MARGIN_SCALE:g} times")
    lines, failed = drop_lines(rails, supply, args.lowest_supply)
    report += lines
    report += combined_line(rails)
    for rail in rails:
        report.append(f"  {rail['net']}: {rail['pins']} pins, {rail['core_pins']} in the core "
                      f"({core[0]:.1f} {core[1]:.1f} {core[2]:.1f} {core[3]:.1f} um)")
    report.append("")

    over = [item for item in items if item["ratio"] > 1.0 or item["margin_ratio"] > 1.0]
    report.append(f"Current density, worst of each kind and layer as shares of the LEF limit, limit "
                  f"{density.MARGIN_SHARE:.0%} at {MARGIN_SCALE:g} times the peak")
    report += density.kind_table(items, layers, order)
    report += [f"  {line}" for line in unjudged]
    report.append(f"  {len(items)} items, {len(over)} over the limit")
    report.append("")

    report.append(f"drop map of {args.map_net}: {args.picture}, {low} to {high} mV")
    verdict = "pass" if not failed and not over else "FAIL"
    report.append(f"power report: {verdict}" + (f", drop over the limit on {', '.join(failed)}" if failed else "")
                  + (f", {len(over)} shapes over the current density limit" if over else ""))
    text_out = "\n".join(report) + "\n"
    print(text_out, end="")
    Path(args.report).write_text(text_out)
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
