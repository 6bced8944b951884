#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_sdf.py   Faulty SDF copies for the timing simulation self-test
# ---------------------------------------------------------------------------
import argparse
import re
import sys

from break_netlist import chain_member


def escaped(name):
    return re.sub(r"([^\w])", r"\\\1", name)


# Setup limit of one pin of one instance, both data edges
def raise_setup(text, instance, pin, limit):
    start = text.find(f"(INSTANCE {escaped(instance)})")
    if start < 0:
        raise ValueError(f"instance {instance} not in the SDF")
    end = text.find("\n (CELL", start)
    block = text[start:end if end > 0 else len(text)]
    rows = re.compile(r"(\(SETUP \((?:posedge|negedge) " + re.escape(pin) + r"\) \(posedge \w+\) )\([^)]*\)")
    changed, count = rows.subn(lambda match: f"{match.group(1)}({limit}::{limit})", block)
    if count == 0:
        raise ValueError(f"no setup rows of {instance}/{pin}")
    return text[:start] + changed + text[start + len(block):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", nargs="?")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--setup", nargs=5, metavar=("CHAINS", "CHAIN", "POSITION", "PIN", "NS"))
    parser.add_argument("--name", nargs=3, metavar=("CHAINS", "CHAIN", "POSITION"))
    args = parser.parse_args()

    try:
        if args.name:
            print(chain_member(args.name[0], int(args.name[1]), int(args.name[2])))
            return 0
        if not (args.setup and args.sdf and args.output):
            parser.error("give SDF, OUTPUT and --setup, or --name")
        instance = chain_member(args.setup[0], int(args.setup[1]), int(args.setup[2]))
        text = open(args.sdf).read()
        broken = raise_setup(text, instance, args.setup[3], float(args.setup[4]))
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    if broken == text:
        print("FAIL SDF unchanged")
        return 1
    open(args.output, "w").write(broken)
    print(f"{args.output}: setup of {instance}/{args.setup[3]} raised to {args.setup[4]} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
