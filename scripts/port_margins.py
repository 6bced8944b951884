#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_margins.py   Worst margin of each port group in sign-off's timing
# ---------------------------------------------------------------------------
# Reads the path table that sign-off's timer wrote for one mode at each
# corner (timing/MODE/CORNER/sta.tsv): the 'slack' rows give the side, the
# check, the slack, the end and the start of the worst path to each end
# point. A path belongs to a port group when it starts or ends at one of the
# group's ports. For each group the worst setup (or recovery) and hold (or
# removal) margin over the corners is given with its corner, and, where the
# group has a clock budget, the requirement at the pins that the margin
# leaves (budget, margin and clock period; the uncertainty is inside the
# margin). A delay given against the falling edge counts from half the
# period, as every clock here has a 50% duty cycle. A corner folder or a group without a path fails, and so does a
# slack row that can't be read.
import argparse
import fnmatch
import sys
from pathlib import Path

# group, ports, setup checks, hold checks
GROUPS = [
    ("echo_data, echo_valid, echo_first", ["echo_data*", "echo_valid", "echo_first"], ["setup"], ["hold"]),
    ("law_data, law_valid", ["law_data*", "law_valid"], ["output setup"], ["output hold"]),
    ("spi_mosi", ["spi_mosi"], ["setup"], ["hold"]),
    ("spi_cs_n", ["spi_cs_n"], ["recovery"], ["removal"]),
    ("spi_miso", ["spi_miso"], ["output setup"], ["output hold"]),
    ("rst_n, trigger", ["rst_n", "trigger"], ["setup", "recovery"], []),
    ("irq, busy", ["irq", "busy"], ["setup"], []),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_corner(path):
    """Slack rows and the SDC's clocks, uncertainties and port delays"""
    if not path.is_file():
        fail(f"{path} is missing")
    rows, sdc = [], []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                try:
                    rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed slack row")
            elif fields[0] == "clock" and len(fields) > 2:
                sdc.append(["clock_period", fields[1], fields[2]])
            elif fields[0] == "sdc":
                sdc.append(fields[1:])
            elif fields[0] == "end":
                ended = True
    if not ended:
        fail(f"{path}: no end line, the table is cut short")
    return rows, sdc


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def budgets(sdc):
    """Clock periods (the timer's, generated clocks included), setup and
    hold uncertainty, and the port delays"""
    period, setup_unc, hold_unc, delays = {}, {}, {}, {}
    for fields in sdc:
        if fields[0] == "clock_period":
            period[fields[1]] = float(fields[2])
        elif fields[0] == "set_clock_uncertainty":
            (setup_unc if fields[1] == "-setup" else hold_unc)[fields[3]] = float(fields[2])
        elif fields[0] in ("set_input_delay", "set_output_delay"):
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            side = "max" if "-max" in fields else "min"
            port = fields[-1].removeprefix("ports:")
            delays[port, side] = (float(fields[1]), clock, "-clock_fall" in fields)
    return period, setup_unc, hold_unc, delays


def by_port(arguments):
    """Worst setup and hold of each port name, over every check kind"""
    worst = {}
    for corner in arguments.corners:
        rows, _ = read_corner(Path(arguments.signoff) / "timing" / arguments.mode / corner / "sta.tsv")
        for side, check, slack, end, start in rows:
            for name in (start, end):
                if "/" in name:
                    continue
                port = name.split("[")[0]
                if (port, side) not in worst or slack < worst[port, side][0]:
                    worst[port, side] = (slack, corner, check)
    if not worst:
        fail(f"no path of mode {arguments.mode} starts or ends at a port")
    lines = [f"port margins of the sign-off run in {arguments.signoff}, mode {arguments.mode}, by port",
             f"{'port':12} {'setup ns':>9} {'corner':16} {'check':14} {'hold ns':>8} {'corner':16} check"]
    for port in sorted({p for p, _ in worst}):
        text = f"{port:12} "
        for side in ("max", "min"):
            if (port, side) in worst:
                slack, corner, check = worst[port, side]
                text += f"{slack:+9.3f} {corner:16} {check:14} "
            else:
                text += f"{'none':>9} {'':16} {'':14} "
        lines.append(text.rstrip())
    lines.append("port margins: pass")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--by-port", action="store_true",
                        help="worst margin of each port (bits together) over every check, for the test modes")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.by_port:
        return by_port(arguments)
    worst = {}
    sdc = None
    for corner in arguments.corners:
        rows, corner_sdc = read_corner(Path(arguments.signoff) / "timing" / arguments.mode / corner / "sta.tsv")
        sdc = sdc or corner_sdc
        for side, check, slack, end, start in rows:
            for group, ports, setup_checks, hold_checks in GROUPS:
                if not (matches(start, ports) or matches(end, ports)):
                    continue
                kind = "setup" if side == "max" and check in setup_checks else \
                       "hold" if side == "min" and check in hold_checks else None
                if kind and ((group, kind) not in worst or slack < worst[group, kind][0]):
                    worst[group, kind] = (slack, corner, start if matches(start, ports) else end)
    period, setup_unc, hold_unc, delays = budgets(sdc)
    lines = [f"port margins of the sign-off run in {arguments.signoff}, mode {arguments.mode}",
             f"{'group':36} {'setup ns':>9} {'corner':16} {'hold ns':>8} {'corner':16} pins"]
    for group, ports, setup_checks, hold_checks in GROUPS:
        setup = worst.get((group, "setup"))
        hold = worst.get((group, "hold"))
        if setup is None or (hold_checks and hold is None):
            fail(f"{group}: no path found")
        text = f"{group:36} {setup[0]:+9.3f} {setup[1]:16} "
        text += f"{hold[0]:+8.3f} {hold[1]:16} " if hold else f"{'not timed':>8} {'':16} "
        port = setup[2]
        if (port, "max") in delays and hold and (port, "min") in delays:
            late, clock, late_fall = delays[port, "max"]
            early, _, early_fall = delays[port, "min"]
            late += period[clock] / 2 if late_fall else 0.0
            early += period[clock] / 2 if early_fall else 0.0
            if "output" in setup_checks[0]:
                first = hold[0] + hold_unc.get(clock, 0.0) - early
                last = period[clock] - setup_unc.get(clock, 0.0) - late - setup[0]
                text += f"changes {first:.2f} to {last:.2f} ns after {clock} rises"
            else:
                text += f"setup {period[clock] - late - setup[0]:.2f} ns, hold {early - hold[0]:.2f} ns at {clock}"
        lines.append(text)
    lines.append("port margins: pass")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
