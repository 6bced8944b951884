#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# finish_gds.py   GDS stream, metal fill and seal ring
# ---------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SETTINGS = Path("flow/settings.tcl")

# ---------------------------------------------------------------------------
# Fill rules
# ---------------------------------------------------------------------------
# Large squares first, then small ones in what they leave, kept clear of
# drawn shapes. Sizes and spacings follow the kit's fill rules (MFil,
# TM1Fil, TM2Fil, AFil, GFil) and its own fill scripts. Metal fill goes into
# the pad cells too, as the kit's own fill does. SRAMs take fill only on
# Metal2 and Metal3, where the banks would otherwise stay under the local
# density limit, and on the top metals.
METAL_FILL = {
    # name: (drawn layer, fill datatype, square, pitch, small square, small pitch, clearance)
    "Metal1":    (8,   22, 3.5, 5.0, 1.0, 2.5, 0.5),
    "Metal2":    (10,  22, 3.5, 5.0, 1.0, 2.5, 0.5),
    "Metal3":    (30,  22, 4.0, 6.0, 1.0, 3.0, 0.5),
    "Metal4":    (50,  22, 4.0, 6.0, 1.0, 3.0, 0.5),
    "Metal5":    (67,  22, 4.0, 6.0, 1.0, 3.0, 0.5),
    "TopMetal1": (126, 22, 5.0, 8.1, 0.0, 0.0, 3.1),
    "TopMetal2": (134, 22, 5.0, 8.1, 0.0, 0.0, 3.1),
}
MACRO_KEEP_OUT = ("Metal1", "Metal4", "Metal5")
DENSE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
DENSE_BELOW, DENSE_SIZES, DENSE_SPACE = 0.45, (2.0, 1.0), 0.45
DENSITY_CELL = 20.0
DRAWING_GRID = 0.005
SMALL_INSET = 0.5
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
NWELL = (31, 0)
CONT = (6, 0)
TRANS = (26, 0)
EDGE_SEAL = (39, 0)
PSD = (14, 0)
NSD_BLOCK = (7, 21)
SAL_BLOCK = (28, 0)
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
NOFILL = 23
SLIT = 24

# Activ fill squares of 3.4 um at a 5 um pitch, each crossed by a GatPoly
# fill bar 0.3 um longer at both ends and 0.5 um inside its other edges
ACTIV_SQUARE, ACTIV_PITCH = 3.4, 5.0
POLY_END_CAP, POLY_INSET = 0.3, 0.5

DENSITY_RULES = {
    # layer: (min, max) global density
    "Activ":     (0.35, 0.55),
    "GatPoly":   (0.15, 1.00),
    "Metal1":    (0.35, 0.60),
    "Metal2":    (0.35, 0.60),
    "Metal3":    (0.35, 0.60),
    "Metal4":    (0.35, 0.60),
    "Metal5":    (0.35, 0.60),
    "TopMetal1": (0.25, 0.70),
    "TopMetal2": (0.25, 0.70),
}


def log(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


def read_settings(path):
    """Plain 'set NAME VALUE' lines of the layout settings"""
    values = {}
    text = path.read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        values[match.group(1)] = value
    return values


def view_files(settings):
    platform = Path(os.environ["FLOW_HOME"]) / settings["platform_views"]
    sram = Path(os.environ["PDK_ROOT"]) / settings["sram_views"]

    def find(master, kind, suffix):
        for folder in (platform, sram):
            path = folder / kind / f"{master}{suffix}"
            if path.exists():
                return str(path)
        raise FileNotFoundError(f"no {kind} view of {master}")

    lefs = [str(platform / "lef" / settings["tech_lef"])]
    lefs += [str(platform / "lef" / name) for name in settings["cell_lefs"]]
    lefs += [find(master, "lef", ".lef") for master in settings["macro_masters"]]
    gds = [str(platform / "gds" / name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
    gds += [find(master, "gds", ".gds") for master in settings["macro_masters"]]
    return platform, lefs, gds


# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------
def stream(def_path, platform, lefs, gds_files):
    """Read the routed DEF and put the kit's layouts in place of the LEF views"""
    cell_layouts = []
    for path in gds_files:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = str(platform / "sg13g2.map")
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    # Every cell takes its layout from the kit's GDS, never from LEF.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    # The SRAM views hold a few empty helper cells of their bit cell kit.
    empty = [name for name in empty if not re.match(r"RM_IHPSG13_\dP_BITKIT_", name)]
    if empty:
        raise RuntimeError(f"cells without a layout: {' '.join(sorted(empty)[:20])}")
    log(f"streamed {def_path}: top {top.name}, {layout.cells()} cells")
    return layout


# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Fill squares stand on one grid over the die. Each tile places the squares
# whose lower left corner lies in it, so that tiles can be filled in
# separate processes and joined without overlap.
def layer_region(layout, top, layer, box=None):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


def outline_regions(layout, top):
    """Outlines of bond pads, pad cells, macros and standard cells"""
    bond_pads, pads, macros, cells = db.Region(), db.Region(), db.Region(), db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("bondpad"):
            bond_pads.insert(instance.bbox())
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            pads.insert(instance.bbox())
        elif name.startswith("RM_IHPSG13_"):
            macros.insert(instance.bbox())
        elif name.startswith("sg13g2_"):
            cells.insert(instance.bbox())
    return bond_pads.merged(), pads.merged(), macros.merged(), cells.merged()


def grid_squares(tile, width, height, pitch_x, pitch_y):
    """Squares of the fill grid whose lower left corner lies in the tile"""
    squares = db.Region()
    first_x = -(-tile.left // pitch_x) * pitch_x
    first_y = -(-tile.bottom // pitch_y) * pitch_y
    for x in range(first_x, tile.right, pitch_x):
        for y in range(first_y, tile.top, pitch_y):
            squares.insert(db.Box(x, y, x + width, y + height))
    return squares


WORKER = {}


def start_worker(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    seal = layer_region(layout, top, EDGE_SEAL).merged()
    inside = db.Region(top.bbox()) if seal.is_empty() else seal.holes()
    bond_pads, pads, macros, cells = outline_regions(layout, top)
    # Fill stays 5 um inside the seal ring.
    WORKER.update(layout=layout, top=top, dbu=dbu, inside=inside.sized(-int(5.0 / dbu)),
                  bond_pads=bond_pads, pads=pads, macros=macros, cells=cells)


def micron(value):
    return int(round(value / WORKER["dbu"]))


def packed_squares(region):
    """Squares of each dense size packed into the region, largest first"""
    scratch = db.Layout()
    scratch.dbu = WORKER["dbu"]
    holder = scratch.create_cell("holder")
    packed = {}
    rest = region.dup()
    for size in DENSE_SIZES:
        square = scratch.create_cell(f"square_{size:g}")
        footprint = db.Box(0, 0, micron(size), micron(size))
        step = micron(size + DENSE_SPACE)
        # Two passes, the second in what the first left over
        for _ in range(2):
            if rest.is_empty():
                break
            remaining = db.Region()
            holder.fill_region(rest, square.cell_index(), footprint, db.Vector(step, 0), db.Vector(0, step),
                               None, remaining, db.Vector(micron(DENSE_SPACE), micron(DENSE_SPACE)), None)
            rest = remaining
        # A gap's own grid starts where the gap does, which need not be on
        # the drawing grid, so each square is put back on it and kept only
        # if it still fits.
        boxes = db.Region()
        grid = micron(DRAWING_GRID)
        for instance in holder.each_inst():
            if instance.cell_index != square.cell_index():
                continue
            rows, columns = (instance.na, instance.nb) if instance.is_regular_array() else (1, 1)
            for row in range(rows):
                for column in range(columns):
                    origin = instance.cplx_trans.disp
                    if instance.is_regular_array():
                        origin = origin + instance.a * row + instance.b * column
                    origin = db.Vector(-(-origin.x // grid) * grid, -(-origin.y // grid) * grid)
                    boxes.insert(footprint.moved(origin))
        packed[size] = boxes.inside(region)
    return packed


def spaced(packed):
    """Packed squares without those that stand closer than the fill space"""
    # Each gap has a grid of its own, so squares of two gaps that meet at a
    # corner can stand closer than the kit's 0.42 um fill space (MxFil.b).
    # The smaller squares of such pairs are dropped first.
    kept = {size: boxes.dup() for size, boxes in packed.items()}
    for _ in range(2 * len(kept) + 1):
        everything = db.Region()
        for boxes in kept.values():
            everything += boxes
        close = everything.space_check(micron(DENSE_SPACE)).polygons(1)
        if close.is_empty():
            return kept
        for size in sorted(kept):
            hit = kept[size].interacting(close)
            if not hit.is_empty():
                kept[size] = kept[size].not_interacting(close)
                break
    raise RuntimeError("fill squares still closer than the fill space")


def cell_areas(tile, covered):
    """Covered area in each density cell of the tile, by lower left corner"""
    step = micron(DENSITY_CELL)
    areas = []
    for x in range(tile.left, tile.right, step):
        for y in range(tile.bottom, tile.top, step):
            cell = db.Box(x, y, min(x + step, tile.right), min(y + step, tile.top))
            areas.append((x, y, (covered & db.Region(cell)).area()))
    return areas


def fill_tile(tile_box):
    """Fill squares and covered area of each layer in one tile"""
    top = WORKER["top"]
    layout = WORKER["layout"]
    tile = db.Box(*tile_box)
    window = db.Region(tile) & WORKER["inside"]
    result = {"tile": tile_box, "squares": {}, "area": {}, "cells": {}}
    margin = micron(5.0)
    grown = tile.enlarged(margin, margin)
    grown_region = db.Region(grown)

    for name, (layer, datatype, square, pitch, small, small_pitch, clearance) in METAL_FILL.items():
        drawn = layer_region(layout, top, (layer, 0), grown)
        squares = db.Region()
        small_squares = db.Region()
        dense_squares = {}
        if not window.is_empty():
            keep_out = WORKER["bond_pads"] & grown_region
            if name in MACRO_KEEP_OUT:
                keep_out += WORKER["macros"] & grown_region
            keep_out += layer_region(layout, top, (layer, NOFILL), grown) + layer_region(layout, top, (layer, SLIT), grown)
            keep_out += layer_region(layout, top, NO_METAL_FILL, grown)
            keep_out += layer_region(layout, top, TRANS, grown).sized(micron(4.9 if name.startswith("Top") else 1.0))
            free = (window.sized(micron(square)) & grown_region) - drawn.sized(micron(clearance)) - keep_out
            free &= WORKER["inside"]
            candidates = grid_squares(tile, micron(square), micron(square), micron(pitch), micron(pitch))
            squares = candidates.inside(free)
            if small > 0:
                # Large squares of the neighbouring tiles reach into this one,
                # and small squares stay half a space inside the tile, so that
                # fill of two tiles never touches across their edge.
                reaching = grid_squares(grown, micron(square), micron(square), micron(pitch), micron(pitch))
                reaching = reaching.inside(free)
                inner = db.Region(tile.enlarged(-micron(SMALL_INSET), -micron(SMALL_INSET)))
                free_small = (free & inner) - reaching.sized(micron(pitch - square))
                covered = ((drawn & db.Region(tile)) + squares).merged()
                if name in DENSE_LAYERS and covered.area() < DENSE_BELOW * tile.area():
                    # Busy logic leaves only narrow gaps between routed
                    # wires. Each gap gets squares on a grid of its own, so
                    # that they fit wherever the gap is wide enough.
                    packed = spaced(packed_squares(free_small))
                    for size, boxes in packed.items():
                        dense_squares[size] = boxes
                else:
                    candidates = grid_squares(tile, micron(small), micron(small), micron(small_pitch), micron(small_pitch))
                    small_squares = candidates.inside(free_small)
        covered = (drawn & db.Region(tile)) + (squares & db.Region(tile)) + (small_squares & db.Region(tile))
        for boxes in dense_squares.values():
            covered += boxes & db.Region(tile)
        result["squares"][name] = [(box.left, box.bottom) for box in (polygon.bbox() for polygon in squares.each())]
        if small > 0:
            result["squares"][f"{name}_small"] = [(box.left, box.bottom)
                                                  for box in (polygon.bbox() for polygon in small_squares.each())]
        for size in DENSE_SIZES if name in DENSE_LAYERS else ():
            boxes = dense_squares.get(size, db.Region())
            result["squares"][f"{name}_{size:g}"] = [(box.left, box.bottom) for box in (polygon.bbox() for polygon in boxes.each())]
        covered.merge()
        result["area"][name] = covered.area()
        result["cells"][name] = cell_areas(tile, covered)

    # Activ and GatPoly only outside every cell, clear of the drawn front end
    activ = layer_region(layout, top, ACTIV, grown)
    poly = layer_region(layout, top, GATPOLY, grown)
    activ_squares, poly_bars = db.Region(), db.Region()
    if not window.is_empty():
        keep_out = (WORKER["bond_pads"] + WORKER["pads"] + WORKER["macros"] + WORKER["cells"]) & grown_region
        nwell = layer_region(layout, top, NWELL, grown)
        nwell_edges = nwell.sized(micron(1.1)) - nwell.sized(-micron(1.1))
        blocked = layer_region(layout, top, PWELL_BLOCK, grown).sized(micron(1.5))
        blocked += layer_region(layout, top, (ACTIV[0], NOFILL), grown) + layer_region(layout, top, (GATPOLY[0], NOFILL), grown)
        blocked += (poly + layer_region(layout, top, CONT, grown) + activ
                   + layer_region(layout, top, TRANS, grown) + layer_region(layout, top, PSD, grown)
                   + layer_region(layout, top, NSD_BLOCK, grown)
                   + layer_region(layout, top, SAL_BLOCK, grown)).sized(micron(1.1))
        free = (window.sized(micron(ACTIV_SQUARE)) & grown_region) - keep_out - nwell_edges - blocked
        free &= WORKER["inside"]
        candidates = grid_squares(tile, micron(ACTIV_SQUARE), micron(ACTIV_SQUARE),
                                  micron(ACTIV_PITCH), micron(ACTIV_PITCH))
        activ_squares = candidates.inside(free)
        # Each square gets a poly bar across it, with the end caps that
        # rule GFil.j asks for.
        bars = db.Region()
        for square in activ_squares.each():
            box = square.bbox()
            bars.insert(db.Box(box.left - micron(POLY_END_CAP), box.bottom + micron(POLY_INSET),
                               box.right + micron(POLY_END_CAP), box.top - micron(POLY_INSET)))
        poly_bars = bars.inside(free)
    result["squares"]["Activ"] = [(box.left, box.bottom) for box in (p.bbox() for p in activ_squares.each())]
    result["squares"]["GatPoly"] = [(box.left, box.bottom) for box in (p.bbox() for p in poly_bars.each())]
    covered = ((activ & db.Region(tile)) + (activ_squares & db.Region(tile))).merged()
    result["area"]["Activ"] = covered.area()
    result["cells"]["Activ"] = cell_areas(tile, covered)
    result["area"]["GatPoly"] = ((poly & db.Region(tile)) + (poly_bars & db.Region(tile))).merged().area()
    return result


def add_fill(layout, top, gds_path, tile_um, processes):
    dbu = layout.dbu
    die = top.bbox()
    step = int(round(tile_um / dbu))
    tiles = [(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    log(f"fill over {len(tiles)} tiles of {tile_um} um in {processes} processes")

    shapes = {}
    for name, (layer, datatype, square, pitch, small, *_rest) in METAL_FILL.items():
        shapes[name] = (layer, datatype, square, square)
        if small > 0:
            shapes[f"{name}_small"] = (layer, datatype, small, small)
        for size in DENSE_SIZES if name in DENSE_LAYERS else ():
            shapes[f"{name}_{size:g}"] = (layer, datatype, size, size)
    shapes["Activ"] = (ACTIV_FILL[0], ACTIV_FILL[1], ACTIV_SQUARE, ACTIV_SQUARE)
    shapes["GatPoly"] = (GATPOLY_FILL[0], GATPOLY_FILL[1], ACTIV_SQUARE + 2 * POLY_END_CAP,
                         ACTIV_SQUARE - 2 * POLY_INSET)
    # Fill goes into the top cell as plain boxes, because the layout
    # extractor reads a cell placement for each square far more slowly.
    targets = {}
    for name, (layer, datatype, width, height) in shapes.items():
        targets[name] = (top.shapes(layout.layer(layer, datatype)),
                         int(round(width / dbu)), int(round(height / dbu)))

    counts = {name: 0 for name in shapes}
    areas = {name: 0 for name in DENSITY_RULES}
    density_cells = []
    with multiprocessing.Pool(processes, initializer=start_worker, initargs=(gds_path,)) as pool:
        for done, result in enumerate(pool.imap_unordered(fill_tile, tiles, chunksize=4), start=1):
            for name, corners in result["squares"].items():
                target, width, height = targets[name]
                for x, y in corners:
                    target.insert(db.Box(x, y, x + width, y + height))
                counts[name] += len(corners)
            for name, area in result["area"].items():
                areas[name] += area
            density_cells.append((result["tile"], result["cells"]))
            if done % 200 == 0:
                log(f"{done} of {len(tiles)} tiles filled")
    for name, count in counts.items():
        if count > 0:
            log(f"{name}: {count} fill shapes")
    return areas, density_cells


# ---------------------------------------------------------------------------
# Density
# ---------------------------------------------------------------------------
# Global density counts drawn and fill shapes over the die. The local rules
# use 800 um windows at a 400 um step from the lower left corner, with one
# more row and column of windows that end on the top and right edges, as the
# kit's density deck places them. Window areas are summed from 20 um cells.
def window_starts(low, high, window, step):
    starts = list(range(low, max(low + 1, high - window + 1), step))
    if starts[-1] + window < high:
        starts.append(max(low, high - window))
    return starts


def density_report(layout, top, areas, density_cells, window_um=800.0, step_um=400.0):
    dbu = layout.dbu
    die = top.bbox()
    die_area = die.area()
    failed = []
    for name, area in areas.items():
        density = area / die_area
        low, high = DENSITY_RULES[name]
        verdict = "ok" if low <= density <= high else "FAIL"
        if verdict != "ok":
            failed.append(f"{name} global")
        log(f"density {name:10s} {100 * density:6.2f} %  limits {100 * low:.0f} to {100 * high:.0f}  {verdict}")

    window = int(round(window_um / dbu))
    step = int(round(step_um / dbu))
    local_limits = {name: (0.25, 0.75) for name in METAL_FILL if name.startswith("Metal")}
    local_limits["Activ"] = (0.25, 0.65)
    for name, (low, high) in local_limits.items():
        cells = [cell for (_tile, tile_cells) in density_cells for cell in tile_cells[name]]
        densities = []
        for x in window_starts(die.left, die.right, window, step):
            for y in window_starts(die.bottom, die.top, window, step):
                box = db.Box(x, y, min(x + window, die.right), min(y + window, die.top))
                area = sum(cell_area for (cell_x, cell_y, cell_area) in cells
                           if box.left <= cell_x < box.right and box.bottom <= cell_y < box.top)
                densities.append((area / box.area(), x * dbu, y * dbu))
        for density, x, y in sorted(densities):
            log(f"window {name:10s} ({x:.0f}, {y:.0f}) {100 * density:6.2f} %")
        lowest, highest = min(densities), max(densities)
        verdict = "ok" if lowest[0] >= low and highest[0] <= high else "FAIL"
        if verdict != "ok":
            failed.append(f"{name} local")
        log(f"local density {name:10s} {100 * lowest[0]:6.2f} at ({lowest[1]:.0f}, {lowest[2]:.0f}) to "
            f"{100 * highest[0]:6.2f} at ({highest[1]:.0f}, {highest[2]:.0f}) %  "
            f"limits {100 * low:.0f} to {100 * high:.0f}  {verdict}")
    return failed


# ---------------------------------------------------------------------------
# Seal ring
# ---------------------------------------------------------------------------
def seal_ring(klayout, source, target, width, height):
    """The kit's seal ring script places its cell in the design's top cell."""
    script = Path(os.environ["KLAYOUT_PATH"]) / "tech" / "scripts" / "sealring.py"
    command = klayout.split() + ["-n", "sg13g2", "-zz", "-r", str(script),
                                 "-rd", f"width={width}", "-rd", f"height={height}",
                                 "-rd", f"input={source}", "-rd", f"output={target}"]
    log(" ".join(command))
    subprocess.run(command, check=True)


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
def picture(gds_path, png_path, size=1400):
    view = lay.LayoutView()
    view.load_layout(str(gds_path), True)
    colours = Path(os.environ["KLAYOUT_PATH"]) / "tech" / "sg13g2.lyp"
    if colours.exists():
        view.load_layer_props(str(colours))
    view.max_hier()
    view.zoom_fit()
    view.save_image(str(png_path), size, size)
    log(f"wrote {png_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--picture", help="PNG of the routed layout, before fill")
    arguments = parser.parse_args()

    settings = read_settings(SETTINGS)
    platform, lefs, gds_files = view_files(settings)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    layout = stream(arguments.def_path, platform, lefs, gds_files)
    streamed = work / "streamed.gds"
    layout.write(str(streamed))
    if arguments.picture:
        picture(streamed, arguments.picture)

    die = layout.top_cell().bbox()
    sealed = work / "sealed.gds"
    seal_ring(arguments.klayout, streamed, sealed, die.width() * layout.dbu, die.height() * layout.dbu)

    layout = db.Layout()
    layout.read(str(sealed))
    top = layout.top_cell()
    if len(list(layout.top_cells())) != 1:
        raise RuntimeError("the sealed layout has more than one top cell")
    areas, density_cells = add_fill(layout, top, str(sealed), arguments.tile, arguments.processes)
    failed = density_report(layout, top, areas, density_cells)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.output, options)
    log(f"wrote {arguments.output}")
    if failed:
        log(f"density below or above the limits on {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
