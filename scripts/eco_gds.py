#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_gds.py   GDS of a metal-only ECO on the released stream
# ---------------------------------------------------------------------------

import argparse
import collections
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import finish_gds  # noqa: E402

from base_layer_xor import METAL_LAYERS  # noqa: E402

log = finish_gds.log
SEAL_RING = "sealring"
VIA_PREFIX = "VIA_"


def cell_layers(layout, cell):
    """Layer numbers of every shape in the cell and below it"""
    numbers = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            numbers.add(layout.get_info(index).layer)
    return numbers


def placements(top):
    """Placed cells of the top cell by name and transformation, vias and the seal ring apart"""
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX) or name == SEAL_RING:
            continue
        if instance.is_regular_array():
            raise RuntimeError(f"array of {name} in the top cell")
        placed[(name, str(instance.trans))] += 1
    return placed


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    for index in layout_a.layer_indexes():
        info = layout_a.get_info(index)
        other = layout_b.find_layer(info.layer, info.datatype)
        region_a = db.Region(cell_a.begin_shapes_rec(index))
        region_b = db.Region() if other is None else db.Region(cell_b.begin_shapes_rec(other))
        if not (region_a ^ region_b).is_empty():
            return False
    for index in layout_b.layer_indexes():
        info = layout_b.get_info(index)
        if layout_a.find_layer(info.layer, info.datatype) is None and not cell_b.begin_shapes_rec(index).at_end():
            return False
    return True


# ---------------------------------------------------------------------------
# Merge
# ---------------------------------------------------------------------------
# The result is the base stream with the metal of the top cell (wires, pins,
# labels, vias and metal fill) replaced by the ECO's routed metal. Cells,
# the seal ring and every top-level shape below Metal1 (the Activ and
# GatPoly fill among them) stay as the base has them.
def merge(base, eco):
    top, eco_top = base.top_cell(), eco.top_cell()
    if top.name != eco_top.name or abs(base.dbu - eco.dbu) > 1e-12:
        raise RuntimeError(f"top cells {top.name} and {eco_top.name} or their units differ")

    base_placed, eco_placed = placements(top), placements(eco_top)
    if base_placed != eco_placed:
        changed = list((base_placed - eco_placed).items())[:10] + list((eco_placed - base_placed).items())[:10]
        raise RuntimeError(f"the ECO places cells differently from the base: {changed}")
    log(f"{sum(base_placed.values())} placed cells as in the base")

    via_cells = {}
    for instance in eco_top.each_inst():
        name = instance.cell.name
        if name in via_cells:
            continue
        if not name.startswith(VIA_PREFIX):
            continue
        if not cell_layers(eco, instance.cell) <= METAL_LAYERS:
            raise RuntimeError(f"via {name} holds layers below Metal1")
        target = base.cell(name)
        if target is None:
            target = base.create_cell(name)
            target.copy_tree(instance.cell)
            log(f"new via {name}")
        elif not same_geometry(base, target, eco, instance.cell):
            raise RuntimeError(f"via {name} differs between the base and the ECO")
        via_cells[name] = target.cell_index()

    kept = [instance.cell_inst.dup() for instance in top.each_inst()
            if not instance.cell.name.startswith(VIA_PREFIX)]
    removed_vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith(VIA_PREFIX))
    top.clear_insts()
    for array in kept:
        top.insert(array)
    added_vias = 0
    for instance in eco_top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX):
            array = instance.cell_inst.dup()
            array.cell_index = via_cells[name]
            top.insert(array)
            added_vias += 1
    log(f"vias: {removed_vias} of the base replaced by {added_vias} of the ECO")

    for index in base.layer_indexes():
        if base.get_info(index).layer in METAL_LAYERS:
            top.shapes(index).clear()
    copied = collections.Counter()
    ignored = collections.Counter()
    for index in eco.layer_indexes():
        info = eco.get_info(index)
        shapes = eco_top.shapes(index)
        if shapes.is_empty():
            continue
        if info.layer in METAL_LAYERS:
            top.shapes(base.layer(info.layer, info.datatype)).insert(shapes)
            copied[str(info)] += shapes.size()
        else:
            ignored[str(info)] += shapes.size()
    log(f"top-level metal of the ECO: {dict(copied)}")
    if ignored:
        log(f"top-level shapes below Metal1 in the ECO stream, the base's kept instead: {dict(ignored)}")

    for cell in list(base.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            base.delete_cell(cell.cell_index())


def main():
    parser = argparse.ArgumentParser(description="GDS of a metal-only ECO")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    settings = finish_gds.read_settings(finish_gds.SETTINGS)
    platform, lefs, gds_files = finish_gds.view_files(settings)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    eco = finish_gds.stream(arguments.def_path, platform, lefs, gds_files)
    base = db.Layout()
    base.read(arguments.base_gds)
    log(f"read {arguments.base_gds}")
    merge(base, eco)
    top = base.top_cell()

    # Fill is worked out as the base flow does it, and only the metal
    # squares are kept. The Activ and GatPoly fill squares stay the base's,
    # so they are set aside and put back.
    front_end = {}
    for layer in (finish_gds.ACTIV_FILL, finish_gds.GATPOLY_FILL):
        index = base.find_layer(*layer)
        if index is None:
            raise RuntimeError(f"the base stream has no fill on {layer}")
        front_end[layer] = db.Shapes()
        front_end[layer].insert(top.shapes(index))
        top.shapes(index).clear()

    unfilled = work / "unfilled.gds"
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    base.write(str(unfilled), options)
    areas, density_cells = finish_gds.add_fill(base, top, str(unfilled), arguments.tile, arguments.processes)

    for layer, shapes in front_end.items():
        index = base.find_layer(*layer)
        recomputed = db.Region(top.shapes(index))
        kept = db.Region(shapes)
        log(f"{layer[0]}/{layer[1]} fill: {shapes.size()} shapes of the base kept;"
            f" the same fill worked out again is {'equal' if (recomputed ^ kept).is_empty() else 'different'}")
        top.shapes(index).clear()
        top.shapes(index).insert(shapes)

    failed = finish_gds.density_report(base, top, areas, density_cells)
    base.write(arguments.output, options)
    log(f"wrote {arguments.output}")
    if failed:
        log(f"density below or above the limits on {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
