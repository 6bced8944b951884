#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_view_ports.py   Port slack through the models against flat timing
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}


def signoff_ports(path, ports):
    """Worst slack of the paths that start at an input or end at an output"""
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            side, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
            for port in (start, end):
                if port in ports and ((port, side) not in worst or slack < worst[port, side]):
                    worst[port, side] = slack
    return worst


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_results(path):
    results = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            corner, port, side, slack = line.split()
            results[corner][port, side] = None if slack == "none" else float(slack)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="corner, port, side and slack in ns through the models, one line each")
    parser.add_argument("--flat", required=True, help="the same, timed flat on the netlist and parasitics views")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--moved", nargs="*", default=[], help="ports whose figures the models are known to move")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns")
    arguments = parser.parse_args()

    model = read_results(arguments.results)
    flat = read_results(arguments.flat)
    failed = []
    moved_used = set()
    agreed = []
    below = []
    rows = defaultdict(lambda: defaultdict(list))
    for corner in arguments.corners:
        if corner not in model or corner not in flat:
            failed.append(f"{corner}: not timed")
            continue
        ports = {port for port, _ in flat[corner]}
        signoff = signoff_ports(Path(arguments.signoff) / corner / "sta.tsv", ports)

        # Sign-off lists the worst path at each endpoint, so a port's figure
        # there can lie above its own worst path's, never below.
        for key, reference in signoff.items():
            slack = flat[corner].get(key)
            if slack is None or slack > reference + arguments.tolerance:
                failed.append(f"{corner} {key[0]} {SIDES[key[1]]}: flat {slack}, sign-off {reference:.3f} ns")
            elif slack >= reference - arguments.tolerance:
                agreed.append((abs(slack - reference), corner, key))
            else:
                below.append((corner, key))

        for key in sorted(set(model[corner]) | set(flat[corner])):
            port, side = key
            slack, reference = model[corner].get(key), flat[corner].get(key)
            if slack is None and reference is None:
                continue
            rows[group(port), side][corner].append((slack, reference, signoff.get(key)))
            if slack is None or reference is None:
                message = f"{corner} {port} {SIDES[side]}: " + \
                    ("no path through the model" if slack is None else "no path in flat timing")
            elif abs(slack - reference) > arguments.tolerance:
                message = f"{corner} {port} {SIDES[side]}: {slack:.3f} ns through the model, {reference:.3f} ns flat"
            else:
                continue
            listed = [pattern for pattern in arguments.moved if fnmatch.fnmatchcase(port, pattern)]
            if listed:
                moved_used.update(listed)
            else:
                failed.append(message)

    # Worst slack of each port group and the largest move of one of its ports
    print(f"{'ports':10s} {'side':5s} " + " ".join(f"{corner:>38s}" for corner in arguments.corners))
    print(f"{'':10s} {'':5s} " + " ".join(f"{'sign-off':>9s} {'flat':>9s} {'model':>9s} {'move':>8s}"
                                          for _ in arguments.corners))
    for (name, side), by_corner in sorted(rows.items()):
        cells = []
        for corner in arguments.corners:
            triples = by_corner.get(corner, [])
            columns = [[value[index] for value in triples if value[index] is not None] for index in (2, 1, 0)]
            moves = [slack - reference for slack, reference, _ in triples if slack is not None and reference is not None]
            cells.append(" ".join([f"{min(values):9.3f}" if values else f"{'-':>9s}" for values in columns] +
                                  [f"{max(moves, key=abs):+8.3f}" if moves else f"{'-':>8s}"]))
        print(f"{name:10s} {SIDES[side]:5s} " + " ".join(cells))
    if agreed:
        largest = max(agreed)
        print(f"{len(agreed)} port figures of sign-off's timing equal the flat ones, the largest difference "
              f"{largest[0]:.4f} ns at {largest[1]} {largest[2][0]} {SIDES[largest[2][1]]}")
    for corner, (port, side) in below:
        print(f"{corner} {port} {SIDES[side]}: sign-off names the port only at endpoints other than its worst path's")

    for pattern in arguments.moved:
        if pattern not in moved_used:
            failed.append(f"{pattern} is listed as moved, and its figures agree with flat timing: remove it")
    for line in failed:
        print(f"views-ports: FAIL, {line}")
    if failed:
        sys.exit(1)
    print(f"views-ports: pass, every port figure within {arguments.tolerance} ns of flat timing "
          f"but those of {' '.join(arguments.moved) or 'no port'}")


if __name__ == "__main__":
    main()
