#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fold_gate_copies.py   Clock gate copies folded back for equivalence
# ---------------------------------------------------------------------------
"""Usage: fold_gate_copies.py NETLIST.v OUTPUT.v

The clock tree stage copies a clock gate for each far group of its registers
(instance NAME_copy_N). A copy is folded back into its original only when
both are the same cell and each input traces, through buffers and an even
or odd number of inverters alike, to the same net as the original's; the copy's output net is
then renamed to the original's. Exits 1 when a copy does not match its original, 2 on an input
that can't be read.
"""

import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
COPY = re.compile(r"^(.*)_copy_\d+$")
OUTPUT_PINS = {"X", "Y", "GCLK"}


def plain(name):
    return name.strip().lstrip("\\")


def read_instances(text):
    body = text[text.index(");") + 2:] if ");" in text else text
    instances = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        cell, name, pins = match.groups()
        instances[plain(name)] = (cell, {pin: (net or "").strip() for pin, net in PIN.findall(pins)})
    return instances


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL {error}")
        return 2
    instances = read_instances(text)
    if not instances:
        print(f"FAIL no instance read from {sys.argv[1]}")
        return 2

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell, pins)

    # Repair trees of the scan enable mix inverters with the buffers, so an
    # input is traced through both and keeps the parity of its inverters.
    def source(net):
        seen = set()
        inverted = False
        while net in drivers and net not in seen:
            seen.add(net)
            name, cell, pins = drivers[net]
            if INVERTER.match(cell):
                inverted = not inverted
            elif not BUFFER.match(cell):
                break
            net = pins.get("A", net)
        return ("not " if inverted else "") + net

    renames = {}
    folded = []
    for name, (cell, pins) in instances.items():
        match = COPY.match(name)
        if not match:
            continue
        original = match.group(1)
        if original not in instances or instances[original][0] != cell:
            print(f"FAIL copy {name} has no original {original} of cell {cell}")
            return 1
        original_pins = instances[original][1]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if source(net) != source(original_pins.get(pin, "")):
                print(f"FAIL copy {name} pin {pin}: {source(net)} is not {source(original_pins.get(pin, ''))}")
                return 1
        renames[pins["GCLK"]] = original_pins["GCLK"]
        folded.append((name, original))

    for name, original in folded:
        escaped = re.escape("\\" + name + " ") if ("/" in name or "[" in name) else re.escape(name)
        text, count = re.subn(r"\n\s*\S+\s+" + escaped + r"\s*\([^;]*\);", "", text, count=1)
        if count != 1:
            print(f"FAIL instance {name} not found in the text")
            return 2
    for old, new in renames.items():
        text, count = re.subn(r"\n\s*wire\s+" + re.escape(old.strip()) + r"\s*;", "", text, count=1)
        if count != 1:
            print(f"FAIL no declaration of {old.strip()}")
            return 2
        pattern = re.escape(old) + (r"" if old.startswith("\\") else r"\b")
        text = re.sub(r"(?<![\w\\])" + pattern, new.replace("\\", "\\\\") + (" " if new.startswith("\\") and not new.endswith(" ") else ""), text)

    open(sys.argv[2], "w").write(text)
    for name, original in folded:
        print(f"folded {name} into {original}")
    print(f"fold_gate_copies: {len(folded)} copies folded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
