#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pad_currents.py   Current of each core supply pad in sign-off's grid run
# ---------------------------------------------------------------------------
# Sign-off's static grid analysis feeds each supply net at the boxes of its
# bond pads (the 'sources' of ir/NET.tcl) and writes the current of every
# grid resistor (ir/NET.current.csv). A pad's current is the sum over the
# resistors that join a node inside its box, on any layer, to a node outside
# it. The sum over the pads of a net must equal the net's total power over
# its supply voltage from the run's log; a run where it does not, a row that
# can't be read, or a box that matches no bond pad of the layout fails.
import argparse
import csv
import re
import sys
from pathlib import Path

TOLERANCE = 0.005           # share of the total by which the sum may differ


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sources(tcl):
    """Boxes in um of the sources that sign-off gave the solver"""
    text = tcl.read_text()
    line = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not line:
        fail(f"{tcl}: no line of sources")
    boxes = []
    for layer, values in re.findall(r'"(\w+)" \[list ((?:"-?\d+" ?){4})\]', line.group(1)):
        boxes.append(tuple(float(v) / 1000.0 for v in re.findall(r'"(-?\d+)"', values)))
    if not boxes:
        fail(f"{tcl}: no source box read")
    volts = re.search(r'^set ::so::volts "([0-9.]+)"$', text, re.M)
    if not volts:
        fail(f"{tcl}: no supply voltage")
    return boxes, float(volts.group(1))


def total_watts(log):
    match = re.search(r"^Total power\s*:\s*([0-9.eE+-]+) W$", log.read_text(), re.M)
    if not match:
        fail(f"{log}: no total power line")
    return float(match.group(1))


def bond_pads(def_path):
    """Origin in um of each bond pad of the layout, by instance"""
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{def_path}: no units")
    scale = float(units.group(1))
    pads = {}
    for name, x, y in re.findall(r"^\s*- (\S+) bondpad_\w+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        pads[name.replace("\\", "")] = (float(x) / scale, float(y) / scale)
    if not pads:
        fail(f"{def_path}: no bond pad")
    return pads


def edge(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x, "east": die - x, "south": y, "north": die - y}
    return min(distances, key=distances.get)


def pad_currents(folder, net, pads, die):
    boxes, volts = sources(folder / f"{net}.tcl")
    current = [0.0] * len(boxes)
    joins = [0] * len(boxes)

    def inside(x, y):
        for index, box in enumerate(boxes):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return index
        return None

    path = folder / f"{net}.current.csv"
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1] != "Current":
            fail(f"{path}: no header")
        for number, row in enumerate(rows, start=2):
            try:
                x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed row")
            if len(row) != 7:
                fail(f"{path}:{number}: unparsed row")
            a, b = inside(x0, y0), inside(x1, y1)
            if (a is None) != (b is None):
                index = a if a is not None else b
                current[index] += abs(amps)
                joins[index] += 1
    expected = total_watts(folder / f"{net}.log") / volts
    got = sum(current)
    if abs(got - expected) > TOLERANCE * expected:
        fail(f"{net}: the pads give {got * 1000:.2f} mA, the run's total power {expected * 1000:.2f} mA")
    rows = []
    for box, amps, count in zip(boxes, current, joins):
        names = [name for name, (x, y) in pads.items() if abs(x - box[0]) < 0.01 and abs(y - box[1]) < 0.01]
        if len(names) != 1:
            fail(f"{net}: source box {box} matches {len(names)} bond pads")
        rows.append((net, names[0].removeprefix("IO_BOND_"), edge(box, die), box, amps, count))
    return rows, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF with the bond pads")
    parser.add_argument("--die", type=float, required=True, help="die edge in um")
    parser.add_argument("--scale", type=float, default=1.25, help="workload scale of the second column")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.signoff) / "ir"
    pads = bond_pads(Path(arguments.def_path))
    lines = [f"core supply pad currents of the sign-off run in {arguments.signoff}",
             "current through each bond pad box, from the grid resistors that leave it",
             f"{'net':4} {'edge':6} {'pad instance':40} {'box (um)':28} {'mA':>8} {'share':>7} "
             f"{arguments.scale:.2f}x mA"]
    for net in arguments.nets:
        rows, total = pad_currents(folder, net, pads, arguments.die)
        for net_name, name, side, box, amps, count in sorted(rows, key=lambda r: r[1]):
            where = f"{box[0]:.0f} {box[1]:.0f} {box[2]:.0f} {box[3]:.0f}"
            lines.append(f"{net_name:4} {side:6} {name:40} {where:28} {amps * 1000:8.2f} "
                         f"{amps / total:7.1%} {amps * 1000 * arguments.scale:9.2f}")
        lines.append(f"{net:4} total {total * 1000:.2f} mA over {len(rows)} pads")
    lines.append("pad currents: pass")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
