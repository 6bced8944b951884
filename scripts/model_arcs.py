#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# model_arcs.py   Timing model arcs rewritten from flat timing figures
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

# Timing types of the router's model and what becomes of them
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
          "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
CLOCK_CHECKS = {"min_pulse_width", "minimum_period"}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}
LAUNCH = {"rising_edge"}

DELAY_TEMPLATE = "flat_delay"
TRANSITION_TEMPLATE = "flat_transition"


# ---------------------------------------------------------------------------
# Liberty text
# ---------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []

    @property
    def name(self):
        return self.args.strip().strip('"')

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"{name}\s*:\s*(.*?)\s*;$", item, re.S)
                if match:
                    return match.group(1).strip('"')
        return None

    def lines(self, indent=0):
        pad = " " * indent
        out = [f"{pad}{self.kind}({self.args}) {{"]
        for item in self.items:
            if isinstance(item, Group):
                out.extend(item.lines(indent + 2))
            else:
                out.append(f"{pad}  {item}")
        out.append(f"{pad}}}")
        return out


def parse(text):
    """Groups, attributes and comments of a Liberty file, comments kept as items"""
    root = Group("file", "")
    stack = [root]
    statement = []
    position = 0
    quoted = False
    while position < len(text):
        char = text[position]
        if quoted:
            statement.append(char)
            quoted = char != '"'
        elif text.startswith("/*", position):
            end = text.index("*/", position) + 2
            stack[-1].items.append(text[position:end])
            position = end
            continue
        elif char == '"':
            statement.append(char)
            quoted = True
        elif char == "{":
            header = "".join(statement).strip()
            match = re.fullmatch(r"(\w+)\s*\((.*)\)", header, re.S)
            if not match:
                raise ValueError(f"no group header in '{header}'")
            group = Group(match.group(1), match.group(2))
            stack[-1].items.append(group)
            stack.append(group)
            statement = []
        elif char == ";":
            stack[-1].items.append("".join(statement).strip() + ";")
            statement = []
        elif char == "}":
            if "".join(statement).strip() or len(stack) == 1:
                raise ValueError(f"unexpected '}}' after '{''.join(statement).strip()}'")
            stack.pop()
        else:
            statement.append(char)
        position += 1
    if len(stack) != 1 or "".join(statement).strip():
        raise ValueError("file ends inside a group")
    return root


def number_list(values):
    return ",".join(f"{value:.5f}" for value in values)


def values_text(rows):
    return "values(" + ", \\\n         ".join(f'"{number_list(row)}"' for row in rows) + ");"


def table(kind, template, rows, index_1=None):
    group = Group(kind, template)
    if index_1 is not None:
        group.items.append(f'index_1("{number_list(index_1)}");')
    group.items.append(values_text(rows))
    return group


def shift_values(group, amount, kinds=None):
    """Adds amount to every value of the tables in a timing group"""
    for child in group.groups():
        if kinds is not None and child.kind not in kinds:
            continue
        for index, item in enumerate(child.items):
            if isinstance(item, str) and item.startswith("values"):
                rows = re.findall(r'"([^"]*)"', item)
                shifted = [[float(value) + amount for value in row.split(",")] for row in rows]
                child.items[index] = values_text(shifted)


def timing_group(related, early, tables):
    group = Group("timing", "")
    group.items.append(f'related_pin : "{related}";')
    group.items.append("timing_type : rising_edge;")
    if early:
        group.items.append('sdf_cond : "1\'b1";')
    group.items.extend(tables)
    return group


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
def read_figures(path):
    figures = {
        "clock": {}, "arrival": defaultdict(dict), "transition": defaultdict(dict),
        "forwarded": defaultdict(dict), "bound": set(), "slews": set(), "loads": set(),
    }
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "clock":
                    figures["clock"][fields[1]] = fields[2]
                elif kind == "arrival":
                    port, slew, load, clock, edge = fields[1], float(fields[2]), float(fields[3]), fields[4], fields[5]
                    times = [None if value == "-" else float(value) for value in fields[6:10]]
                    figures["arrival"][port].setdefault((slew, load), []).append((clock, edge, times))
                    figures["slews"].add(slew)
                    figures["loads"].add(load)
                elif kind == "transition":
                    figures["transition"][fields[1]][float(fields[2]), float(fields[3])] = [float(value) for value in fields[4:8]]
                elif kind == "forwarded":
                    figures["forwarded"][fields[1]][float(fields[3])] = (fields[2], float(fields[4]), float(fields[5]))
                elif kind == "bound":
                    figures["bound"].add((fields[1], fields[2]))
                else:
                    raise ValueError(f"unknown kind {kind}")
            except (IndexError, ValueError) as error:
                raise SystemExit(f"model_arcs: {path} line {number}: {error}")
    figures["slews"] = sorted(figures["slews"])
    figures["loads"] = sorted(figures["loads"])
    return figures


def launch_times(figures, port, slew, load):
    """Earliest and latest rise and fall of an output after the launching edge"""
    times = {"rise": [None, None], "fall": [None, None]}
    for _, _, (rise_early, rise_late, fall_early, fall_late) in figures["arrival"][port][slew, load]:
        for transition, early, late in (("rise", rise_early, rise_late), ("fall", fall_early, fall_late)):
            if early is None:
                continue
            low, high = times[transition]
            times[transition] = [early if low is None else min(low, early), late if high is None else max(high, late)]
    if None in times["rise"] or None in times["fall"]:
        raise SystemExit(f"model_arcs: {port} has no rise or no fall at slew {slew}, load {load}")
    return times


# ---------------------------------------------------------------------------
# Arcs
# ---------------------------------------------------------------------------
def clock_arcs(figures, port, related, margin):
    """Clock-to-output arcs at each clock transition and output load"""
    slews, loads = figures["slews"], figures["loads"]
    groups = []
    for early in (True, False):
        side, sign = (0, -1) if early else (1, 1)
        tables = []
        for transition in ("rise", "fall"):
            rows = [[launch_times(figures, port, slew, load)[transition][side] + sign * margin for load in loads]
                    for slew in slews]
            tables.append(table(f"cell_{transition}", DELAY_TEMPLATE, rows))
            tables.append(output_transition(figures, port, transition, early))
        groups.append(timing_group(related, early, tables))
    return groups


def output_transition(figures, port, transition, early):
    column = {"rise": 0, "fall": 2}[transition] + (0 if early else 1)
    pick = min if early else max
    values = [pick(figures["transition"][port][slew, load][column] for slew in figures["slews"])
              for load in figures["loads"]]
    return table(f"{transition}_transition", TRANSITION_TEMPLATE, [values])


def forwarded_arcs(figures, port, clock_port, margin):
    """Arcs from a forwarded clock's pin to the outputs that it clocks out.

    A board times these after the clock's own arc and takes the clock's
    spread off again as reconvergence credit, so each arc holds the time
    from the clock to the data at the pins with flat timing's credit in it.
    """
    slews, loads = figures["slews"], figures["loads"]
    credits = figures["forwarded"][port]
    if set(credits) != set(slews) or {clock for clock, _, _ in credits.values()} != {clock_port}:
        raise SystemExit(f"model_arcs: {port} lacks its reconvergence credit at some transition")
    groups = []
    for early in (True, False):
        tables = []
        clock_column = 0 if early else 1
        index_1 = [min(figures["transition"][clock_port][slew, load][clock_column] for slew in slews) if early
                   else max(figures["transition"][clock_port][slew, load][clock_column] for slew in slews)
                   for load in loads]
        if any(later <= earlier for earlier, later in zip(index_1, index_1[1:])):
            raise SystemExit(f"model_arcs: transition of {clock_port} does not grow with its load")
        for transition in ("rise", "fall"):
            rows = []
            for clock_load in loads:
                row = []
                for load in loads:
                    offsets = []
                    for slew in slews:
                        data = launch_times(figures, port, slew, load)[transition]
                        clock = launch_times(figures, clock_port, slew, clock_load)["rise"]
                        _, credit_setup, credit_hold = credits[slew]
                        offsets.append(data[0] - clock[1] + credit_hold if early else data[1] - clock[0] - credit_setup)
                    row.append(min(offsets) - margin if early else max(offsets) + margin)
                rows.append(row)
            tables.append(table(f"cell_{transition}", DELAY_TEMPLATE, rows, index_1))
            tables.append(output_transition(figures, port, transition, early))
        groups.append(timing_group(clock_port, early, tables))
    return groups


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="the router's timing model of one corner")
    parser.add_argument("--figures", required=True, help="flat figures of scripts/model_figures.tcl")
    parser.add_argument("--margin", type=float, required=True,
                        help="ns added to every requirement and late delay and taken off every early delay")
    parser.add_argument("--lower", nargs=2, metavar=("PIN", "NS"),
                        help="lowers the late arcs of one output by NS, which makes them optimistic (self-test)")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.model) as handle:
        root = parse(handle.read())
    figures = read_figures(arguments.figures)
    clock_of_port = {port: clock for clock, port in figures["clock"].items()}
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise SystemExit(f"model_arcs: {arguments.model} holds {len(libraries)} libraries")
    library = libraries[0]
    cells = library.groups("cell")
    if len(cells) != 1:
        raise SystemExit(f"model_arcs: {arguments.model} holds {len(cells)} cells")

    pins = {}
    for group in cells[0].groups():
        for pin in [group] if group.kind == "pin" else group.groups("pin") if group.kind == "bus" else []:
            pins[pin.name] = pin

    # Outputs launched by a clock input, and those of a forwarded clock,
    # whose clock is launched by the clock of its data
    launched = {}
    for name, pin in pins.items():
        for group in pin.groups("timing"):
            if group.attribute("timing_type") in LAUNCH:
                launched[name] = group.attribute("related_pin")
    forwarded = {port: next(iter(credits.values()))[0] for port, credits in figures["forwarded"].items()}
    for port, clock_port in forwarded.items():
        if launched.get(port) is None:
            raise SystemExit(f"model_arcs: {port} is forwarded with {clock_port} and has no arc in the model")
        if launched.setdefault(clock_port, launched[port]) != launched[port]:
            raise SystemExit(f"model_arcs: the data of {clock_port} are launched by different clocks")

    removed = defaultdict(list)
    for name, pin in pins.items():
        kept = []
        for item in pin.items:
            if not (isinstance(item, Group) and item.kind == "timing"):
                kept.append(item)
                continue
            kind, related = item.attribute("timing_type"), item.attribute("related_pin")
            clock = clock_of_port.get(related)
            if kind in CLOCK_TREE:
                removed["clock tree"].append(name)
            elif kind in CHECKS and (name, clock) in figures["bound"]:
                removed[f"{kind} to {related}"].append(name)
            elif kind in CHECKS or kind in CLOCK_CHECKS:
                shift_values(item, arguments.margin)
                kept.append(item)
            elif kind not in LAUNCH:
                raise SystemExit(f"model_arcs: {name} has an arc of type {kind}, which this script does not judge")
        pin.items = kept

        if name in forwarded:
            pin.items.extend(forwarded_arcs(figures, name, forwarded[name], arguments.margin))
        elif name in launched:
            clock = clock_of_port.get(launched[name])
            if clock is None:
                raise SystemExit(f"model_arcs: {name} is launched by {launched[name]}, which is no clock port")
            tags = {tag for edges in figures["arrival"][name].values() for tag, _, _ in edges}
            if name not in forwarded.values() and tags != {clock}:
                raise SystemExit(f"model_arcs: {name} is launched by {' '.join(sorted(tags))} in flat timing "
                                 f"and by {launched[name]} in the model")
            pin.items.extend(clock_arcs(figures, name, launched[name], arguments.margin))

    if arguments.lower:
        name, amount = arguments.lower[0], float(arguments.lower[1])
        late = [group for group in pins[name].groups("timing") if group.attribute("sdf_cond") is None]
        for group in late:
            shift_values(group, -amount, {"cell_rise", "cell_fall"})

    # Templates of the new tables, after the router's own
    templates = [
        Group("lu_table_template", DELAY_TEMPLATE),
        Group("lu_table_template", TRANSITION_TEMPLATE),
    ]
    templates[0].items += ["variable_1 : input_net_transition;", "variable_2 : total_output_net_capacitance;",
                           f'index_1("{number_list(figures["slews"])}");', f'index_2("{number_list(figures["loads"])}");']
    templates[1].items += ["variable_1 : total_output_net_capacitance;", f'index_1("{number_list(figures["loads"])}");']
    last = max(index for index, item in enumerate(library.items) if isinstance(item, Group) and item.kind == "lu_table_template")
    library.items[last + 1:last + 1] = templates

    note = (f"/* Generated by scripts/model_arcs.py: clock-to-output arcs measured in flat timing with the "
            f"chip's derates, {arguments.margin * 1000:g} ps of margin on every arc. */")
    root.items.insert(1, note)
    with open(arguments.output + ".new", "w") as handle:
        for item in root.items:
            handle.write("\n".join(item.lines()) + "\n" if isinstance(item, Group) else item + "\n")
    os.replace(arguments.output + ".new", arguments.output)

    for what, names in sorted(removed.items()):
        print(f"model_arcs: removed {what}: {' '.join(sorted(set(names)))}")
    print(f"model_arcs: {len(forwarded)} outputs timed from a forwarded clock, "
          f"{len(launched) - len(forwarded)} outputs from a clock input, written to {arguments.output}")


if __name__ == "__main__":
    main()
