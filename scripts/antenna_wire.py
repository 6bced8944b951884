#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_wire.py   Clip of a GDS with an unprotected antenna added
# ---------------------------------------------------------------------------
"""Writes a window of a layout as a new top cell and adds one transistor
gate that only a long Metal1 wire joins, with no diffusion on its net.
The gate is 0.13 x 0.5 um, so a wire 0.3 um wide and 1000 um long gives
a Metal1 ratio of about 4,600. A length of 0 writes the window alone.
"""

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--length", type=float, default=1000.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    x0, y0, x1, y1 = args.window
    clip = layout.cell(layout.clip(top.cell_index(), db.DBox(x0, y0, x1, y1)))

    # Gate and wire below the window, clear of its shapes
    def box(layer, left, bottom, right, top_edge):
        index = layout.layer(*layer)
        clip.shapes(index).insert(db.DBox(left, bottom, right, top_edge))

    gate_x = x0 + 20.0
    gate_y = y0 - 20.0
    if args.length > 0:
        add_probe(box, gate_x, gate_y, args.length)

    clip.name = args.top + "_antenna_probe"
    options = db.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    layout.write(args.output, options)
    probe = f"Metal1 wire {args.length:g} um on a 0.065 um2 gate at {gate_x:g},{gate_y:g}" if args.length > 0 else "no probe"
    print(f"antenna_wire: {args.output}, window {x0:g},{y0:g} to {x1:g},{y1:g} um, {probe}")


def add_probe(box, gate_x, gate_y, length):
    box(ACTIV, gate_x - 0.5, gate_y - 0.25, gate_x + 0.5, gate_y + 0.25)
    box(GATPOLY, gate_x - 0.065, gate_y - 0.5, gate_x + 0.065, gate_y + 1.0)
    box(GATPOLY, gate_x - 0.25, gate_y + 1.0, gate_x + 0.25, gate_y + 1.5)
    box(CONT, gate_x - 0.08, gate_y + 1.17, gate_x + 0.08, gate_y + 1.33)
    box(METAL1, gate_x - 0.15, gate_y + 1.1, gate_x + length, gate_y + 1.4)


if __name__ == "__main__":
    main()
