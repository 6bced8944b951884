#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_view_gds.py   Read-back of the chip GDS
# ---------------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import sys

import klayout.db as db

# Seal ring and fill layers (layer, datatype) of the kit
EDGE_SEAL = (39, 0)
FILL = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal5": (67, 22), "TopMetal2": (134, 22)}


def fail(message):
    print(f"views-gds: FAIL, {message}")
    sys.exit(1)


def die_area(def_path):
    """Die corners in microns from the DEF header"""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"no die area in {def_path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def has_shapes(layout, top, layer):
    index = layout.find_layer(*layer)
    return index is not None and not top.bbox_per_layer(index).empty()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--report-key", default="build/pnr/final.gds", help="the GDS among the report's inputs")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds} does not read: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"top cells {tops}, expected [{arguments.top!r}]")
    top = layout.cell(arguments.top)

    # The seal ring is drawn inside the die, so the stream ends at its edge.
    box = top.dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    expected = die_area(arguments.def_path)
    if any(abs(a - b) > layout.dbu for a, b in zip(found, expected)):
        fail(f"bounding box {found} um, the die {expected} um")

    missing = [name for name, layer in [("seal ring", EDGE_SEAL)] + list(FILL.items()) if not has_shapes(layout, top, layer)]
    if missing:
        fail(f"no shapes of {', '.join(missing)}")

    with open(arguments.report) as handle:
        passed = json.load(handle)["inputs"].get(arguments.report_key)
    if passed is None:
        fail(f"{arguments.report} lists no input {arguments.report_key}")
    if sha256(arguments.gds) != passed:
        fail(f"{arguments.gds} is not the GDS that sign-off read ({arguments.report})")

    print(f"views-gds: pass, top cell {arguments.top}, bounding box {found} um, seal ring and fill present, "
          f"the GDS of {arguments.report}")


if __name__ == "__main__":
    main()
