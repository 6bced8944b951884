#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_view_timing.py   Views' flat slack against sign-off's figures
# ---------------------------------------------------------------------------
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="mode, corner, setup and hold slack in ns, one line each")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        figures = json.load(handle)["figures"]
    found = {}
    with open(arguments.results) as handle:
        for line in handle:
            mode, corner, setup, hold, _ = line.split("\t")
            found[mode, corner] = {"setup": float(setup), "hold": float(hold)}

    failed = []
    print(f"{'mode':6s} {'corner':16s} {'side':5s} {'views':>10s} {'sign-off':>10s} {'diff':>8s}")
    for mode in arguments.modes:
        for corner in arguments.corners:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if (mode, corner) not in found:
                    failed.append(f"{mode} {corner}: not timed")
                    continue
                if key not in figures:
                    failed.append(f"{arguments.report} has no {key}")
                    continue
                view, signoff = found[mode, corner][side], figures[key]
                print(f"{mode:6s} {corner:16s} {side:5s} {view:10.4f} {signoff:10.4f} {view - signoff:+8.4f}")
                if abs(view - signoff) > arguments.tolerance:
                    failed.append(f"{mode} {corner} {side}: {view:.4f} ns, sign-off {signoff:.4f} ns")
    if failed:
        for line in failed:
            print(f"views-timing: FAIL, {line}")
        sys.exit(1)
    print(f"views-timing: pass, {len(found)} mode and corner pairs within {arguments.tolerance} ns of sign-off")


if __name__ == "__main__":
    main()
