#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chain_lengths.py   Chain lengths from the scan stage's chain list
# ---------------------------------------------------------------------------
"""Read the chain list that the scan stage writes and print the shift
length of each chain as simulator plusargs (+chainN_flops=LENGTH).

Every line must parse, the positions of each chain must run from 0 without
gaps and the chains must be balanced within one flop, otherwise the script
exits 1. Lockup latches hold a position in the list but add no shift cycle.
With --netlist, every scan flop of the netlist must be on exactly one chain
and every listed cell must be in the netlist. With --spares, the flops of the
spare groups that the plan names may stay off the chains, each only while its
scan enable is held by a tie-low cell.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

# Instance header of a written netlist: cell, name (escaped or plain), "("
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(", re.MULTILINE)


def plain(name):
    return name.replace("\\", "")


def read_chains(path, expected):
    entries = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[2] not in ("flop", "lockup"):
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
            entries[int(fields[0])].append((int(fields[1]), fields[2], plain(fields[3])))

    if sorted(entries) != list(range(expected)):
        raise ValueError(f"{path}: chains {sorted(entries)}, expected 0 to {expected - 1}")

    chains = {}
    for chain, members in sorted(entries.items()):
        positions = sorted(position for position, _, _ in members)
        if positions != list(range(len(members))):
            raise ValueError(f"{path}: chain {chain} positions are not 0 to {len(members) - 1}")
        flops = sum(1 for _, kind, _ in members if kind == "flop")
        if flops == 0:
            raise ValueError(f"{path}: chain {chain} holds no flop")
        chains[chain] = (flops, len(members) - flops, [name for _, _, name in members])

    lengths = [flops for flops, _, _ in chains.values()]
    if max(lengths) - min(lengths) > 1:
        raise ValueError(f"{path}: chains of {min(lengths)} to {max(lengths)} flops are not balanced within one")
    return chains


# Scan flops are the cells with a scan data pin (SCD).
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w$\[\].]+)\s*\)")


def read_spares(path):
    groups = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                groups.add(line.split()[0])
    if not groups:
        raise ValueError(f"{path}: no spare group")
    return {f"{group}_dff" for group in groups}


def compare_netlist(path, chains, spares=frozenset()):
    with open(path) as handle:
        text = handle.read()
    headers = list(INSTANCE.finditer(text))
    if not headers:
        raise ValueError(f"{path}: no cell instance found")
    cells = {}
    scan_flops = set()
    enables = {}
    tied_low = set()
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        name = plain(header.group(2))
        cells[name] = header.group(1)
        pins = {pin: plain(net) for pin, net in PIN.findall(text[header.end():end])}
        if "SCD" in pins:
            scan_flops.add(name)
            enables[name] = pins.get("SCE")
        if header.group(1) == "sg13g2_tielo" and "L_LO" in pins:
            tied_low.add(pins["L_LO"])

    listed = Counter(name for _, _, names in chains.values() for name in names)
    repeated = sorted(name for name, count in listed.items() if count > 1)
    missing = sorted(name for name in listed if name not in cells)
    unlisted = sorted(scan_flops - set(listed) - spares)
    idle = sorted(name for name in (scan_flops & spares) - set(listed) if enables.get(name) not in tied_low)
    absent = sorted(spares - scan_flops)
    for problem, names in (("listed more than once", repeated), ("listed but not in the netlist", missing),
                           ("scan flops on no chain", unlisted),
                           ("spare flops off the chains without a tied-low scan enable", idle),
                           ("spare flops of the plan not in the netlist", absent)):
        if names:
            raise ValueError(f"{path}: {len(names)} cells {problem}, first {names[0]}")
    return len(scan_flops) - len((scan_flops & spares) - set(listed)), len((scan_flops & spares) - set(listed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list of the scan stage")
    parser.add_argument("--count", type=int, default=4, help="number of chains expected")
    parser.add_argument("--netlist", help="netlist whose scan flops must all be listed")
    parser.add_argument("--spares", help="spare group plan, whose flops may stay off the chains")
    parser.add_argument("--output", required=True, help="plusarg file to write")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains, args.count)
        spares = read_spares(args.spares) if args.spares else frozenset()
        scan_flops = compare_netlist(args.netlist, chains, spares) if args.netlist else None
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    with open(args.output, "w") as out:
        for chain, (flops, lockups, _) in chains.items():
            out.write(f"+chain{chain}_flops={flops}\n")
            print(f"chain {chain}: {flops} flops, {lockups} lockup latches")
    if scan_flops is not None:
        print(f"netlist: {scan_flops[0]} scan flops, every one on a chain; {scan_flops[1]} spare flops off the "
              f"chains with their scan enable tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
