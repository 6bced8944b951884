#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py   Testbench input and expected-result files
# ---------------------------------------------------------------------------

import argparse
import sys
import time
from pathlib import Path

import flp_model
import scene

DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

# ---------------------------------------------------------------------------
# File formats
# ---------------------------------------------------------------------------

# name: (hex digits per line, value bits)
FORMATS = {
    "geometry.hex": (8, 32),
    "echo.hex":     (3, 12),
    "config.hex":   (8, 32),
    "ranges.hex":   (4, 16),
    "profile.hex":  (8, 32),
    "minima.hex":   (5, 20),
    "laws.hex":     (4, 16),
}


def write_hex(path, values, name):
    digits, bits = FORMATS[name]
    mask = (1 << bits) - 1
    lines = [f"{int(value) & mask:0{digits}x}\n" for value in values]
    path.write_text("".join(lines))


def read_hex(path, bits=None):
    values = [int(line, 16) for line in Path(path).read_text().split()]
    if bits is not None:
        values = [flp_model.to_signed(value, bits) for value in values]
    return values


# ---------------------------------------------------------------------------
# One case
# ---------------------------------------------------------------------------


def case_files(inputs):
    registers = inputs.registers
    frame = flp_model.run_frame(inputs.geometry, inputs.echo, **registers)
    files = {
        "geometry.hex": inputs.geometry,
        "echo.hex":     inputs.echo.reshape(-1),
        "config.hex":   [registers["velocity_ratio"], registers["range_scale"],
                         registers["delay_scale"]],
        "ranges.hex":   frame.ranges,
        "profile.hex":  frame.profile.words(),
        "minima.hex":   frame.minima.reshape(-1),
        "laws.hex":     frame.laws(),
    }
    return frame, files


def write_case(name, out_dir):
    inputs = scene.build(scene.SCENES[name])
    frame, files = case_files(inputs)
    folder = Path(out_dir) / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, values in files.items():
        write_hex(folder / file_name, values, file_name)
    return inputs, frame


def summary(name, inputs, frame, seconds):
    peaks = [echo.peak for echo in frame.echoes]
    delays = frame.delays
    registers = inputs.registers
    return (f"{name:8s} VR 0x{registers['velocity_ratio']:04x}"
            f"  RS 0x{registers['range_scale']:04x}"
            f"  DS 0x{registers['delay_scale']:06x}"
            f"  starts {inputs.starts.min()}..{inputs.starts.max()}"
            f"  peaks {min(peaks)}..{max(peaks)}"
            f"  R {min(frame.ranges)}..{max(frame.ranges)}"
            f"  M {frame.minima.min()}..{frame.minima.max()}"
            f"  D {delays.min()}..{delays.max()}"
            f"  {seconds:.2f} s")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(
        description="Build the synthetic scenes, run the reference model on them "
                    "and write tests/cases/CASE/ with the testbench inputs "
                    "(geometry.hex, echo.hex, config.hex) and the expected "
                    "results (ranges.hex, profile.hex, minima.hex, laws.hex). "
                    "Every file holds one hex value per line for $readmemh.")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help=f"cases to write (default: all of {', '.join(scene.SCENES)})")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT,
                        help="folder that receives one subfolder per case "
                             "(default: tests/cases of this checkout)")
    arguments = parser.parse_args()

    names = arguments.cases or list(scene.SCENES)
    unknown = [name for name in names if name not in scene.SCENES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    for name in names:
        start = time.perf_counter()
        inputs, frame = write_case(name, arguments.out)
        print(summary(name, inputs, frame, time.perf_counter() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
