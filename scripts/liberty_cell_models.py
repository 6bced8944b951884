#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_cell_models.py   Zero-delay cell models from Liberty functions
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise LibertyError(f"unreadable text near {rest[:40]!r}")
            return
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2):
            yield (match.group(2), match.group(2))
        else:
            yield ("word", match.group(3))


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    index = 0

    def take(kind=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"{path}: ends inside a group")
        token = stream[index]
        if kind and token[0] != kind:
            raise LibertyError(f"{path}: expected {kind!r}, found {token[1]!r}")
        index += 1
        return token

    def body(group):
        nonlocal index
        while True:
            token = take()
            if token[0] == "}":
                return
            name = token[1]
            follow = take()
            if follow[0] == ":":
                value = []
                while stream[index][0] not in (";", "}"):
                    value.append(take()[1])
                if stream[index][0] == ";":
                    take()
                group.attributes[name] = " ".join(value)
            elif follow[0] == "(":
                args = []
                while stream[index][0] != ")":
                    token = take()
                    if token[0] != ",":
                        args.append(token[1])
                take(")")
                if index < len(stream) and stream[index][0] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif index < len(stream) and stream[index][0] == ";":
                    take()
            else:
                raise LibertyError(f"{path}: unexpected {follow[1]!r} after {name}")

    kind = take("word")[1]
    take("(")
    args = []
    while stream[index][0] != ")":
        args.append(take()[1])
    take(")")
    take("{")
    library = Group(kind, args)
    body(library)
    return library


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def function_to_sv(text, names):
    """Liberty function to a Verilog expression. Adjacent operands are ANDed."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"function {text!r}: unreadable at {text[position:]!r}")
        items.append(match.group(1))
        position = match.end()
    cursor = 0

    def peek():
        return items[cursor] if cursor < len(items) else None

    def advance():
        nonlocal cursor
        cursor += 1
        return items[cursor - 1]

    def operand():
        token = peek()
        if token is None:
            raise LibertyError(f"function {text!r}: ends early")
        if token == "!":
            advance()
            result = f"~{operand()}"
        elif token == "(":
            advance()
            result = f"({either()})"
            if advance() != ")":
                raise LibertyError(f"function {text!r}: unbalanced")
        elif token in ("0", "1"):
            advance()
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            advance()
            if token not in names:
                raise LibertyError(f"function {text!r}: unknown name {token}")
            result = token
        else:
            raise LibertyError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            advance()
            result = f"~{result}"
        return result

    def exclusive():
        result = operand()
        while peek() == "^":
            advance()
            result = f"({result} ^ {operand()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                advance()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            advance()
            result = f"({result} | {both()})"
        return result

    result = either()
    if cursor != len(items):
        raise LibertyError(f"function {text!r}: trailing {items[cursor:]}")
    return result


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
def preset_value(text):
    value = text.strip().upper()
    if value not in ("L", "H"):
        raise LibertyError(f"clear_preset_var {text!r} is not L or H")
    return "1'b1" if value == "H" else "1'b0"


def cell_model(cell):
    name = cell.args[0]
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    if cell.find("bus") or cell.find("bundle"):
        raise LibertyError(f"{name}: bus pins are not modelled")
    inputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "output"]
    internal = [group.attributes["internal_node"] for group in pins.values()
                if group.attributes.get("direction") == "internal" and "internal_node" in group.attributes]
    states = cell.find("ff") + cell.find("latch")
    names = set(inputs) | set(internal)
    for state in states:
        names |= set(state.args)

    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"    input  {pin};" for pin in inputs]
    lines += [f"    output {pin};" for pin in outputs]

    for state in states:
        state_q, state_qn = state.args
        lines.append(f"    reg {state_q}, {state_qn};")
        attributes = state.attributes
        clear = function_to_sv(attributes["clear"], names) if "clear" in attributes else "1'b0"
        preset = function_to_sv(attributes["preset"], names) if "preset" in attributes else "1'b0"
        both = "1'b0"
        if "clear" in attributes and "preset" in attributes:
            both = f"{preset_value(attributes['clear_preset_var1'])}, {preset_value(attributes['clear_preset_var2'])}"
        lines.append(f"    wire {state_q}_clear = {clear};")
        lines.append(f"    wire {state_q}_preset = {preset};")
        if state.kind == "ff":
            lines.append(f"    wire {state_q}_clock = {function_to_sv(attributes['clocked_on'], names)};")
            lines.append(f"    wire {state_q}_next = {function_to_sv(attributes['next_state'], names)};")
            lines.append(f"    always @(posedge {state_q}_clock or posedge {state_q}_clear or posedge {state_q}_preset)")
            assign = "<="
            load = f"{state_q}_next"
        else:
            lines.append(f"    wire {state_q}_enable = {function_to_sv(attributes['enable'], names)};")
            lines.append(f"    wire {state_q}_data = {function_to_sv(attributes['data_in'], names)};")
            lines.append("    always_latch")
            assign = "="
            load = f"{state_q}_data"
        if both != "1'b0":
            lines.append(f"        if ({state_q}_clear && {state_q}_preset) {{{state_q}, {state_qn}}} {assign} {{{both}}};")
            lines.append(f"        else if ({state_q}_clear) {{{state_q}, {state_qn}}} {assign} 2'b01;")
        else:
            lines.append(f"        if ({state_q}_clear) {{{state_q}, {state_qn}}} {assign} 2'b01;")
        lines.append(f"        else if ({state_q}_preset) {{{state_q}, {state_qn}}} {assign} 2'b10;")
        if state.kind == "ff":
            lines.append(f"        else {{{state_q}, {state_qn}}} {assign} {{{load}, ~{load}}};")
        else:
            lines.append(f"        else if ({state_q}_enable) {{{state_q}, {state_qn}}} {assign} {{{load}, ~{load}}};")

    # An integrated clock gate holds its enable in a latch that is open
    # while the clock is low, and the Liberty gives that latch as a
    # statetable, which is read here from the pin roles instead.
    gating = cell.attributes.get("clock_gating_integrated_cell", "")
    if cell.find("statetable"):
        if not gating.startswith("latch_posedge") or len(internal) != 1:
            raise LibertyError(f"{name}: statetable without a posedge clock gate is not modelled")
        clock = [pin for pin, group in pins.items() if group.attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin, group in pins.items()
                   if group.attributes.get("clock_gate_enable_pin") == "true"
                   or group.attributes.get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not enables:
            raise LibertyError(f"{name}: clock gate pins not found")
        lines.append(f"    reg {internal[0]};")
        lines.append("    always_latch")
        lines.append(f"        if (!{clock[0]}) {internal[0]} = {' | '.join(enables)};")

    for pin in outputs:
        attributes = pins[pin].attributes
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise LibertyError(f"{name}/{pin}: output without a function")
        lines.append(f"    assign {pin} = {function_to_sv(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Netlist cells
# ---------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def netlist_cells(path):
    counts = {}
    modules = set()
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, re.M):
        modules.add(match.group(1))
    for match in INSTANCE.finditer(text):
        kind = match.group(1)
        if kind not in KEYWORDS:
            counts[kind] = counts.get(kind, 0) + 1
    for module in modules:
        counts.pop(module, None)
    return counts


def model_modules(paths):
    names = set()
    for path in paths:
        for match in re.finditer(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", Path(path).read_text(), re.M):
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the netlist's cells from Liberty.")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--other-models", nargs="*", default=[],
                        help="Verilog files whose modules stand for further cells, such as pads and memories")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            for cell in parse_liberty(path).find("cell"):
                cells.setdefault(cell.args[0], cell)
        used = netlist_cells(args.netlist)
        if not used:
            raise LibertyError(f"{args.netlist}: no cell instances found")
        others = model_modules(args.other_models)
        missing = sorted(kind for kind in used if kind not in cells and kind not in others)
        if missing:
            raise LibertyError("no model for " + ", ".join(f"{kind} ({used[kind]} instances)" for kind in missing))
        models = [cell_model(cells[kind]) for kind in sorted(used) if kind in cells]
    except (OSError, KeyError, LibertyError) as error:
        print(f"FAIL liberty models: {error}")
        return 1

    banner = "// " + "-" * 75
    header = [banner, f"// {Path(args.output).name}   Cell models written from Liberty", banner,
              "`timescale 1ns/1ps", ""]
    Path(args.output).write_text("\n".join(header) + "\n\n".join(models) + "\n")
    print(f"liberty models: {len(models)} cells from Liberty, "
          f"{sum(1 for kind in used if kind not in cells)} from other models, "
          f"{sum(used.values())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
