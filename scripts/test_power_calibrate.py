#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_power_calibrate.py   Test-power chain against sign-off's own figures
# ---------------------------------------------------------------------------
"""Usage: test_power_calibrate.py --signoff DIR --chain DIR --given DIR --corner CORNER
                               --def LAYOUT.def --lef TECH.lef [--cell-lef LEF ...]
                               [--macro-strap-layer LAYER ...] [--nets NET ...]
                               [--power-tolerance SHARE] [--drop-tolerance SHARE] --report FILE

DIR of the chain holds the power and drop of sign-off's workload window,
and DIR of given the drop of sign-off's own instance powers. Exits 1 when a
figure is off by more than its tolerance, and 2 when an input is missing.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_current_density as density  # noqa: E402
from ir_report import InputError, read_voltages  # noqa: E402
from test_power_report import read_drop_log, read_power, worst_density  # noqa: E402


def density_share(folder, args):
    """Worst current density of a run as a share of its LEF limit."""
    items, _, _, _ = density.analyse(folder, args.lef, args.def_file, args.cell_lef, args.macro_strap_layer)
    item = worst_density(items)
    return item["density"] / item["limit"] * 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--chain", required=True)
    parser.add_argument("--given", required=True)
    parser.add_argument("--corner", required=True, help="corner of the chain's runs, which sign-off's must equal")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="*", default=[])
    parser.add_argument("--macro-strap-layer", nargs="*", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-tolerance", type=float, default=0.01)
    parser.add_argument("--drop-tolerance", type=float, default=0.02)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    signoff, chain, given = Path(args.signoff), Path(args.chain), Path(args.given)
    rows = []
    try:
        report = json.loads((signoff / "report.json").read_text())
        figures = report["figures"]
        totals = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
        corner = re.search(r"corner (\S+)", totals[0]) if totals else None
        if not corner or corner.group(1) != args.corner:
            raise InputError(f"{signoff}: the sign-off run is not of corner {args.corner}")
        power = read_power(chain / "instances.tsv")
        rows.append(("power, total mW", float(figures["power_mw"]), power["total"], args.power_tolerance))
        rows.append(("power, pads mW", float(figures["pad_power_mw"]), power["pad"], args.power_tolerance))
        for net in args.nets:
            reference = read_voltages(signoff / "ir" / f"{net}.voltage.csv")
            ours = read_drop_log(given / "drop.log", net)
            supply = ours["supply"]
            expected = max(supply - volts if supply > 0 else volts for _, _, _, volts in reference) * 1e3
            same = max(supply - volts if supply > 0 else volts
                       for _, _, _, volts in read_voltages(given / f"{net}.voltage.csv")) * 1e3
            rows.append((f"{net} drop mV, sign-off's powers", expected, same, 0.005))
            mine = read_drop_log(chain / "drop.log", net)["worst"] * 1e3
            rows.append((f"{net} drop mV, own activity", expected, mine, args.drop_tolerance))
        reference = density_share(signoff / "ir", args)
        rows.append(("current density %, sign-off's powers", reference, density_share(given, args), 0.005))
        rows.append(("current density %, own activity", reference, density_share(chain, args), args.drop_tolerance))
    except (OSError, ValueError, KeyError, IndexError, InputError, density.InputError) as error:
        print(f"FAIL {error}")
        return 2

    lines = [f"Test-power chain against sign-off's run in {signoff}", "",
             f"  {'figure':<38} {'sign-off':>10} {'chain':>10} {'off':>7} {'allowed':>8}"]
    failed = []
    for name, expected, found, tolerance in rows:
        off = (found - expected) / expected if expected else float("inf")
        if abs(off) > tolerance:
            failed.append(name)
        lines.append(f"  {name:<38} {expected:10.3f} {found:10.3f} {off:7.2%} {tolerance:8.1%}")
    lines.append("")
    lines.append("test-power-calibrate: " + ("pass" if not failed else f"FAIL, off: {'; '.join(failed)}"))
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
