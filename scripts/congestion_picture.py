#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_picture.py   Global-route overflow drawn over the floorplan
# ---------------------------------------------------------------------------
"""Usage: congestion_picture.py --def LAYOUT.def --report CONGESTION.rpt --output PNG"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_PREFIX = "RM_IHPSG13_"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for match in re.finditer(r"-\s+\S+\s+(" + MACRO_PREFIX + r"\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        macros.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    return units, die, macros


def macro_size(lef_text, name):
    match = re.search(r"MACRO " + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text, re.S)
    if not match:
        raise ValueError(f"no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--size", type=int, default=900)
    arguments = parser.parse_args()

    units, die, macros = read_def(arguments.def_path)
    lef_text = "".join(open(path).read() for path in arguments.lef)
    report = open(arguments.report).read()
    edges = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    entries = report.count("violation type")
    if len(edges) != entries:
        raise ValueError(f"{entries - len(edges)} of {entries} congestion report entries could not be read")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    overflow = layout.layer(3, 0)
    top.shapes(outline).insert(db.Box(*die))
    for name, x, y, orient in macros:
        width, height = macro_size(lef_text, name)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(blocks).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    total = 0
    for congestion, x1, y1, x2, y2 in edges:
        box = db.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(4.0, 4.0)
        top.shapes(overflow).insert(box.to_itype(layout.dbu))
        total += int(congestion)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for layer, frame, fill in ((1, 0x404040, 0xffffff), (2, 0x3060c0, 0x90b0e0), (3, 0xc00000, 0xe02020)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.output, arguments.size, arguments.size)
    print(f"congestion picture: {len(edges)} edges over capacity by {total} tracks, {len(macros)} macros, "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
