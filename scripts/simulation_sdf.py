#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# simulation_sdf.py   Router SDF adjusted for the kit's simulation models
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

CHECK = re.compile(r"^(\s*)\((SETUP|HOLD) \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                   r"\((-?[\d.]+)::(-?[\d.]+)\)\)$")
READ_ROW = re.compile(r"^(\s*\(IOPATH )A_CLK (A_DOUT\[\d+\] .*)$")


def plain(name):
    return name.replace("\\", "")


# Disjoint windows
# The windows [-setup, hold] of a data pin, over both data edges and over
# the bits of a bus, must share a point, because a simulator delays the pin
# by one amount to place its sample. Where they do not (SRAM data and
# addresses with negative setup, a few flops), every row of the pin takes
# the window that covers them all, in the minimum and maximum columns alike.
def bus(pin):
    return pin.split("[")[0]


def disjoint_pins(lines):
    limits = {}
    for line in lines:
        match = CHECK.match(line)
        if match:
            kind, pin, clock_edge, clock = match.group(2, 4, 5, 6)
            group = limits.setdefault((bus(pin), clock_edge, clock), {"SETUP": [], "HOLD": []})
            group[kind].append((float(match.group(7)), float(match.group(8))))
    merged = {}
    for key, group in limits.items():
        if not group["SETUP"] or not group["HOLD"]:
            continue
        columns = {"SETUP": [], "HOLD": []}
        disjoint = False
        for column in (0, 1):
            setups = [values[column] for values in group["SETUP"]]
            holds = [values[column] for values in group["HOLD"]]
            disjoint |= min(holds) < max(-setup for setup in setups)
            columns["SETUP"].append(max(setups))
            columns["HOLD"].append(max(holds))
        if disjoint:
            merged[key] = columns
    return merged


# Synchronizer stages take an asynchronous edge by design. Their timing
# checks are left out, so that the models keep zero limits, because a
# violation would turn the stage unknown where silicon settles to 0 or 1.
#
# The kit's scan flop model checks its scan input whatever its scan enable.
# With scan_en low the mux ignores that pin, so for the mission runs the
# checks of the pins given by --quiet-pins are left out of every cell.
#
# The kit's SRAM models hold a second read path from A_BIST_CLK at a fixed
# 1 ns, which the Liberty lacks. Both clock pins share one net here, and a
# simulator takes the shorter of two paths that start on one edge, so every
# A_CLK to A_DOUT row is repeated for A_BIST_CLK.
def adjust_cell(lines, quiet, quiet_pins, counts):
    instance = next((line.strip()[len("(INSTANCE"):-1].strip() for line in lines
                     if line.strip().startswith("(INSTANCE")), None)
    celltype = next((line for line in lines if line.strip().startswith("(CELLTYPE")), "")
    if instance is None:
        raise ValueError("cell block without INSTANCE")

    if instance and any(fnmatch.fnmatchcase(plain(instance), pattern) for pattern in quiet):
        kept = []
        skipping = False
        for line in lines:
            if line == "  (TIMINGCHECK":
                skipping = True
            elif skipping and line == "  )":
                skipping = False
                continue
            if not skipping:
                kept.append(line)
        if len(kept) < len(lines):
            counts["quiet"] += 1
            counts["quiet_names"].append(plain(instance))
        lines = kept

    if quiet_pins:
        kept = []
        for line in lines:
            match = CHECK.match(line)
            if match and bus(match.group(4)) in quiet_pins:
                counts["quiet_rows"] += 1
                continue
            kept.append(line)
        lines = kept

    merged = disjoint_pins(lines)
    adjusted = []
    for line in lines:
        match = CHECK.match(line)
        if match and (bus(match.group(4)), match.group(5), match.group(6)) in merged:
            indent, kind, data_edge, pin, clock_edge, clock = match.group(1, 2, 3, 4, 5, 6)
            low, high = merged[(bus(pin), clock_edge, clock)][kind]
            line = f"{indent}({kind} ({data_edge} {pin}) ({clock_edge} {clock}) ({low:.4f}::{high:.4f}))"
            counts["merged"] += 1
        adjusted.append(line)
        if '"RM_IHPSG13_' in celltype:
            read = READ_ROW.match(line)
            if read:
                adjusted.append(f"{read.group(1)}A_BIST_CLK {read.group(2)}")
                counts["read_rows"] += 1
    if '"RM_IHPSG13_' in celltype:
        counts["macros"] += 1
    return adjusted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--quiet", nargs="*", default=[], metavar="PATTERN")
    parser.add_argument("--quiet-pins", nargs="*", default=[], metavar="PIN")
    args = parser.parse_args()

    counts = {"cells": 0, "macros": 0, "read_rows": 0, "merged": 0, "quiet": 0, "quiet_names": [],
              "quiet_rows": 0}
    output = []
    block = None
    with open(args.input) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == " (CELL":
                if block is not None:
                    print(f"FAIL {args.input}:{number}: cell block inside a cell block")
                    return 1
                block = [line]
            elif block is not None:
                block.append(line)
                if line == " )":
                    try:
                        output.extend(adjust_cell(block, args.quiet, set(args.quiet_pins), counts))
                    except ValueError as error:
                        print(f"FAIL {args.input}:{number}: {error}")
                        return 1
                    counts["cells"] += 1
                    block = None
            else:
                output.append(line)
    if block is not None or not output or output[-1] != ")":
        print(f"FAIL {args.input}: the file ends inside a cell block or without its closing line")
        return 1

    for name in counts["quiet_names"]:
        print(f"quiet: {name}")
    problems = []
    if counts["macros"] == 0 or counts["read_rows"] == 0:
        problems.append("no SRAM read rows")
    if args.quiet and counts["quiet"] == 0:
        problems.append("no instance matches the quiet patterns")
    if args.quiet_pins and counts["quiet_rows"] == 0:
        problems.append("no check row of the quiet pins")
    if problems:
        print(f"FAIL {args.input}: {', '.join(problems)}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    if args.quiet or args.quiet_pins:
        left_out = (f"checks of {counts['quiet']} synchronizer stages and {counts['quiet_rows']} rows of "
                    f"{' '.join(args.quiet_pins) or 'no'} pins left out")
    else:
        left_out = "every check kept"
    print(f"{args.output}: {counts['cells']} cells, {counts['read_rows']} read rows of {counts['macros']} SRAMs "
          f"copied to A_BIST_CLK, {counts['merged']} check rows merged over disjoint windows, {left_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
