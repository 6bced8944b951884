#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_current_density.py   Supply grid current density against LEF limits
# ---------------------------------------------------------------------------
"""Usage: check_current_density.py --currents DIR --lef TECH.lef --def LAYOUT.def
                                [--cell-lef LEF ...] [--macro-strap-layer LAYER ...]
                                [--report FILE] [--peak-scale S]

Exits 1 on a violation, and 2 when an input is missing or can't be read.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# Limits: 56% of DCCURRENTDENSITY at the peak, 70% at 1.25 times the peak
PEAK_SHARE   = 0.56
MARGIN_SHARE = 0.70
MARGIN_SCALE = 1.25
BUCKET_UM    = 25.0
SUPPLY_USES  = ("POWER", "GROUND")

# Wire kinds by DEF shape, and the order in which a via takes the kind of
# the wires that it joins
SHAPE_KINDS = {"RING": "ring", "FOLLOWPIN": "rail", "DRCFILL": "via pad",
               "IOWIRE": "pad connection", "PADRING": "pad connection"}
VIA_PLACES  = ("pad connection", "ring", "macro strap", "rail", "strap")
KIND_ORDER  = ("ring", "strap", "macro strap", "pad connection", "rail", "via pad", "via")

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------
def read_lef(path):
    """Layers in stack order with type and limit, and the fixed vias."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"technology LEF: {error}")
    text = re.sub(r"#.*", "", text)
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)", text, re.M)

    layers = {}
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind:
            raise InputError(f"technology LEF: layer {name} has no TYPE")
        layer = {"type": kind.group(1).upper(), "limit": None, "widths": None}
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(?:\s*TABLEENTRIES\s+([^;]*);)?", body)
        if density:
            words = density.group(1).split()
            try:
                if len(words) == 1:
                    layer["limit"] = float(words[0])
                elif words[0] == "WIDTH" and density.group(2):
                    widths = [float(word) for word in words[1:]]
                    values = [float(word) for word in density.group(2).split()]
                    if len(widths) != len(values):
                        raise ValueError
                    layer["widths"] = list(zip(widths, values))
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"technology LEF: unparsed DCCURRENTDENSITY of {name}")
        layers[name] = layer
    if not layers:
        raise InputError(f"technology LEF {path}: no layer found")

    vias = {}
    scale = int(units.group(1)) if units else 1000
    for block in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        shapes = defaultdict(list)
        layer = None
        for statement in block.group(2).split(";"):
            words = statement.split()
            if words and words[0].upper() == "LAYER":
                layer = words[1]
            elif words and words[0].upper() == "RECT" and layer in layers:
                x0, y0, x1, y1 = (round(float(word) * scale) for word in words[1:5])
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        via = via_from_shapes(shapes, layers)
        if via:
            vias[block.group(1)] = dict(via, lef_units=scale)
    return layers, vias


def via_from_shapes(shapes, layers):
    cuts = [layer for layer in shapes if layers[layer]["type"] == "CUT"]
    metals = [layer for layer in shapes if layers[layer]["type"] == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        return None
    return {"cut": cuts[0], "cuts": len(shapes[cuts[0]]),
            "boxes": {metal: bounding(shapes[metal]) for metal in metals}}


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def limit_of(layer, width_um):
    """LEF limit in mA per um of width, or in mA per cut."""
    if layer["widths"]:
        value = layer["widths"][0][1]
        for width, entry in layer["widths"]:
            if width_um >= width:
                value = entry
        return value
    return layer["limit"]


def read_cell_sizes(paths):
    """Class and size in um of every cell of the cell LEFs."""
    cells = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cell LEF: {error}")
        for block in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", block.group(2), re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2), re.M)
            if size:
                cells[block.group(1)] = (kind.group(1) if kind else "", float(size.group(1)), float(size.group(2)))
    if paths and not cells:
        raise InputError("cell LEF: no cell with a size")
    return cells


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def def_sections(path, names):
    """DEF units and the text of the named sections."""
    sections = {}
    units = None
    current = None
    lines = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] in names:
                        current, lines = words[0], []
                elif words[:2] == ["END", current]:
                    sections[current] = "".join(lines)
                    current = None
                else:
                    lines.append(line)
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"DEF {path}: {error}")
    if units is None:
        raise InputError(f"DEF {path}: no UNITS DISTANCE MICRONS line")
    return units, sections


def statements(section):
    """Statements of a section as lists of words, parentheses apart."""
    text = section.replace("(", " ( ").replace(")", " ) ")
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def read_def_vias(section, units, layers, lef_vias):
    vias = {}
    for name, via in lef_vias.items():
        factor = units / via["lef_units"]
        vias[name] = {"cut": via["cut"], "cuts": via["cuts"],
                      "boxes": {metal: tuple(round(value * factor) for value in box)
                                for metal, box in via["boxes"].items()}}

    for words in statements(section):
        name = words[1]
        values = {}
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                values.setdefault(key, []).append([])
            elif word not in "()":
                values[key][-1].append(word)
        try:
            if "VIARULE" in values:
                if "PATTERN" in values:
                    raise InputError(f"DEF via {name}: PATTERN is not read")
                bottom, cut, top = values["LAYERS"][0]
                size_x, size_y = (int(word) for word in values["CUTSIZE"][0])
                space_x, space_y = (int(word) for word in values["CUTSPACING"][0])
                rows, columns = (int(word) for word in values.get("ROWCOL", [["1", "1"]])[0])
                bottom_x, bottom_y, top_x, top_y = (int(word) for word in values["ENCLOSURE"][0])
                origin_x, origin_y = (int(word) for word in values.get("ORIGIN", [["0", "0"]])[0])
                offsets = [int(word) for word in values.get("OFFSET", [["0", "0", "0", "0"]])[0]]
                half_x = (columns * size_x + (columns - 1) * space_x) / 2
                half_y = (rows * size_y + (rows - 1) * space_y) / 2
                boxes = {}
                for metal, (grow_x, grow_y), (shift_x, shift_y) in (
                        (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
                    centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                    boxes[metal] = (round(centre_x - half_x - grow_x), round(centre_y - half_y - grow_y),
                                    round(centre_x + half_x + grow_x), round(centre_y + half_y + grow_y))
                vias[name] = {"cut": cut, "cuts": rows * columns, "boxes": boxes}
            else:
                shapes = defaultdict(list)
                for shape in values.get("RECT", []):
                    x0, y0, x1, y1 = (int(word) for word in shape[1:5])
                    shapes[shape[0]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                if "POLYGON" in values or any(layer not in layers for layer in shapes):
                    raise InputError(f"DEF via {name}: shapes not read")
                via = via_from_shapes(shapes, layers)
                if via is None:
                    raise InputError(f"DEF via {name}: not one cut layer between two metals")
                vias[name] = via
        except (KeyError, ValueError) as error:
            raise InputError(f"DEF via {name}: unparsed ({error})")
    return vias


class Words:
    """Reader over the words of one special net."""

    def __init__(self, words):
        self.words = words
        self.index = 2
        self.net = words[1]

    def more(self):
        return self.index < len(self.words)

    def peek(self, offset=0):
        position = self.index + offset
        return self.words[position] if position < len(self.words) else None

    def take(self):
        if not self.more():
            raise InputError(f"DEF special net {self.net}: statement ends early")
        self.index += 1
        return self.words[self.index - 1]

    def point(self, previous):
        values = []
        if self.take() != "(":
            raise InputError(f"DEF special net {self.net}: point expected at word {self.index}")
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) not in (2, 3):
            raise InputError(f"DEF special net {self.net}: unparsed point {values}")
        try:
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
        except (TypeError, ValueError):
            raise InputError(f"DEF special net {self.net}: unparsed point {values}")
        return (x, y)


def read_wiring(reader, net, vias):
    """One ROUTED, FIXED or COVER statement with its NEW parts."""
    while True:
        layer = reader.take()
        try:
            width = int(reader.take())
        except ValueError:
            raise InputError(f"DEF special net {reader.net}: width expected on {layer}")
        shape = ""
        while reader.peek() == "+" and reader.peek(1) in ("SHAPE", "STYLE", "MASK"):
            reader.take()
            option, value = reader.take(), reader.take()
            if option == "SHAPE":
                shape = value
            elif option == "STYLE":
                raise InputError(f"DEF special net {reader.net}: STYLE wires are not read")
        previous = None
        while reader.more() and reader.peek() not in ("+", "NEW"):
            if reader.peek() == "(":
                here = reader.point(previous)
                if previous is not None and width > 0 and here != previous:
                    net["wires"].append({"layer": layer, "width": width, "shape": shape,
                                         "start": previous, "end": here})
                previous = here
            elif reader.peek() == "MASK":
                reader.take()
                reader.take()
            else:
                name = reader.take()
                if name not in vias:
                    raise InputError(f"DEF special net {reader.net}: unknown via {name}")
                if previous is None:
                    raise InputError(f"DEF special net {reader.net}: via {name} without a point")
                if reader.peek() in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if reader.take() != "N":
                        raise InputError(f"DEF special net {reader.net}: turned via {name} is not read")
                copies = [(0, 0)]
                if reader.peek() == "DO":
                    reader.take()
                    across = int(reader.take())
                    reader.take()
                    down = int(reader.take())
                    reader.take()
                    step_x, step_y = int(reader.take()), int(reader.take())
                    copies = [(column * step_x, row * step_y) for column in range(across) for row in range(down)]
                for dx, dy in copies:
                    net["vias"].append({"via": name, "at": (previous[0] + dx, previous[1] + dy), "shape": shape})
        if reader.peek() != "NEW":
            return
        reader.take()


def read_special_nets(section, vias):
    nets = {}
    for words in statements(section):
        reader = Words(words)
        net = {"use": "", "wires": [], "vias": []}
        nets[reader.net] = net
        while reader.more():
            token = reader.take()
            if token == "(":
                while reader.take() != ")":
                    pass
            elif token == "+":
                keyword = reader.take()
                if keyword == "USE":
                    net["use"] = reader.take()
                elif keyword in ("ROUTED", "FIXED", "COVER"):
                    read_wiring(reader, net, vias)
                elif keyword == "SHIELD":
                    reader.take()
                    read_wiring(reader, net, vias)
                elif keyword == "RECT":
                    layer = reader.take()
                    first = reader.point((0, 0))
                    second = reader.point(first)
                    box = (min(first[0], second[0]), min(first[1], second[1]),
                           max(first[0], second[0]), max(first[1], second[1]))
                    net["wires"].append({"layer": layer, "box": box, "shape": "RECT"})
                elif keyword == "POLYGON":
                    raise InputError(f"DEF special net {reader.net}: POLYGON shapes are not read")
                else:
                    while reader.more() and reader.peek() != "+":
                        reader.take()
            else:
                raise InputError(f"DEF special net {reader.net}: unparsed word {token}")
    return nets


def read_components(section, units, cells):
    """Boxes of the placed components whose cell has a size, with its class."""
    boxes = []
    if not cells:
        return boxes
    for words in statements(section):
        master = words[2]
        if master not in cells or "(" not in words:
            continue
        start = words.index("(")
        try:
            x, y = int(words[start + 1]), int(words[start + 2])
            orient = words[start + 4]
        except (ValueError, IndexError):
            raise InputError(f"DEF component {words[1]}: unparsed place")
        kind, width, height = cells[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((kind, (x, y, x + round(width * units), y + round(height * units))))
    return boxes


def read_def(path, layers, lef_vias, cells):
    units, sections = def_sections(path, ("VIAS", "SPECIALNETS", "COMPONENTS"))
    if "SPECIALNETS" not in sections:
        raise InputError(f"DEF {path}: no SPECIALNETS section")
    vias = read_def_vias(sections.get("VIAS", ""), units, layers, lef_vias)
    nets = read_special_nets(sections["SPECIALNETS"], vias)
    for name, net in nets.items():
        for wire in net["wires"]:
            if wire["layer"] not in layers:
                raise InputError(f"DEF special net {name}: layer {wire['layer']} is not in the technology LEF")
    components = read_components(sections.get("COMPONENTS", ""), units, cells)
    return units, vias, nets, components


# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------
def wire_box(wire):
    if "box" in wire:
        return wire["box"]
    half = wire["width"] // 2
    (x0, y0), (x1, y1) = wire["start"], wire["end"]
    if y0 == y1:
        return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    if x0 == x1:
        return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    raise InputError(f"DEF: diagonal wire on {wire['layer']} from {wire['start']} to {wire['end']}")


class Shapes:
    """Supply wires, via pads and via cuts of one net, in buckets."""

    def __init__(self, net, units, vias, strap_layers=()):
        self.units = units
        self.step = round(BUCKET_UM * units)
        self.buckets = defaultdict(list)
        self.ring = None
        self.straps = []
        self.vias = []
        for wire in net["wires"]:
            box = wire_box(wire)
            kind = SHAPE_KINDS.get(wire["shape"], "macro strap" if wire["layer"] in strap_layers else "strap")
            record = {"kind": kind, "box": box, "layer": wire["layer"]}
            self.add(("wire", wire["layer"]), box, record)
            if kind == "ring":
                self.ring = box if self.ring is None else bounding([self.ring, box])
            elif kind == "strap":
                self.straps.append(record)
        for placed in net["vias"]:
            via = vias[placed["via"]]
            x, y = placed["at"]
            boxes = {metal: (x + box[0], y + box[1], x + box[2], y + box[3]) for metal, box in via["boxes"].items()}
            record = {"kind": "via", "layer": via["cut"], "cuts": via["cuts"], "at": (x, y),
                      "box": bounding(list(boxes.values())), "metals": tuple(sorted(boxes)), "links": []}
            self.add(("cut", via["cut"]), record["box"], record)
            self.vias.append(record)
            for metal, box in boxes.items():
                self.add(("pad", metal), box, {"kind": "via pad", "box": box, "layer": metal, "via": record})

        # Straps that leave the ring reach the pads.
        if self.ring is not None:
            for record in self.straps:
                box = record["box"]
                if box[0] < self.ring[0] or box[1] < self.ring[1] or box[2] > self.ring[2] or box[3] > self.ring[3]:
                    record["kind"] = "pad connection"

        for record in self.vias:
            record["place"] = self.via_place(record)

    def via_place(self, record):
        """Kind of the wires that a via joins, else a via stack."""
        x, y = record["at"]
        kinds = set()
        for metal in record["metals"]:
            for wire in self.near(("wire", metal), x, y):
                box = wire["box"]
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    kinds.add(wire["kind"])
        return next((kind for kind in VIA_PLACES if kind in kinds), "stack")

    def add(self, group, box, record):
        for column in range(box[0] // self.step, box[2] // self.step + 1):
            for row in range(box[1] // self.step, box[3] // self.step + 1):
                self.buckets[(group[0], group[1], column, row)].append(record)

    def near(self, group, x, y):
        return self.buckets.get((group[0], group[1], x // self.step, y // self.step), ())

    def segment(self, layer, start, end):
        """The widest wire, else via pad, that holds the whole segment."""
        low_x, high_x = sorted((start[0], end[0]))
        low_y, high_y = sorted((start[1], end[1]))
        middle = ((low_x + high_x) // 2, (low_y + high_y) // 2)
        for group in ("wire", "pad"):
            best = None
            for record in self.near((group, layer), *middle):
                box = record["box"]
                if box[0] - 1 <= low_x and high_x <= box[2] + 1 and box[1] - 1 <= low_y and high_y <= box[3] + 1:
                    width = box[3] - box[1] if high_x - low_x >= high_y - low_y else box[2] - box[0]
                    if best is None or width > best[1]:
                        best = (record, width)
            if best:
                return best
        return None, None

    def via(self, cut, start, end):
        """The via of the cut layer nearest a connection that it meets. The
        grid's nodes on either metal need not lie on the via itself, so the
        via must only meet the box between the two nodes."""
        low_x, high_x = sorted((start[0], end[0]))
        low_y, high_y = sorted((start[1], end[1]))
        middle = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        best = None
        for column in range(low_x // self.step, high_x // self.step + 1):
            for row in range(low_y // self.step, high_y // self.step + 1):
                for record in self.buckets.get(("cut", cut, column, row), ()):
                    box = record["box"]
                    if box[0] - 1 <= high_x and low_x <= box[2] + 1 and box[1] - 1 <= high_y and low_y <= box[3] + 1:
                        distance = abs(record["at"][0] - middle[0]) + abs(record["at"][1] - middle[1])
                        if best is None or distance < best[0]:
                            best = (distance, record)
        return best[1] if best else None


class Cells:
    """Placed cells in buckets, to name the cell that holds a connection."""

    NAMES = {"PAD": "pad cells", "COVER": "bond pads", "BLOCK": "macros", "CORE": "standard cells"}

    def __init__(self, components, units):
        self.known = bool(components)
        self.step = round(BUCKET_UM * units)
        self.buckets = defaultdict(list)
        for kind, box in components:
            for column in range(box[0] // self.step, box[2] // self.step + 1):
                for row in range(box[1] // self.step, box[3] // self.step + 1):
                    self.buckets[(column, row)].append((kind, box))

    def at(self, x, y):
        for kind, box in self.buckets.get((x // self.step, y // self.step), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return kind
        return None

    def holding(self, start, end):
        """Class of the cell at the start, where both ends lie in cells.
        Pad rails run through several abutting pad cells."""
        if not self.known:
            return "cells not read"
        kinds = [self.at(*start), self.at(*end)]
        if None in kinds:
            return "outside every cell"
        return self.NAMES.get(kinds[0], "other cells")


# ---------------------------------------------------------------------------
# Currents
# ---------------------------------------------------------------------------
def read_currents(path, units):
    """Connections of the grid: layers, ends in DEF units and amperes."""
    rows = []
    try:
        with open(path, newline="") as handle:
            table = csv.reader(handle)
            header = [column.strip() for column in next(table, [])]
            if header != CURRENT_COLUMNS:
                raise InputError(f"{path}: header {header}, expected {CURRENT_COLUMNS}")
            for number, row in enumerate(table, 2):
                if not row:
                    continue
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = (value.strip() for value in row)
                    rows.append((layer0.strip(), (round(float(x0) * units), round(float(y0) * units)),
                                 layer1.strip(), (round(float(x1) * units), round(float(y1) * units)),
                                 float(amperes)))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed row {row}")
    except OSError as error:
        raise InputError(f"currents: {error}")
    if not rows:
        raise InputError(f"{path}: no current")
    return rows


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def microns(point, units):
    return (point[0] / units, point[1] / units)


def check_net(name, rows, shapes, cells, layers, order, peak_scale):
    """Results for one net, and the connections that fit no supply shape by
    layer and by the cell that holds them."""
    cut_between = {}
    for below, cut, above in zip(order, order[1:], order[2:]):
        if layers[cut]["type"] == "CUT":
            cut_between[(below, above)] = cut_between[(above, below)] = cut

    items = []
    unmatched = defaultdict(lambda: [0, 0.0])
    units = shapes.units
    for layer0, start, layer1, end, amperes in rows:
        milliamperes = abs(amperes) * 1000.0 * peak_scale
        if layer0 == layer1:
            record, width = shapes.segment(layer0, start, end)
            if record is None or width <= 0:
                entry = unmatched[(layer0, cells.holding(start, end))]
                entry[0] += 1
                entry[1] = max(entry[1], milliamperes)
                continue
            width_um = width / units
            if "via" in record:
                place = record["via"]["place"]
            else:
                place = "stack" if record["kind"] == "via pad" else record["kind"]
            items.append({"net": name, "layer": layer0, "kind": record["kind"], "current": milliamperes,
                          "size": width_um, "density": milliamperes / width_um, "place": place,
                          "limit": limit_of(layers[layer0], width_um), "at": microns(start, units)})
        else:
            cut = cut_between.get((layer0, layer1))
            record = shapes.via(cut, start, end) if cut else None
            if record is None:
                entry = unmatched[(f"{layer0}-{layer1}", cells.holding(start, end))]
                entry[0] += 1
                entry[1] = max(entry[1], milliamperes)
                continue
            record["links"].append(milliamperes)

    # A via array can be split into several parallel connections. Each is
    # taken to carry an equal share of the cuts, so the worst connection
    # sets the current per cut.
    for record in shapes.vias:
        links = record["links"]
        if not links:
            continue
        items.append({"net": name, "layer": record["layer"], "kind": "via", "current": sum(links),
                      "size": record["cuts"], "density": max(links) * len(links) / record["cuts"],
                      "place": record["place"],
                      "limit": limit_of(layers[record["layer"]], 0.0), "at": microns(record["at"], units)})
    return items, unmatched


def analyse(currents, lef, def_file, cell_lefs=(), strap_layers=(), peak_scale=1.0):
    """Judged items of every routed supply net, the technology layers, their
    stack order and the lines that count the connections."""
    layers, lef_vias = read_lef(lef)
    for layer in strap_layers:
        if layers.get(layer, {}).get("type") != "ROUTING":
            raise InputError(f"macro strap layer {layer} is no routing layer of the technology LEF")
    order = [name for name in layers if layers[name]["type"] in ("ROUTING", "CUT")]
    cells = read_cell_sizes(cell_lefs)
    units, vias, nets, components = read_def(def_file, layers, lef_vias, cells)
    placed = Cells(components, units)
    supplies = [name for name, net in nets.items()
                if net["use"] in SUPPLY_USES and (net["wires"] or net["vias"])]
    if not supplies:
        raise InputError(f"DEF {def_file}: no routed supply net")
    folder = Path(currents)
    if not folder.is_dir():
        raise InputError(f"currents: {folder} is not a folder")

    items = []
    lines = []
    for name in supplies:
        rows = read_currents(folder / f"{name}.current.csv", units)
        shapes = Shapes(nets[name], units, vias, strap_layers)
        found, unmatched = check_net(name, rows, shapes, placed, layers, order, peak_scale)
        missed = sum(count for count, _ in unmatched.values())
        astray = sum(count for (_, where), (count, _) in unmatched.items() if where == "outside every cell")
        if astray or missed > len(rows) / 2:
            raise InputError(f"{name}: {missed} of {len(rows)} connections fit no supply shape of the DEF, "
                             f"{astray} of them outside every cell")
        items += found
        lines.append(f"{name}: {len(rows)} connections, {len(found)} wires and vias judged, "
                     f"{missed} connections in cell metal not judged")
        for (layer, where), (count, largest) in sorted(unmatched.items()):
            lines.append(f"  {layer:<20} in {where:<15} {count:7d} connections, largest {largest:.4f} mA")
    for item in items:
        if item["limit"] is None:
            raise InputError(f"layer {item['layer']} carries current and has no DCCURRENTDENSITY "
                             f"in the technology LEF")
        item["ratio"] = item["density"] / (PEAK_SHARE * item["limit"])
        item["margin_ratio"] = item["density"] * MARGIN_SCALE / (MARGIN_SHARE * item["limit"])
    return items, layers, order, lines


def worst_by_kind(items, layers, order):
    """Worst item of each kind on each layer, vias and via pads apart by
    the wires that they join, in kind and stack order."""
    worst = {}
    counts = defaultdict(int)
    for item in items:
        key = (item["kind"], item["layer"], item["place"] if item["kind"] in ("via", "via pad") else "")
        counts[key] += 1
        if key not in worst or item["ratio"] > worst[key]["ratio"]:
            worst[key] = item
    places = ("",) + VIA_PLACES + ("stack",)
    rows = []
    for kind in KIND_ORDER:
        for layer in order:
            for place in places:
                if (kind, layer, place) in worst:
                    rows.append(dict(worst[(kind, layer, place)], count=counts[(kind, layer, place)],
                                     cut=layers[layer]["type"] == "CUT"))
    return rows


def kind_table(items, layers, order):
    """Worst of each kind and layer, as shares of the LEF limit."""
    lines = [f"{'kind':<15} {'layer':<10} {'count':>7} {'current mA':>10} {'size':>10} {'density':>16} "
             f"{'LEF':>6} {'1x':>6} {'1.25x':>6}  {'place (um)':<16} on"]
    for row in worst_by_kind(items, layers, order):
        size = f"{row['size']:.0f} cuts" if row["cut"] else f"{row['size']:.2f} um"
        density = f"{row['density']:.4f} {'mA/cut' if row['cut'] else 'mA/um'}"
        share = row["density"] / row["limit"]
        place = f"{row['at'][0]:.1f} {row['at'][1]:.1f}"
        lines.append(f"{row['kind']:<15} {row['layer']:<10} {row['count']:7d} {row['current']:10.4f} {size:>10} "
                     f"{density:>16} {row['limit']:6.2f} {share:6.1%} {share * MARGIN_SCALE:6.1%}  "
                     f"{place:<16} {row['net']} {row['place']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--currents", required=True, help="folder of NET.current.csv files")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--cell-lef", nargs="*", default=[],
                        help="cell LEFs: every connection outside the supply shapes must lie in a cell")
    parser.add_argument("--macro-strap-layer", nargs="*", default=[],
                        help="layers whose stripes belong to the macro grids, not to the core grid")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--peak-scale", type=float, default=1.0,
                        help="peak current over the current of the files")
    args = parser.parse_args()

    try:
        items, layers, order, lines = analyse(args.currents, args.lef, args.def_file, args.cell_lef,
                                              args.macro_strap_layer, args.peak_scale)
    except InputError as error:
        print(f"FAIL {error}")
        return 2
    return judge(items, layers, order, lines, args)


def judge(items, layers, order, lines, args):
    worst = {}
    for item in items:
        key = item["layer"]
        if key not in worst or item["ratio"] > worst[key]["ratio"]:
            worst[key] = item

    violations = [item for item in items if item["ratio"] > 1.0 or item["margin_ratio"] > 1.0]
    report = [f"current density, peak scale {args.peak_scale:g}, limits {PEAK_SHARE:.0%} of the LEF at the peak "
              f"and {MARGIN_SHARE:.0%} at {MARGIN_SCALE:g} times the peak", ""]
    report += lines + [""]
    report.append(f"{'layer':<10} {'worst item':<18} {'current mA':>10} {'size':>10} {'density':>16} "
                  f"{'56% limit':>9} {'ratio':>6} {'at 1.25x':>8}  place (um)")
    for layer in order:
        if layer not in worst:
            continue
        item = worst[layer]
        cut = layers[layer]["type"] == "CUT"
        size = f"{item['size']:.0f} cuts" if cut else f"{item['size']:.2f} um"
        density = f"{item['density']:.4f} {'mA/cut' if cut else 'mA/um'}"
        report.append(f"{layer:<10} {item['net'] + ' ' + item['kind']:<18} {item['current']:10.4f} {size:>10} "
                      f"{density:>16} {PEAK_SHARE * item['limit']:9.4f} {item['ratio']:6.3f} "
                      f"{item['margin_ratio']:8.3f}  {item['at'][0]:.1f} {item['at'][1]:.1f}")
    report.append("")
    kinds = {}
    for item in items:
        if item["kind"] not in kinds or item["ratio"] > kinds[item["kind"]]["ratio"]:
            kinds[item["kind"]] = item
    report.append(f"{'kind':<15} {'count':>8} {'worst layer':<11} {'ratio':>7}")
    for kind in KIND_ORDER:
        if kind in kinds:
            count = sum(1 for item in items if item["kind"] == kind)
            report.append(f"{kind:<15} {count:8d} {kinds[kind]['layer']:<11} {kinds[kind]['ratio']:7.3f}")
    report.append("")
    report.append("Worst by kind and layer, as shares of the LEF limit at the peak and at 1.25 times it")
    report += kind_table(items, layers, order)
    report.append("")
    for item in sorted(violations, key=lambda entry: -entry["ratio"])[:20]:
        report.append(f"VIOLATION {item['net']} {item['layer']} {item['kind']} at {item['at'][0]:.2f} "
                      f"{item['at'][1]:.2f} um: {item['density']:.4f} against {PEAK_SHARE * item['limit']:.4f}")
    report.append(f"current density: {len(items)} items, {len(violations)} over the limit")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
