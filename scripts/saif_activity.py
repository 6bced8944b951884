#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# saif_activity.py   Net activity of one window from a SAIF
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


class ActivityError(Exception):
    pass


# ---------------------------------------------------------------------------
# Window from the run's log
# ---------------------------------------------------------------------------
def read_window(log):
    opened = closed = ended = None
    for line in Path(log).read_text(errors="replace").splitlines():
        fields = line.split()
        if line.startswith("POWER window_open "):
            opened = float(fields[2])
        elif line.startswith("POWER window_close "):
            closed = float(fields[2])
        elif line.startswith("POWER run_end "):
            ended = float(fields[2])
    if opened is None:
        raise ActivityError(f"{log}: the window never opened")
    end = closed if closed is not None else ended
    if end is None:
        raise ActivityError(f"{log}: the run has no end line")
    if end - opened <= 0.0:
        raise ActivityError(f"{log}: empty window, {opened} to {end} ns")
    return opened, end


# ---------------------------------------------------------------------------
# SAIF
# ---------------------------------------------------------------------------
SAIF_TOKEN = re.compile(r'\s*(\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+)')


def saif_tokens(path):
    with open(path) as handle:
        for line in handle:
            position = 0
            while True:
                match = SAIF_TOKEN.match(line, position)
                if not match:
                    if line[position:].strip():
                        raise ActivityError(f"{path}: unreadable text {line[position:].strip()[:40]!r}")
                    break
                position = match.end()
                yield match.group(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Nets of the instance at the scope path: name to (T0, T1, TC)."""
    nets = {}
    header = {}
    stack = []
    path_now = []
    stream = saif_tokens(path)
    for token in stream:
        if token == "(":
            keyword = next(stream)
            stack.append(keyword)
            if keyword == "INSTANCE":
                path_now.append(unescape(next(stream)))
            elif keyword in ("DURATION", "TIMESCALE") and len(path_now) == 0:
                header[keyword] = next(stream) if keyword == "DURATION" else next(stream)
                if keyword == "TIMESCALE" and not re.search(r"[a-z]", header[keyword]):
                    header[keyword] += next(stream)
            elif stack[-2:-1] == ["NET"] and path_now == scope:
                name = unescape(keyword)
                values = {}
                depth = 1
                while depth:
                    item = next(stream)
                    if item == "(":
                        field = next(stream)
                        values[field] = int(next(stream))
                        if next(stream) != ")":
                            raise ActivityError(f"{path}: net {name}: unparsed field {field}")
                    elif item == ")":
                        depth -= 1
                stack.pop()
                if not {"T0", "T1", "TC"} <= set(values):
                    raise ActivityError(f"{path}: net {name} lacks T0, T1 or TC")
                nets[name] = (values["T0"], values["T1"], values["TC"])
        elif token == ")":
            if not stack:
                raise ActivityError(f"{path}: unbalanced parentheses")
            if stack.pop() == "INSTANCE":
                path_now.pop()
    if stack:
        raise ActivityError(f"{path}: ends inside a group")
    return header, nets


def timescale_ns(text):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.strip())
    if not match:
        raise ActivityError(f"unparsed TIMESCALE {text!r}")
    return int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]


def main():
    parser = argparse.ArgumentParser(description="Toggle rates of the design's nets over one window.")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the POWER window lines")
    parser.add_argument("--scope", default="beigel_flp_tb/dut")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        start, end = read_window(args.log)
        header, nets = read_saif(args.saif, args.scope.split("/"))
        if not nets:
            raise ActivityError(f"{args.saif}: no nets under {args.scope}")
        unit = timescale_ns(header.get("TIMESCALE", ""))
        duration_ns = int(header.get("DURATION", "0")) * unit
        # The SAIF counts toggles from the window's start to the end of the
        # run, so the run must end where the window does.
        if abs(duration_ns - end) > 1.0:
            raise ActivityError(f"{args.saif}: DURATION {duration_ns:.1f} ns, but the window ends at {end:.1f} ns")
        window = end - start
        if args.clock not in nets:
            raise ActivityError(f"{args.saif}: no net {args.clock}")
        edges = nets[args.clock][2]
        expected = 2.0 * window / args.period_ns
        if abs(edges - expected) > 0.01 * expected + 2:
            raise ActivityError(f"{args.clock} toggled {edges} times in the window, expected {expected:.0f}")
        toggling = sum(1 for values in nets.values() if values[2] > 0)
        if toggling <= 1:
            raise ActivityError(f"{args.saif}: only {toggling} nets toggle in the window")
    except (OSError, ValueError, StopIteration, ActivityError) as error:
        print(f"FAIL activity: {error}")
        return 1

    lines = [f"# window_ns {window:.3f}", f"# from_ns {start:.3f}", f"# to_ns {end:.3f}"]
    for name, (low, high, toggles) in sorted(nets.items()):
        duty = min(max(high * unit / window, 0.0), 1.0)
        lines.append(f"{name}\t{toggles}\t{toggles / (window * 1e-9):.6g}\t{duty:.4f}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"activity: {len(nets)} nets, {toggling} toggling, window {start:.1f} to {end:.1f} ns "
          f"({window / 1000:.2f} us, {window / args.period_ns:.0f} core cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
