#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spares.py   Spare cell groups: plan, check and picture
# ---------------------------------------------------------------------------
# plan     reads the DEF after the power grid, finds the free stretches of
#          the standard cell rows (rows less hard placement blockages) and
#          places groups on a square grid, then adds groups where a row
#          point is still farther than the planning reach from every group.
#          Writes one line a group: name, x and y of its left end (DEF
#          units) and the row orientation.
# check    reads a layout DEF and fails unless every group of the plan is
#          there, complete, in its planned place, fixed, with every input
#          tied to its group's tie-low net and every output open (--base),
#          and every row point is within the reach of a group.
# picture  draws the core, the macros and the groups into a PNG.
#
# Settings come from flow/settings.tcl (spare_group, spare_reach,
# spare_plan_reach, spare_sample).

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

SETTINGS = Path("flow/settings.tcl")


def read_settings(path=SETTINGS):
    """Plain 'set NAME VALUE' lines, with braced lists."""
    text = Path(path).read_text()
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        values[match.group(1)] = value
    return values


def group_rows(settings):
    """Lower and upper rows of one group: (suffix, master) pairs, left to right."""
    rows = []
    for key in ("spare_row_lower", "spare_row_upper"):
        items = settings[key]
        if len(items) % 2 or not items:
            raise SystemExit("spares: %s must hold suffix and master pairs" % key)
        rows.append(list(zip(items[0::2], items[1::2])))
    return rows


def group_cells(settings):
    """Every (suffix, master) pair of one group, lower row first."""
    lower, upper = group_rows(settings)
    return lower + upper


def group_layout(settings, widths, units):
    """(suffix, master, x offset, row 0 or 1) of each cell, and the width, in DEF units."""
    places = []
    width = 0
    for row, cells in enumerate(group_rows(settings)):
        left = 0
        for suffix, master in cells:
            places.append((suffix, master, left, row))
            left += int(round(widths[master] * units))
        width = max(width, left)
    return places, width


def lef_widths(lef_path):
    widths = {}
    master = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            widths[master] = float(words[1])
            master = None
    return widths


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------
class Def:
    def __init__(self, path, nets=False):
        self.units = 1000
        self.rows = []          # (y, x0, x1, height-less, orient)
        self.blockages = []     # (x0, y0, x1, y1, soft)
        self.components = {}    # name: (master, status, x, y, orient)
        self.die = None
        self.nets = {}          # net: [(inst, pin)]
        section = None
        net = None
        text = Path(path).read_text()
        # END lines carry no semicolon: give them one, so that every
        # statement ends alike
        text = re.sub(r"^(\s*END \w+)\s*$", r"\1 ;", text, flags=re.M)
        # Join each statement onto one line
        statements = re.split(r";\s*\n", text)
        for statement in statements:
            line = " ".join(statement.split())
            if not line:
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, orient = int(words[3]), int(words[4]), words[5]
                count, step = int(words[7]), int(words[11])
                self.rows.append((y, x, x + count * step, orient))
            if line.startswith("COMPONENTS "):
                section = "components"
                line = line.split(";", 1)[1] if ";" in line else ""
                continue
            if line.startswith("BLOCKAGES "):
                section = "blockages"
                continue
            if line.startswith("NETS "):
                section = "nets" if nets else None
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.startswith("- "):
                words = line.split()
                name, master = words[1], words[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    self.components[unescape(name)] = (master, match.group(1), int(match.group(2)),
                                                       int(match.group(3)), match.group(4))
                else:
                    self.components[unescape(name)] = (master, "UNPLACED", 0, 0, "N")
            elif section == "blockages" and line.startswith("- PLACEMENT"):
                soft = "+ SOFT" in line or "+ PARTIAL" in line
                numbers = [int(v) for v in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for v in v]
                for i in range(0, len(numbers), 4):
                    x0, y0, x1, y1 = numbers[i:i + 4]
                    self.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), soft))
            elif section == "nets" and line.startswith("- "):
                words = line.split()
                net = unescape(words[1])
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0])
                self.nets[net] = [(unescape(inst), pin) for inst, pin in pins]


def unescape(name):
    return name.replace("\\", "")


def free_stretches(layout, soft_too):
    """Free (y, x0, x1, orient) stretches of the rows, in DEF units."""
    row_height = 3780
    stretches = []
    for y, x0, x1, orient in layout.rows:
        cuts = []
        for bx0, by0, bx1, by1, soft in layout.blockages:
            if soft and not soft_too:
                continue
            if by0 < y + row_height and by1 > y and bx0 < x1 and bx1 > x0:
                cuts.append((max(bx0, x0), min(bx1, x1)))
        cuts.sort()
        start = x0
        for c0, c1 in cuts:
            if c0 > start:
                stretches.append((y, start, c0, orient))
            start = max(start, c1)
        if start < x1:
            stretches.append((y, start, x1, orient))
    return stretches


def sample_points(stretches, step):
    points = []
    for y, x0, x1, _ in stretches:
        count = max(1, int(math.ceil((x1 - x0) / step)))
        xs = np.linspace(x0, x1, count + 1)
        points.append(np.column_stack([xs, np.full_like(xs, y + 1890.0)]))
    return np.concatenate(points)


def distances(points, boxes):
    """Distance of each point to its nearest box, in DEF units."""
    if not boxes:
        return np.full(len(points), np.inf)
    best = np.full(len(points), np.inf)
    for x0, y0, x1, y1 in boxes:
        dx = np.maximum(np.maximum(x0 - points[:, 0], points[:, 0] - x1), 0.0)
        dy = np.maximum(np.maximum(y0 - points[:, 1], points[:, 1] - y1), 0.0)
        best = np.minimum(best, np.hypot(dx, dy))
    return best


# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
def plan(args):
    settings = read_settings()
    widths = lef_widths(args.lef)
    site = float(settings["site_width"])
    layout = Def(args.def_path)
    units = layout.units
    places, width_dbu = group_layout(settings, widths, units)
    site_dbu = int(round(site * units))
    gap_dbu = 4 * site_dbu
    row_height = 3780
    stretches = free_stretches(layout, soft_too=False)
    by_row = {}
    for y, x0, x1, orient in stretches:
        by_row.setdefault(y, []).append((x0, x1, orient))
    points = sample_points(stretches, float(settings["spare_sample"]) * units)
    reach = float(settings["spare_plan_reach"]) * units
    occupied = {}     # row y: [(x0, x1)]
    origin = min(r[1] for r in layout.rows)

    def free(y, x0):
        for a, b, _ in by_row.get(y, []):
            if a <= x0 and x0 + width_dbu <= b:
                break
        else:
            return False
        for a, b in occupied.get(y, []):
            if x0 < b + gap_dbu and x0 + width_dbu + gap_dbu > a:
                return False
        return True

    def place_near(tx, ty):
        """(distance, left x, lower row y, its orientation) of the free spot nearest to (tx, ty)."""
        best = None
        for y, x0, x1, orient in stretches:
            if x1 - x0 < width_dbu or y + row_height not in by_row:
                continue
            ideal = min(max(tx - width_dbu / 2, x0), x1 - width_dbu)
            candidates = [ideal]
            for a, b in occupied.get(y, []) + occupied.get(y + row_height, []):
                candidates.append(b + gap_dbu)
                candidates.append(a - gap_dbu - width_dbu)
            for upper in by_row[y + row_height]:
                candidates.extend([upper[0], upper[1] - width_dbu])
            for c in candidates:
                # on the sites of the rows, which all start at the core's left edge
                c = origin + int(math.ceil((c - origin) / site_dbu)) * site_dbu
                if c < x0 or c + width_dbu > x1:
                    continue
                if not (free(y, c) and free(y + row_height, c)):
                    continue
                d = math.hypot(c + width_dbu / 2 - tx, y + row_height - ty)
                if best is None or d < best[0]:
                    best = (d, c, y, orient)
        return best

    def add(spot):
        _, x, y, orient = spot
        groups.append((x, y, orient))
        for row in (y, y + row_height):
            occupied.setdefault(row, []).append((x, x + width_dbu))

    groups = []
    core_x0 = min(r[1] for r in layout.rows)
    core_x1 = max(r[2] for r in layout.rows)
    core_y0 = min(r[0] for r in layout.rows)
    core_y1 = max(r[0] for r in layout.rows) + row_height
    span = max(core_x1 - core_x0, core_y1 - core_y0)
    count = int(math.ceil(span / (reach * math.sqrt(2.0))))
    pitch_x = (core_x1 - core_x0) / count
    pitch_y = (core_y1 - core_y0) / count
    # Grid points: each whose square of the grid holds row points takes the
    # nearest free spot
    for j in range(count):
        for i in range(count):
            tx = core_x0 + (i + 0.5) * pitch_x
            ty = core_y0 + (j + 0.5) * pitch_y
            inside = ((np.abs(points[:, 0] - tx) <= pitch_x / 2) &
                      (np.abs(points[:, 1] - ty) <= pitch_y / 2))
            if not inside.any():
                continue
            spot = place_near(tx, ty)
            if spot is not None:
                add(spot)
    grid_groups = len(groups)

    def box(group):
        x, y, _ = group
        return (x, y, x + width_dbu, y + 2 * row_height)

    # Row points still out of reach get a group at the free spot nearest to
    # the farthest of them
    gaps = distances(points, [box(g) for g in groups])
    while True:
        worst = int(np.argmax(gaps))
        if gaps[worst] <= reach:
            break
        spot = place_near(points[worst, 0], points[worst, 1])
        if spot is None or spot[0] > reach + width_dbu:
            raise SystemExit("spares: no free spot within reach of (%.1f, %.1f)" %
                             (points[worst, 0] / units, points[worst, 1] / units))
        add(spot)
        gaps = np.minimum(gaps, distances(points, [box(groups[-1])]))
    groups.sort(key=lambda g: (g[1], g[0]))
    with open(args.output, "w") as out:
        out.write("# spares.py plan: group, left end x and lower row y (DEF units), lower row orientation\n")
        out.write("# %d groups (%d on the %d x %d grid, %d added for reach) of %d cells, %.2f um wide in two rows;"
                  " farthest row point %.1f um\n"
                  % (len(groups), grid_groups, count, count, len(groups) - grid_groups, len(places),
                     width_dbu / units, float(gaps.max()) / units))
        for index, (x, y, orient) in enumerate(groups):
            out.write("spare_g%03d %d %d %s\n" % (index, x, y, orient))
    print("spares: %d groups (%d on the grid, %d added), %d spare cells; farthest row point %.1f um from a group"
          % (len(groups), grid_groups, len(groups) - grid_groups, len(groups) * len(places),
             float(gaps.max()) / units))


def read_plan(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, x, y, orient = line.split()
        groups.append((name, int(x), int(y), orient))
    if not groups:
        raise SystemExit("spares: the plan %s holds no group" % path)
    return groups


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
# Input pins of the spare masters; every other pin is an output
INPUT_PINS = {
    "sg13g2_nand2_2": ("A", "B"), "sg13g2_nor2_2": ("A", "B"), "sg13g2_inv_2": ("A",),
    "sg13g2_a21oi_1": ("A1", "A2", "B1"), "sg13g2_o21ai_1": ("A1", "A2", "B1"),
    "sg13g2_mux2_1": ("A0", "A1", "S"), "sg13g2_xor2_1": ("A", "B"), "sg13g2_buf_4": ("A",),
    "sg13g2_dlygate4sd3_1": ("A",), "sg13g2_sdfrbpq_1": ("D", "SCD", "SCE", "CLK", "RESET_B"),
}
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "sg13g2_antenna")


def check(args):
    settings = read_settings()
    widths = lef_widths(args.lef)
    groups = read_plan(args.plan)
    layout = Def(args.def_path, nets=True)
    units = layout.units
    places, width_dbu = group_layout(settings, widths, units)
    fanout_limit = int(settings.get("spare_tie_fanout", 8))
    faults = []
    pins_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, []).append((pin, net))
    boxes = []
    spare_count = 0
    spare_of = {}
    for name, x, y, orient in groups:
        for suffix, master, offset, row in places:
            inst = "%s_%s" % (name, suffix)
            spare_of[inst] = name
            component = layout.components.get(inst)
            if component is None:
                faults.append("%s: missing" % inst)
                continue
            spare_count += 1
            got_master, status, cx, cy, corient = component
            if got_master != master:
                faults.append("%s: master %s, planned %s" % (inst, got_master, master))
            if status != "FIXED":
                faults.append("%s: %s, not FIXED" % (inst, status))
            if (cx, cy) != (x + offset, y + row * 3780):
                faults.append("%s: at (%d, %d), planned (%d, %d)" % (inst, cx, cy, x + offset, y + row * 3780))
        boxes.append((x, y, x + width_dbu, y + 2 * 3780))
    if args.base:
        # Every spare input on a tie net of its own group with at most the
        # fanout limit, every other spare output open
        for inst, name in spare_of.items():
            if inst not in layout.components:
                continue
            master = layout.components[inst][0]
            pins = dict(pins_of.get(inst, []))
            if master == "sg13g2_tielo":
                net = pins.get("L_LO")
                loads = [p for p in layout.nets.get(net, []) if p[0] != inst]
                if net is None or not loads:
                    faults.append("%s: ties nothing" % inst)
                elif len(loads) > fanout_limit:
                    faults.append("%s: drives %d inputs" % (inst, len(loads)))
                elif any(spare_of.get(p[0]) != name for p in loads):
                    faults.append("%s: drives a pin outside its group" % inst)
                continue
            inputs = INPUT_PINS.get(master)
            if inputs is None:
                faults.append("%s: master %s has no known pins" % (inst, master))
                continue
            for pin in inputs:
                net = pins.get(pin)
                drivers = [p for p in layout.nets.get(net, []) if layout.components.get(p[0], ("",))[0] == "sg13g2_tielo"]
                if net is None:
                    faults.append("%s/%s: floating" % (inst, pin))
                elif len(drivers) != 1 or spare_of.get(drivers[0][0]) != name:
                    faults.append("%s/%s: on net %s, not a tie of %s" % (inst, pin, net, name))
            for pin, net in pins.items():
                if pin not in inputs:
                    faults.append("%s/%s: output drives net %s" % (inst, pin, net))
    if args.revision is not None:
        faults.extend(check_revision(layout, pins_of, widths, int(args.revision, 0)))
    points = sample_points(free_stretches(layout, soft_too=False), float(settings["spare_sample"]) * units)
    gaps = distances(points, boxes)
    reach = float(settings["spare_reach"]) * units
    far = int((gaps > reach).sum())
    if far:
        worst = int(np.argmax(gaps))
        faults.append("%d row points lie beyond %.0f um of a group, the farthest %.1f um at (%.1f, %.1f)"
                      % (far, reach / units, gaps[worst] / units, points[worst, 0] / units,
                         points[worst, 1] / units))
    standard = sum(1 for m, *_ in layout.components.values()
                   if m.startswith("sg13g2_") and not m.startswith(NOT_LOGIC))
    ties = sum(1 for _, master, _, _ in places if master == "sg13g2_tielo") * len(groups)
    logic_spares = spare_count - ties
    print("spares: %d groups, %d of %d planned cells (%d spare gates and flops, %d ties); "
          "%d standard cells in all, %.2f%% of them spare gates and flops; "
          "farthest row point %.1f um from a group (%d points)"
          % (len(groups), spare_count, len(groups) * len(places), logic_spares, ties, standard,
             100.0 * logic_spares / max(standard, 1), float(gaps.max()) / units, len(points)))
    for fault in faults[:40]:
        print("spares: FAIL, %s" % fault)
    if faults:
        print("spares: FAIL, %d faults" % len(faults))
        return 1
    print("spares: pass")
    return 0


REVISION_CELL = re.compile(r"u_revision[./]g_bit\[(\d)\][./]u_(high|low)$")
REVISION_PAIR_UM = 10.0


def check_revision(layout, pins_of, widths, value):
    """Each revision bit: both tie cells there, the cell of its value driving
    the bit's logic, the other open, the two within REVISION_PAIR_UM."""
    faults = []
    cells = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        match = REVISION_CELL.search(name)
        if match:
            cells[(int(match.group(1)), match.group(2))] = (name, master, x, y)
    for bit in range(8):
        want = "high" if value >> bit & 1 else "low"
        pair = {}
        for side in ("high", "low"):
            if (bit, side) not in cells:
                faults.append("revision bit %d: tie-%s cell missing" % (bit, side))
                continue
            name, master, x, y = cells[(bit, side)]
            nets = [net for pin, net in pins_of.get(name, [])]
            loads = sum(len(layout.nets.get(net, [])) - 1 for net in nets)
            pair[side] = (x + widths[master] * layout.units / 2, y)
            if side == want and loads < 1:
                faults.append("revision bit %d: tie-%s cell drives nothing, the value is 0x%02x" % (bit, side, value))
            if side != want and loads:
                faults.append("revision bit %d: tie-%s cell drives %d pins, the value is 0x%02x"
                              % (bit, side, loads, value))
        if len(pair) == 2:
            gap = math.hypot(pair["high"][0] - pair["low"][0], pair["high"][1] - pair["low"][1]) / layout.units
            if gap > REVISION_PAIR_UM:
                faults.append("revision bit %d: tie cells %.1f um apart" % (bit, gap))
    print("spares: revision code 0x%02x, %d of 16 tie cells found" % (value, len(cells)))
    return faults


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
def picture(args):
    import klayout.db as db
    import klayout.lay as lay
    settings = read_settings()
    groups = read_plan(args.plan)
    layout_def = Def(args.def_path)
    units = layout_def.units
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    core_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    group_layer = layout.layer(3, 0)
    reach_layer = layout.layer(4, 0)
    x0, y0, x1, y1 = layout_def.die
    top.shapes(core_layer).insert(db.Box(x0, y0, x1, y1))
    sizes = {}
    for lef in args.macro_lef:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    for name, (master, status, x, y, orient) in layout_def.components.items():
        if master in sizes:
            w, h = (int(round(v * units)) for v in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            top.shapes(macro_layer).insert(db.Box(x, y, x + w, y + h))
    reach = int(float(settings["spare_reach"]) * units)
    for name, x, y, orient in groups:
        box = db.Box(x - 6000, y - 6000, x + 40000, y + 13560)
        top.shapes(group_layer).insert(box)
        top.shapes(reach_layer).insert(db.Polygon.ellipse(db.Box(x + 17000 - reach, y + 3780 - reach,
                                                                   x + 17000 + reach, y + 3780 + reach), 64))
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    # Reach circles are drawn hollow, so that the macros show through
    styles = ((1, 0x404040, 0xffffff, 0), (2, 0x806000, 0xffd000, 0), (4, 0x6090d0, 0x6090d0, 1),
              (3, 0xc00000, 0xc00000, 0))
    for layer, frame, fill, dither in styles:
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (layer, index + 1)
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.output, args.size, args.size)
    print("spares: picture %s" % args.output)


def main():
    parser = argparse.ArgumentParser(description="spare cell groups")
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("plan")
    p.add_argument("--def", dest="def_path", required=True)
    p.add_argument("--lef", required=True)
    p.add_argument("--output", required=True)
    c = sub.add_parser("check")
    c.add_argument("--def", dest="def_path", required=True)
    c.add_argument("--lef", required=True)
    c.add_argument("--plan", required=True)
    c.add_argument("--revision", help="the revision code that the tie cells must give, such as 0x01")
    c.add_argument("--base", action="store_true",
                   help="the base layers as released: every spare tied and open")
    g = sub.add_parser("picture")
    g.add_argument("--def", dest="def_path", required=True)
    g.add_argument("--plan", required=True)
    g.add_argument("--output", required=True)
    g.add_argument("--macro-lef", nargs="*", default=[])
    g.add_argument("--size", type=int, default=900)
    args = parser.parse_args()
    if args.command == "plan":
        plan(args)
        return 0
    if args.command == "check":
        return check(args)
    picture(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
