#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_report.py   Marker count of an antenna deck's report
# ---------------------------------------------------------------------------
"""Counts the markers of each rule in a KLayout report database.

Fails on any marker, on a report that cannot be read, on a log without the
runner's completion line, and on a report that lacks
any of the rules given with --rules.
"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def category_names(node, prefix=""):
    names = []
    for category in node.findall("./categories/category"):
        name = prefix + category.findtext("name", "").strip("'")
        names.append(name)
        names += category_names(category, name + ".")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--done", required=True, help="text of the runner's completion line")
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--label", default="check-antenna")
    args = parser.parse_args()

    try:
        with open(args.log, encoding="utf-8", errors="replace") as log:
            lines = [line for line in log.read().splitlines() if line.strip()]
    except OSError as error:
        print(f"{args.label}: FAIL, no deck log: {error}")
        return 1
    if not any(args.done in line for line in lines):
        print(f"{args.label}: FAIL, the deck log has no line '{args.done}'")
        return 1

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"{args.label}: FAIL, report unreadable: {error}")
        return 1

    names = category_names(root)
    missing = [rule for rule in args.rules if rule not in names]
    if missing:
        print(f"{args.label}: FAIL, report has no rule {', '.join(missing)}")
        return 1

    counts = dict.fromkeys(names, 0)
    for item in root.findall("./items/item"):
        name = item.findtext("category", "").strip("'")
        if name not in counts:
            print(f"{args.label}: FAIL, marker of unknown rule '{name}'")
            return 1
        counts[name] += 1

    total = sum(counts.values())
    for name in names:
        print(f"{name:24s} {counts[name]:8d}")
    print(f"{'total':24s} {total:8d}  ({len(names)} rules)")
    if total:
        print(f"{args.label}: FAIL, {total} markers")
        return 1
    print(f"{args.label}: pass, no marker on {len(names)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
