#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_windows.py   Activity windows from the bench's events
# ---------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

IDLE_MINIMUM_NS = 10000.0


class WindowError(Exception):
    pass


def read_events(log):
    figures = {}
    events = []
    ended = None
    passed = False
    for line in Path(log).read_text(errors="replace").splitlines():
        fields = line.split()
        if line.startswith("FIGURE ") and len(fields) == 3:
            figures[fields[1]] = float(fields[2])
        elif line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("POWER run_end "):
            ended = float(fields[2])
        elif line.startswith("POWER busy "):
            events.append((float(fields[3]), "busy", int(fields[2] == "1")))
        elif line.startswith("POWER trigger "):
            events.append((float(fields[2]), "trigger", 1))
        elif line.startswith("POWER frame_done "):
            events.append((float(fields[3]), "frame_done", int(fields[2])))
    if not passed:
        raise WindowError(f"{log}: no BENCH PASS")
    if ended is None:
        raise WindowError(f"{log}: no end of run")
    return figures, sorted(events), ended


def idle_windows(events, ended):
    """Spans after the first trigger with busy low and every frame taken
    read out. The time before the first trigger is the geometry load."""
    busy, triggers, done = 1, 0, 0
    spans = []
    start = None
    for time, kind, value in events + [(ended, "end", 0)]:
        if kind == "busy":
            busy = value
        elif kind == "trigger":
            triggers += 1
        elif kind == "frame_done":
            done = value
        idle = kind != "end" and busy == 0 and triggers > 0 and done >= triggers
        if idle and start is None:
            start = time
        elif not idle and start is not None:
            spans.append((start, time))
            start = None
    return spans


def main():
    parser = argparse.ArgumentParser(description="Peak, frame and idle windows from a run of the bench.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        figures, events, ended = read_events(args.log)
        if "peak_start_ns" not in figures or "peak_end_ns" not in figures:
            raise WindowError(f"{args.log}: no peak window figures")
        completions = {value: time for time, kind, value in events if kind == "frame_done" and value > 0}
        if 1 not in completions or 2 not in completions:
            raise WindowError(f"{args.log}: frames 1 and 2 were not both read out")
        spans = idle_windows(events, ended)
        if not spans:
            raise WindowError(f"{args.log}: no idle span after the first trigger")
    except (OSError, ValueError, IndexError, WindowError) as error:
        print(f"FAIL windows: {error}")
        return 1

    idle = max(spans, key=lambda span: span[1] - span[0])
    windows = [("peak", figures["peak_start_ns"], figures["peak_end_ns"]),
               ("frame", completions[1], completions[2]),
               ("idle", idle[0], 0.0 if idle[1] == ended else idle[1])]
    Path(args.output).write_text("".join(f"{name} {start:.3f} {end:.3f}\n" for name, start, end in windows))
    for name, start, end in windows:
        stop = end or ended
        print(f"window {name}: {start:.3f} to {stop:.3f} ns ({(stop - start) / 1000:.2f} us)")
    length = idle[1] - idle[0]
    if length < IDLE_MINIMUM_NS:
        print(f"NOTE no idle span of {IDLE_MINIMUM_NS / 1000:.0f} us, the longest is {length / 1000:.2f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
