#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# base_layer_xor.py   XOR of the layers below Metal1 between two streams
# ---------------------------------------------------------------------------

import argparse
import sys
import time

import klayout.db as db

# Metal1 to TopMetal2 and the cuts between them, every datatype
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
TILE_UM = 250.0
LISTED_MARKERS = 10


def log(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def base_layers(layout, top):
    """(layer, datatype) of every layer below Metal1 that holds a shape under the top cell"""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS:
            continue
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


def layer_xor(first, second, threads):
    """Flat XOR of one layer of two layouts, tile by tile"""
    (layout_a, top_a, index_a), (layout_b, top_b, index_b) = first, second
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", layout_a, top_a.cell_index(), index_a)
    processor.input("b", layout_b, top_b.cell_index(), index_b)
    processor.output("x", difference)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = layout_a.dbu
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute("base layer XOR")
    return difference.merged()


def layer_texts(layout, top, index):
    texts = []
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.append((text.string, text.x, text.y))
        iterator.next()
    return sorted(texts)


def compare(arguments):
    try:
        layout_a, top_a = read_top(arguments.base)
        layout_b, top_b = read_top(arguments.eco)
    except Exception as error:
        log(f"FAIL, input not read: {error}")
        return 2
    failed = []
    if top_a.name != top_b.name:
        failed.append(f"top cells {top_a.name} and {top_b.name}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        failed.append(f"database units {layout_a.dbu} and {layout_b.dbu}")
    layers_a = base_layers(layout_a, top_a)
    layers_b = base_layers(layout_b, top_b)
    for layer in sorted(set(layers_a) ^ set(layers_b)):
        where = arguments.base if layer in layers_a else arguments.eco
        failed.append(f"layer {layer[0]}/{layer[1]} only in {where}")
    common = sorted(set(layers_a) & set(layers_b))
    log(f"{len(common)} layers below Metal1 in both streams")

    for layer in common:
        index_a, index_b = layers_a[layer], layers_b[layer]
        difference = layer_xor((layout_a, top_a, index_a), (layout_b, top_b, index_b), arguments.threads)
        texts_a = layer_texts(layout_a, top_a, index_a)
        texts_b = layer_texts(layout_b, top_b, index_b)
        name = f"{layer[0]}/{layer[1]}"
        verdict = "equal" if difference.is_empty() and texts_a == texts_b else "DIFFERENT"
        log(f"layer {name:7s} {verdict}  xor {difference.count()} polygons, {difference.area() * layout_a.dbu ** 2:.3f} um2;"
            f" texts {len(texts_a)} and {len(texts_b)}")
        if verdict != "equal":
            failed.append(f"layer {name} differs")
            for polygon in list(difference.each())[:LISTED_MARKERS]:
                box = polygon.bbox()
                log(f"  marker ({box.left * layout_a.dbu:.3f}, {box.bottom * layout_a.dbu:.3f}) to"
                    f" ({box.right * layout_a.dbu:.3f}, {box.top * layout_a.dbu:.3f}) um")
    if failed:
        for reason in failed:
            log(f"FAIL, {reason}")
        return 1
    log(f"PASS, {len(common)} layers below Metal1 equal")
    return 0


def shift(arguments):
    """Copy of a stream with one top-level shape of a layer moved"""
    layout, top = read_top(arguments.input)
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None or top.shapes(index).is_empty():
        log(f"FAIL, no top-level shape on {arguments.layer}")
        return 2
    shape = next(iter(top.shapes(index).each()))
    before = shape.bbox()
    shape.transform(db.Trans(db.Vector(int(round(arguments.dx / layout.dbu)), 0)))
    log(f"moved the shape at ({before.left * layout.dbu:.3f}, {before.bottom * layout.dbu:.3f}) um on"
        f" {arguments.layer} by {arguments.dx} um in x")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.output, options)
    return 0


def main():
    parser = argparse.ArgumentParser(description="XOR of the layers below Metal1")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="fail unless every layer below Metal1 is equal")
    check.add_argument("base")
    check.add_argument("eco")
    check.add_argument("--threads", type=int, default=4)
    broken = commands.add_parser("shift", help="write a copy with one shape moved")
    broken.add_argument("input")
    broken.add_argument("output")
    broken.add_argument("--layer", default="1/22")
    broken.add_argument("--dx", type=float, default=1.0)
    arguments = parser.parse_args()
    if arguments.command == "compare":
        return compare(arguments)
    return shift(arguments)


if __name__ == "__main__":
    sys.exit(main())
