#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_power_activity.py   Net activity of one test window
# ---------------------------------------------------------------------------
"""Usage: test_power_activity.py --saif FILE --log SIM.log --scope TB/dut --period-ns T
                              [--cycles N] [--max-unknown SHARE] --output ACTIVITY.tsv

The simulator's SAIF counts from the window's start to the end of the run,
which the window's end finishes. Exits 1 when the file or the window is
not whole.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from saif_activity import ActivityError, read_saif, read_window, timescale_ns  # noqa: E402

# The window may differ from the simulator's count by one tick at each end.
TOLERANCE_NS = 0.002


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the POWER window lines")
    parser.add_argument("--scope", required=True, help="instance path of the chip, such as scan_tb/dut")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--cycles", type=float,
                        help="clock cycles that the window holds; a window of whole cycles must show each edge")
    parser.add_argument("--max-unknown", type=float, default=0.02,
                        help="largest share of net time at X in the window")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        start, end = read_window(args.log)
        window = end - start
        cycles = window / args.period_ns
        whole = args.cycles is not None and args.cycles == int(args.cycles)
        allowed = TOLERANCE_NS if whole else 0.01 * args.period_ns
        if args.cycles is not None and abs(window - args.cycles * args.period_ns) > allowed:
            raise ActivityError(f"{args.log}: window of {window:.3f} ns, expected {args.cycles} cycles "
                                f"of {args.period_ns} ns")
        header, nets = read_saif(args.saif, args.scope.split("/"))
        if not nets:
            raise ActivityError(f"{args.saif}: no nets under {args.scope}")
        unit = timescale_ns(header.get("TIMESCALE", ""))
        duration = int(header.get("DURATION", "0")) * unit
        if abs(duration - window) > TOLERANCE_NS:
            raise ActivityError(f"{args.saif}: DURATION {duration:.3f} ns, the window is {window:.3f} ns")

        if args.clock not in nets:
            raise ActivityError(f"{args.saif}: no net {args.clock}")
        edges = nets[args.clock][2]
        if whole and edges != 2 * int(args.cycles):
            raise ActivityError(f"{args.clock} toggled {edges} times in the window, expected {2 * int(args.cycles)}")
        if abs(edges - 2 * cycles) > 0.01 * 2 * cycles + 2:
            raise ActivityError(f"{args.clock} toggled {edges} times in the window, expected {2 * cycles:.0f}")

        unknown = sum(duration / unit - low - high for low, high, _ in nets.values()) * unit
        share = unknown / (duration * len(nets))
        if share > args.max_unknown:
            raise ActivityError(f"{args.saif}: {share:.2%} of the net time is unknown, more than "
                                f"{args.max_unknown:.0%}")
        toggling = sum(1 for values in nets.values() if values[2] > 0)
        if toggling <= 1:
            raise ActivityError(f"{args.saif}: only {toggling} nets toggle in the window")
    except StopIteration:
        print(f"FAIL activity: {args.saif}: the file ends inside a group")
        return 1
    except (OSError, ValueError, ActivityError) as error:
        print(f"FAIL activity: {error}")
        return 1

    lines = [f"# window_ns {window:.3f}", f"# from_ns {start:.3f}", f"# to_ns {end:.3f}",
             f"# cycles {cycles:.3f}", f"# unknown_share {share:.6f}"]
    for name, (low, high, toggles) in sorted(nets.items()):
        duty = min(max(high * unit / window, 0.0), 1.0)
        lines.append(f"{name}\t{toggles}\t{toggles / (window * 1e-9):.6g}\t{duty:.4f}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    unknown_nets = sum(1 for low, high, _ in nets.values() if (low + high) * unit < duration - TOLERANCE_NS)
    print(f"activity: {len(nets)} nets, {toggling} toggling, {unknown_nets} unknown for a while "
          f"({share:.3%} of the net time), window {start:.1f} to {end:.1f} ns ({cycles:.1f} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
