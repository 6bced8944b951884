#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py   Placed layout against the floorplan and scan targets
# ---------------------------------------------------------------------------
"""Usage: check_floorplan.py [--def FILE] [--settings FILE] [--chains FILE]

Exits 1 on any violation, and 2 when an input is missing or unreadable.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

PIN_EDGE = {"N": "S", "FN": "S", "S": "N", "FS": "N", "W": "E", "E": "W"}
OPPOSITE = {"N": "S", "S": "N", "E": "W", "W": "E"}
SUPPLY_KINDS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_settings(path):
    """Plain 'set NAME VALUE' lines, where VALUE may be a braced list."""
    text = re.sub(r"^\s*#.*$", "", open(path).read(), flags=re.M)
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\S+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes, classes, pin_y = {}, {}, defaultdict(list)
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1) if kind else ""
            for pin in re.finditer(r"PIN (\S+)\s+DIRECTION (INPUT|OUTPUT).*?RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)", body, re.S):
                pin_y[name].append((float(pin.group(3)) + float(pin.group(4))) / 2)
    return sizes, classes, pin_y


def read_def(path):
    text = open(path).read()
    layout = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = layout["units"]
    layout["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
    layout["nets"] = {}
    layout["routed_layers"] = set()
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.M | re.S)
        for entry in (section.group(1) if section else "").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            head = match.group(2).split("+")[0]
            layout["nets"].setdefault(match.group(1), []).extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if kind == "NETS":
                layout["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
    layout["blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        if "PLACEMENT" not in entry:
            continue
        soft = "SOFT" in entry or "PARTIAL" in entry
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            layout["blockages"].append((tuple(int(v) / scale for v in rect), soft))
    layout["tracks"] = defaultdict(dict)
    for axis, start, count, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        layout["tracks"][layer][axis] = int(step) / scale
    return layout


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def strip(box, edge, depth):
    x1, y1, x2, y2 = box
    return {"S": (x1, y1 - depth, x2, y1), "N": (x1, y2, x2, y2 + depth),
            "W": (x1 - depth, y1, x1, y2), "E": (x2, y1, x2 + depth, y2)}[edge]


def reaches(source, target, layout, components, pins_of, depth=24):
    """Whether a net reaches another, directly or through repair buffers and
    pairs of inverters, so that the polarity is kept."""
    frontier = {(source, False)}
    for _ in range(depth):
        if (target, False) in frontier:
            return True
        following = set()
        for net, inverted in frontier:
            for inst, pin in layout["nets"].get(net, []):
                master = components.get(inst, ("",))[0]
                if pin != "A":
                    continue
                if master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pins_of[inst].get("X"):
                    following.add((pins_of[inst]["X"], inverted))
                elif master.startswith("sg13g2_inv") and pins_of[inst].get("Y"):
                    following.add((pins_of[inst]["Y"], not inverted))
        frontier = following
    return (target, False) in frontier


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", default="build/pnr/4_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", default=None)
    options = parser.parse_args()

    errors = []
    try:
        settings = read_settings(options.settings)
        views = os.path.join(os.environ["FLOW_HOME"], settings["platform_views"], "lef")
        srams = os.path.join(os.environ["PDK_ROOT"], settings["sram_views"], "lef")
        lefs = [os.path.join(views, name) for name in settings["cell_lefs"]]
        lefs += [os.path.join(views if os.path.exists(os.path.join(views, name + ".lef")) else srams, name + ".lef")
                 for name in settings["macro_masters"]]
        sizes, classes, pin_y = read_lef_sizes(lefs)
        layout = read_def(options.def_file)
        chains_file = options.chains or os.path.join(os.path.dirname(options.def_file), settings["scan_chain_file"])
        chain_lines = [line.split() for line in open(chains_file) if line.strip() and not line.startswith("#")]
    except (OSError, KeyError, AttributeError) as problem:
        print(f"floorplan check cannot run: {problem}")
        return 2

    number = lambda name: float(settings[name])
    core = (number("core_x"), number("core_y"),
            number("core_x") + int(settings["core_sites"]) * number("site_width"),
            number("core_y") + int(settings["core_rows"]) * number("row_height"))
    components = layout["components"]
    macros = {name: c for name, c in components.items() if c[0] in settings["macro_masters"]}

    # Utilization
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                    if classes.get(c[0]) in ("CORE", "BLOCK"))
    utilization = 100.0 * cell_area / ((core[2] - core[0]) * (core[3] - core[1]))
    target, tolerance = number("utilization_target"), number("utilization_tolerance")
    print(f"utilization {utilization:.1f}% (target {target:.1f} +- {tolerance:.1f})")
    if abs(utilization - target) > tolerance:
        errors.append(f"utilization {utilization:.1f}% is outside {target:.1f} +- {tolerance:.1f}")

    # Macro orientation and keep-outs
    channel, halo = number("pin_channel"), number("macro_halo")
    hard = [rect for rect, soft in layout["blockages"] if not soft]
    if len(macros) != 11:
        errors.append(f"{len(macros)} macros placed, 11 expected")
    for name, component in macros.items():
        if max(pin_y[component[0]]) > 1.0:
            errors.append(f"{component[0]}: signal pins are not all on the bottom edge")
        box = box_of(component, sizes)
        pin_edge = PIN_EDGE.get(component[3])
        if pin_edge is None:
            errors.append(f"{name}: orientation {component[3]} is not allowed")
            continue
        # Logic must lie in front of the pins: two channel depths inside the
        # core and clear of macros, unless a facing macro closes the channel.
        front = strip(box, pin_edge, channel)
        reach = strip(box, pin_edge, 2 * channel)
        pair = [other for other, oc in macros.items() if other != name and PIN_EDGE.get(oc[3]) == OPPOSITE[pin_edge]
                and overlap(strip(box, pin_edge, channel + 1), box_of(oc, sizes))
                and not overlap(front, box_of(oc, sizes))]
        if not pair:
            if not (core[0] <= reach[0] and core[1] <= reach[1] and reach[2] <= core[2] and reach[3] <= core[3]):
                errors.append(f"{name}: pins face the core edge")
            if any(overlap(reach, box_of(oc, sizes)) for other, oc in macros.items() if other != name):
                errors.append(f"{name}: pins face another macro")
        if any(overlap(front, rect) for rect in hard):
            errors.append(f"{name}: a halo or blockage lies in its pin channel")
        for edge in "NSEW":
            if edge == pin_edge:
                continue
            ring = strip(box, edge, halo)
            inside = (max(ring[0], core[0]), max(ring[1], core[1]), min(ring[2], core[2]), min(ring[3], core[3]))
            if inside[2] - inside[0] < 0.01 or inside[3] - inside[1] < 0.01:
                continue
            covered = sum(max(0.0, min(inside[2], r[2]) - max(inside[0], r[0])) * max(0.0, min(inside[3], r[3]) - max(inside[1], r[1]))
                          for r in hard)
            if covered < 0.99 * (inside[2] - inside[0]) * (inside[3] - inside[1]):
                errors.append(f"{name}: no {halo:g} um halo on its {edge} edge")

    # Pad sides and slots
    port_of = {}
    for net, connections in layout["nets"].items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        for inst, pin in connections:
            if pin == "pad" and inst in components and ports:
                port_of[inst] = ports[0]
    die = number("die_size")
    row_start = number("io_offset") + number("pad_depth")
    row_end = die - row_start
    strip_height = sizes[settings["macro_masters"][0]][1]
    bank_bottom = core[3] - (4 * strip_height + 2 * channel + halo)
    placed = defaultdict(list)
    for name, component in components.items():
        if not component[0].startswith("sg13g2_IOPad"):
            continue
        x, y = component[1], component[2]
        box = box_of(component, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        edge = "south" if centre[1] < core[1] and core[0] < centre[0] < core[2] else \
               "north" if centre[1] > core[3] and core[0] < centre[0] < core[2] else \
               "west" if centre[0] < core[0] else "east"
        along = centre[0] if edge in ("south", "north") else centre[1]
        label = SUPPLY_KINDS.get(component[0]) or port_of.get(name, name).replace("\\", "")
        placed[edge].append((along, label))
    groups = {"south": [("pads_south", row_start, row_end, False)],
              "east": [("pads_east_lower", row_start, bank_bottom, False), ("pads_east_upper", bank_bottom, row_end, False)],
              "north": [("pads_north", row_start, row_end, True)],
              "west": [("pads_west_upper", bank_bottom, row_end, True), ("pads_west_lower", row_start, bank_bottom, True)]}
    for edge, edge_groups in groups.items():
        pads = sorted(placed[edge], reverse=edge_groups[0][3])
        expected = []
        for setting, start, end, descending in edge_groups:
            entries = settings[setting]
            pitch = (end - start) / len(entries)
            for index, entry in enumerate(entries):
                slot = len(entries) - 1 - index if descending else index
                if entry != "-":
                    expected.append((entry, start + (slot + 0.5) * pitch, pitch))
        if [label for _, label in pads] != [entry for entry, _, _ in expected]:
            errors.append(f"{edge} edge holds {[label for _, label in pads]}, expected {[entry for entry, _, _ in expected]}")
            continue
        for (along, label), (entry, centre, pitch) in zip(pads, expected):
            if abs(along - centre) > min(pitch / 2, 2.0):
                errors.append(f"{label} on the {edge} edge is {along - centre:+.1f} um off its slot")
    print(f"pads checked: {sum(len(p) for p in placed.values())}")

    # Scan chains
    chains = defaultdict(list)
    for chain, position, kind, instance, branch in chain_lines:
        chains[int(chain)].append((kind, instance))
    counts = [sum(1 for kind, _ in chains[c] if kind == "flop") for c in sorted(chains)]
    print(f"scan chains {len(counts)}: {counts}")
    if len(counts) != int(settings["scan_chains"]):
        errors.append(f"{len(counts)} scan chains, {settings['scan_chains']} expected")
    if counts and max(counts) - min(counts) > 1:
        errors.append(f"scan chains differ by {max(counts) - min(counts)} flops")
    pins_of = defaultdict(dict)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    for chain, members in chains.items():
        for (kind, instance), (next_kind, next_instance) in zip(members, members[1:]):
            source = pins_of[instance].get("Q")
            target = pins_of[next_instance].get("D" if next_kind == "lockup" else "SCD")
            if source is None or target is None:
                errors.append(f"chain {chain}: {next_instance} is not stitched")
                break
            if not reaches(source, target, layout, components, pins_of):
                errors.append(f"chain {chain}: {instance} does not feed {next_instance}")
                break
        last = members[-1][1]
        if re.search(" ".join(settings["synchronizer_first"]), last):
            errors.append(f"chain {chain} ends on a synchronizer's first stage {last}")

    # Routing layers
    allowed = {f"Metal{index}" for index in range(1, 6)}
    if settings["signal_layers"] != "Metal1-Metal5":
        errors.append(f"signal layers are {settings['signal_layers']}")
    if layout["routed_layers"] - allowed:
        errors.append(f"signal wires on {sorted(layout['routed_layers'] - allowed)}")
    for layer in sorted(allowed):
        pitches = layout["tracks"].get(layer, {})
        if pitches.get("X") != number("track_pitch_x") or pitches.get("Y") != number("track_pitch_y"):
            errors.append(f"{layer} tracks are {pitches}")

    for error in errors:
        print(f"VIOLATION {error}")
    print(f"floorplan check {'failed' if errors else 'passed'}: {len(errors)} violation(s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
