#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_view_ports.py   Port figures of the models against flat timing
# ---------------------------------------------------------------------------
import argparse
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


def read_figures(path):
    figures = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"views-ports: FAIL, {path} line {number} is no figure: {line.strip()}")
            corner, kind, port, reference, side, value = fields
            figures[corner][kind, port, reference, side] = float(value)
    return figures


def margin(kind, side, model, flat):
    """How much the model's figure is worse than flat timing's, in ns"""
    if kind == "arrival":
        return model - flat if side.endswith("max") else flat - model
    return flat - model


def row_key(key):
    kind, port, reference, side = key
    if kind == "arrival":
        return group(port), kind, reference.split("/")[0], side.split("_")[1]
    return group(port), kind, reference, side


def row_side(kind, side):
    if kind in ("slack", "bound"):
        return SIDES[side]
    return side


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="corner, kind, port, reference, side and value in ns through the models")
    parser.add_argument("--flat", required=True, help="the same, timed flat on the netlist and parasitics views")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns between flat and sign-off figures")
    arguments = parser.parse_args()

    model = read_figures(arguments.results)
    flat = read_figures(arguments.flat)
    failed = []
    agreed = []
    below = []
    unbounded = set()
    compared = 0
    rows = defaultdict(dict)
    for corner in arguments.corners:
        if corner not in model or corner not in flat:
            failed.append(f"{corner}: not timed")
            continue
        outputs = {port for kind, port, _, _ in flat[corner] if kind == "arrival"}

        # Sign-off lists the worst path at each endpoint, so a port's figure
        # there can lie above its own worst path's, never below.
        ports = defaultdict(list)
        for (kind, port, _, side), value in flat[corner].items():
            if kind in ("slack", "bound"):
                ports[port, side].append(value)
        signoff = signoff_ports(Path(arguments.signoff) / corner / "sta.tsv", {port for port, _ in ports})
        for key, reference in signoff.items():
            slack = min(ports[key]) if key in ports else None
            if slack is None or slack > reference + arguments.tolerance:
                failed.append(f"{corner} {key[0]} {SIDES[key[1]]}: flat {slack}, sign-off {reference:.3f} ns")
            elif slack >= reference - arguments.tolerance:
                agreed.append((abs(slack - reference), corner, key))
            else:
                below.append((corner, key))

        # Each model figure against flat timing's. An output's set_max_delay
        # leaves out the clock latency that the model's arcs hold, so its
        # figure there is listed and the arrival judged instead. An input
        # bounded by a set_max_delay alone may have no arc.
        for key in sorted(set(model[corner]) | set(flat[corner])):
            kind, port, reference, side = key
            value, reference_value = model[corner].get(key), flat[corner].get(key)
            name = f"{corner} {kind} {port} {reference} {row_side(kind, side)}"
            if reference_value is None:
                failed.append(f"{name}: {value:.3f} ns through the model and no such figure in flat timing")
                continue
            cell = rows[row_key(key)].setdefault(corner, [])
            if kind == "bound" and port in outputs:
                cell.append((None, reference_value, value))
                continue
            if value is None:
                if kind == "bound":
                    unbounded.add(port)
                    cell.append((None, reference_value, None))
                else:
                    failed.append(f"{name}: no figure through the model, {reference_value:.3f} ns flat")
                continue
            compared += 1
            worse = margin(kind, side, value, reference_value)
            cell.append((worse, reference_value, value))
            if worse < 0:
                failed.append(f"{name}: {value:.3f} ns through the model, {reference_value:.3f} ns flat, "
                              f"optimistic by {-worse:.3f} ns")

    # The worst flat and model figures of each row and corner, and the
    # least margin among its ports
    print(f"{'ports':10s} {'figure':8s} {'reference':11s} {'side':6s} "
          + " ".join(f"{corner:>26s}" for corner in arguments.corners))
    print(f"{'':10s} {'':8s} {'':11s} {'':6s} "
          + " ".join(f"{'flat':>8s} {'model':>8s} {'margin':>8s}" for _ in arguments.corners))
    for key in sorted(rows):
        name, kind, reference, side = key
        cells = []
        for corner in arguments.corners:
            entries = rows[key].get(corner, [])
            worst = max if kind == "arrival" and side == "max" else min
            if entries:
                flat_value = worst(entry[1] for entry in entries)
                models = [entry[2] for entry in entries if entry[2] is not None]
                judged = [entry[0] for entry in entries if entry[0] is not None]
                cells.append(f"{flat_value:8.3f} " + (f"{worst(models):8.3f}" if models else f"{'no arc':>8s}")
                             + (f" {min(judged):+8.3f}" if judged else f" {'-':>8s}"))
            else:
                cells.append(f"{'-':>8s} {'-':>8s} {'-':>8s}")
        print(f"{name:10s} {kind:8s} {reference:11s} {row_side(kind, side):6s} " + " ".join(cells))

    if agreed:
        largest = max(agreed)
        print(f"{len(agreed)} port figures of sign-off's timing equal the flat ones, the largest difference "
              f"{largest[0]:.4f} ns at {largest[1]} {largest[2][0]} {SIDES[largest[2][1]]}")
    for corner, (port, side) in below:
        print(f"{corner} {port} {SIDES[side]}: sign-off names the port only at endpoints other than its worst path's")
    if unbounded:
        print(f"inputs bounded by a set_max_delay alone, without an arc to that clock: {' '.join(sorted(unbounded))}")

    for line in failed:
        print(f"views-ports: FAIL, {line}")
    if failed:
        sys.exit(1)
    least = min((entry for row in rows.values() for cell in row.values() for entry in cell if entry[0] is not None),
                default=None)
    if least is None:
        sys.exit("views-ports: FAIL, no figure was compared")
    print(f"views-ports: pass, {compared} figures through the models are true of the pins or pessimistic, "
          f"the least margin {least[0]:.3f} ns")


if __name__ == "__main__":
    main()
