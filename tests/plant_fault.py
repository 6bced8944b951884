#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# plant_fault.py   Detected stuck-at faults planted in netlist copies
# ---------------------------------------------------------------------------
"""A stuck output pin is left open and its net is driven by the constant,
so that every load of the net sees the fault, as the fault list means it.
A stuck input pin is tied to the constant. Pins of pads, macros and buses
are not planted.
"""
import argparse
import os
import random
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|[A-Za-z_][\w$]*)\s+\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)

# Mixed stuck values and pin directions, taken in turn while filling up
BLEND = [("0", "input"), ("1", "output"), ("1", "input"), ("0", "output")]


def read_directions(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            pins = {}
            for kind, names in DECLARATION.findall(match.group(3)):
                if "[" in names:
                    continue
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = kind
            cells[match.group(1)] = pins
    return cells


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        end = text.find(");", match.end())
        instances[match.group(2).lstrip("\\")] = (match.group(1), match.start(), end + 2)
    return instances


def pin_net(block, pin):
    match = re.search(r"\." + re.escape(pin) + r"\(\s*(\\\S+|[^\s(){},]+)?\s*\)", block)
    if not match or not match.group(1):
        return None
    return match


def read_faults(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["class", "instance", "pin", "stuck", "unit", "pattern"]
        if [field.strip() for field in header[:6]] != expected:
            raise ValueError(f"{path}: header {header}, expected {expected} first")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.strip():
                continue
            if len(fields) != len(header) or fields[3] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] != "DT":
                continue
            if not fields[5].isdigit():
                raise ValueError(f"{path}:{number}: detected fault without a pattern")
            rows.append({"instance": fields[1], "pin": fields[2], "stuck": fields[3], "unit": fields[4],
                         "pattern": int(fields[5])})
    return rows


def plantable(rows, text, instances, cells):
    kept = []
    for row in rows:
        entry = instances.get(row["instance"])
        if entry is None or entry[0] not in cells:
            continue
        direction = cells[entry[0]].get(row["pin"])
        if direction not in ("input", "output"):
            continue
        if pin_net(text[entry[1]:entry[2]], row["pin"]) is None:
            continue
        kept.append(dict(row, cell=entry[0], direction=direction))
    return kept


def choose(candidates, count, seed):
    generator = random.Random(seed)
    chosen = []
    taken = set()

    def key(row):
        return (row["instance"], row["pin"])

    def take(pool, reason):
        pool = [row for row in pool if key(row) not in taken]
        if not pool:
            return False
        row = dict(generator.choice(pool), reason=reason)
        taken.add(key(row))
        chosen.append(row)
        return True

    required = [
        ("clock gate enable", lambda row: row["cell"].startswith("sg13g2_slgcp") and row["pin"] == "GATE", True),
        ("reset pin", lambda row: row["pin"] == "RESET_B", True),
        ("BIST or SPI unit", lambda row: re.search(r"mbist|spi", row["unit"], re.IGNORECASE), False),
    ]
    for reason, test, needed in required:
        if not take([row for row in candidates if test(row)], reason) and needed:
            raise ValueError(f"no detected fault on a {reason}")

    units = sorted({row["unit"] for row in candidates})
    generator.shuffle(units)
    turn = 0
    while len(chosen) < count:
        before = len(chosen)
        for unit in units:
            if len(chosen) >= count:
                break
            stuck, direction = BLEND[turn % len(BLEND)]
            pool = [row for row in candidates if row["unit"] == unit]
            blended = [row for row in pool if row["stuck"] == stuck and row["direction"] == direction]
            if take(blended, "spread") or take(pool, "spread"):
                turn += 1
        if len(chosen) == before:
            break
    return chosen[:count]


def plant(text, instances, row):
    cell, start, end = instances[row["instance"]]
    block = text[start:end]
    match = pin_net(block, row["pin"])
    net = match.group(1)
    constant = "1'b" + row["stuck"]
    if row["direction"] == "input":
        block = block[:match.start(1)] + constant + block[match.end(1):]
        return text[:start] + block + text[end:]
    block = block[:match.start(1)] + block[match.end(1):]
    tail = text.rfind("endmodule")
    driver = f" assign {net} = {constant};\n"
    return text[:start] + block + text[end:tail] + driver + text[tail:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("faults")
    parser.add_argument("directory")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=24)
    args = parser.parse_args()

    text = open(args.netlist).read()
    try:
        cells = read_directions(args.models)
        instances = read_instances(text)
        rows = read_faults(args.faults)
        candidates = plantable(rows, text, instances, cells)
        print(f"{len(rows)} detected faults listed, {len(candidates)} on single pins of model cells")
        chosen = choose(candidates, args.count, args.seed)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    if len(chosen) < args.count:
        print(f"FAIL only {len(chosen)} of {args.count} faults could be chosen")
        return 1

    os.makedirs(args.directory, exist_ok=True)
    with open(os.path.join(args.directory, "faults.tsv"), "w") as table:
        table.write("fault\tinstance\tpin\tstuck\tdirection\tcell\tunit\tpattern\treason\n")
        for index, row in enumerate(chosen):
            copy = plant(text, instances, row)
            if copy == text:
                print(f"FAIL fault {index} left the netlist unchanged")
                return 1
            with open(os.path.join(args.directory, f"fault_{index:02d}.v"), "w") as handle:
                handle.write(copy)
            table.write(f"{index:02d}\t{row['instance']}\t{row['pin']}\t{row['stuck']}\t{row['direction']}\t"
                        f"{row['cell']}\t{row['unit']}\t{row['pattern']}\t{row['reason']}\n")
    values = {row["stuck"] for row in chosen}
    directions = {row["direction"] for row in chosen}
    units = {row["unit"] for row in chosen}
    print(f"{len(chosen)} faults planted over {len(units)} units, stuck at {'/'.join(sorted(values))}, "
          f"on {' and '.join(sorted(directions))} pins")
    if args.count >= len(BLEND) and (values != {"0", "1"} or directions != {"input", "output"}):
        print("FAIL the choice lacks a stuck value or a pin direction")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
