#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# capture_changes.py   Flops that each capture pattern changes
# ---------------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Capture pattern that changes the most flops")
    parser.add_argument("patterns")
    parser.add_argument("--before", type=int, default=0, help="print the pattern this many places earlier")
    parser.add_argument("--table", action="store_true", help="print every capture pattern's count")
    arguments = parser.parse_args()

    shift = None
    lengths = {}
    results = []
    block = None

    def finish():
        if block is None or block["kind"] != "capture":
            return
        changed = known = 0
        for chain, length in lengths.items():
            load, unload = block["load"][chain], block["unload"][chain]
            for position in range(length):
                after = unload[length - 1 - position]
                if after == "X":
                    continue
                known += 1
                changed += load[shift - 1 - position] != after
        results.append((changed, block["number"], known))

    with open(arguments.patterns) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "shift_cycles":
                shift = int(words[1])
            elif words[0] == "chain":
                lengths[int(words[1])] = int(words[3])
            elif words[0] == "pattern":
                finish()
                block = {"number": int(words[1]), "kind": words[2], "load": {}, "unload": {}}
            elif words[0] in ("load", "unload"):
                block[words[0]][int(words[1])] = words[2]
    finish()
    if shift is None or not results:
        print("capture_changes: no capture pattern read from " + arguments.patterns, file=sys.stderr)
        return 1
    if arguments.table:
        for changed, number, known in results:
            print("%d %d %d" % (number, changed, known))
        return 0
    changed, number, known = max(results, key=lambda item: (item[0], -item[1]))
    print(number - arguments.before)
    return 0


if __name__ == "__main__":
    sys.exit(main())
