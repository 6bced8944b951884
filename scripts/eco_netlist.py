#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_netlist.py   ECO edit list applied to a gate netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares import read_settings, group_cells, INPUT_PINS  # noqa: E402

PIN = r"\.%s\((\\\S+ |[^()\s]+)\s*\)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\(", re.M)


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    """A flat gate netlist as statements, one instance each"""

    def __init__(self, text):
        self.head, body = text.split(");", 1)
        self.statements = re.split(r"(?<=\);\n)", body)
        self.index = {}
        for number, statement in enumerate(self.statements):
            match = INSTANCE.search(statement)
            if match and match.group(1) not in ("wire", "input", "output", "inout"):
                self.index[plain(match.group(2))] = number

    def pin_net(self, instance, pin):
        if instance not in self.index:
            raise KeyError(f"no instance {instance}")
        match = re.search(PIN % re.escape(pin), self.statements[self.index[instance]])
        if match is None:
            raise KeyError(f"no pin {pin} on {instance}")
        return plain(match.group(1))

    def connect(self, instance, pin, net):
        number = self.index[instance]
        text = f".{pin}({identifier(net)})"
        statement, count = re.subn(PIN % re.escape(pin), lambda _: text, self.statements[number])
        if count != 1:
            raise KeyError(f"no pin {pin} on {instance}")
        self.statements[number] = statement

    def move_loads(self, driver, old, new):
        pattern = re.compile(r"\((\\%s |%s)\s*\)" % (re.escape(old), re.escape(old)))
        moved = 0
        for number, statement in enumerate(self.statements):
            if number == self.index[driver]:
                continue
            statement, count = pattern.subn(lambda _: f"({identifier(new)})", statement)
            self.statements[number] = statement
            moved += count
        return moved


def main():
    parser = argparse.ArgumentParser(description="apply an ECO edit list to a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    masters = dict(group_cells(read_settings()))
    netlist = Netlist(Path(arguments.netlist).read_text())
    edits = []
    for line in Path(arguments.edits).read_text().splitlines():
        words = line.split("#")[0].split()
        if words:
            edits.append(words)

    # Pin references name the nets of the netlist before any edit.
    def net_of(word):
        if not word.startswith("@"):
            return word
        instance, pin = word[1:].rsplit("/", 1)
        return netlist.pin_net(instance, pin)

    references = {word: net_of(word) for words in edits for word in words[1:] if word.startswith("@")}
    new_nets, spares = [], {}
    for words in edits:
        if words[0] == "net":
            new_nets.append(words[1])
        elif words[0] == "pin":
            instance, pin = words[1].rsplit("/", 1)
            net = references.get(words[2], words[2])
            if instance in netlist.index:
                netlist.connect(instance, pin, net)
            elif instance.startswith("spare_"):
                spares.setdefault(instance, {})[pin] = net
            else:
                raise SystemExit(f"eco_netlist: no instance {instance}")
        elif words[0] == "loads":
            driver, driver_pin = words[1].rsplit("/", 1)
            other, other_pin = words[2].rsplit("/", 1)
            old, new = netlist.pin_net(driver, driver_pin), netlist.pin_net(other, other_pin)
            moved = netlist.move_loads(driver, old, new)
            if moved == 0:
                raise SystemExit(f"eco_netlist: {old} has no load to move")
            print(f"eco_netlist: {moved} loads from {old} to {new}")
        else:
            raise SystemExit(f"eco_netlist: edit not understood: {' '.join(words)}")

    # Spare cells join the netlist with their unused inputs tied low, as
    # the layout has them.
    tied = "1'b0"
    cells = []
    for instance, pins in spares.items():
        suffix = instance.split("_", 2)[2]
        master = masters[suffix]
        connections = [f".{pin}({identifier(pins[pin]) if pin in pins else tied})" for pin in INPUT_PINS[master]]
        connections += [f".{pin}({identifier(net)})" for pin, net in pins.items() if pin not in INPUT_PINS[master]]
        cells.append(f"  {master} {instance} ({', '.join(connections)});\n")
    wires = "".join(f"\n  wire {identifier(net)};" for net in new_nets)
    text = netlist.head + ");" + wires + "".join(netlist.statements)
    text = text.replace("\nendmodule", "\n" + "".join(cells) + "endmodule", 1)
    Path(arguments.output).write_text(text)
    print(f"eco_netlist: {len(spares)} spare cells and {len(new_nets)} nets added to {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KeyError as error:
        sys.exit(f"eco_netlist: {error.args[0]}")
