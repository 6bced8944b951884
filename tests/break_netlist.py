#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_netlist.py   Faulty netlist copies for the check self-tests
# ---------------------------------------------------------------------------
import argparse
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " "
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + name + " (")
    if start < 0:
        raise ValueError(f"instance {name} not in the netlist")
    end = text.find(");", start)
    return start, end + 2


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(\{?\s*([^,)}]+?)\s*[,)}]", block)
    if not match:
        raise ValueError(f"pin {pin} not found")
    return match


# An escaped name ends at white space, so it keeps a space behind it.
def reconnect(block, match, net):
    if net.startswith("\\"):
        net += " "
    return block[:match.start(1)] + net + block[match.end(1):]


def chain_member(chains_file, chain, position):
    with open(chains_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(chain) and fields[1] == str(position):
                if fields[2] != "flop":
                    raise ValueError(f"chain {chain} position {position} is a {fields[2]}")
                return fields[3].replace("\\", "")
    raise ValueError(f"chain {chain} has no position {position}")


# Scan bypass: the next flop takes this flop's scan input, which leaves the
# chain one flop short.
def bypass_flop(text, chains_file, chain, position):
    first = chain_member(chains_file, chain, position)
    second = chain_member(chains_file, chain, position + 1)
    start, end = instance_span(text, first)
    scan_in = pin_net(text[start:end], "SCD").group(1)
    start, end = instance_span(text, second)
    block = text[start:end]
    block = reconnect(block, pin_net(block, "SCD"), scan_in)
    return text[:start] + block + text[end:]


# Stuck-at fault: the first bit of a pin or bus is tied low.
def tie_pin(text, instance, pin):
    start, end = instance_span(text, instance)
    block = text[start:end]
    block = reconnect(block, pin_net(block, pin), "1'b0")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bypass", nargs=3, metavar=("CHAINS", "CHAIN", "POSITION"))
    parser.add_argument("--tie", nargs=2, metavar=("INSTANCE", "PIN"))
    args = parser.parse_args()

    text = open(args.netlist).read()
    try:
        if args.bypass:
            broken = bypass_flop(text, args.bypass[0], int(args.bypass[1]), int(args.bypass[2]))
        elif args.tie:
            broken = tie_pin(text, args.tie[0], args.tie[1])
        else:
            parser.error("give --bypass or --tie")
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    if broken == text:
        print("FAIL netlist unchanged")
        return 1
    open(args.output, "w").write(broken)
    return 0


if __name__ == "__main__":
    sys.exit(main())
