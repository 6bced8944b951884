#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# physics_check.py   Snell's-law check of the model on a flat surface
# ---------------------------------------------------------------------------

import argparse
import sys

import numpy as np

import flp_model
import scene

# ---------------------------------------------------------------------------
# Tolerances
# ---------------------------------------------------------------------------

# One unit of a path minimum is 1/K position LSB, about 2.6 delay LSB. The
# 16-step CORDIC is off by -1.5 to +3 units and the fitted surface by up to
# 2 position LSB, which together reach about 12 delay LSB.
DELAY_TOLERANCE_LSB  = 16

# The summed path is flat around the entry point: four profile points
# either side change it by about one unit, so several points tie for the
# minimum. The centre of the tied run is compared with the Snell point.
ENTRY_TOLERANCE      = 8
ENTRY_BIAS_TOLERANCE = 1.0


# ---------------------------------------------------------------------------
# Refracted entry point
# ---------------------------------------------------------------------------


def snell_entry(element_x, focus_x, focus_depth, surface_depth, c1, c2):
    # The entry point solves sin(a1) / c1 = sin(a2) / c2. The difference of
    # the two sides rises monotonically along the surface, so bisection
    # between the element and the focus finds it.
    low = np.minimum(element_x, focus_x).astype(float)
    high = np.maximum(element_x, focus_x).astype(float)
    below = focus_depth - surface_depth

    def mismatch(x):
        sin_incident = (x - element_x) / np.hypot(x - element_x, surface_depth)
        sin_refracted = (focus_x - x) / np.hypot(focus_x - x, below)
        return sin_incident / c1 - sin_refracted / c2

    for _ in range(80):
        middle = 0.5 * (low + high)
        positive = mismatch(middle) > 0.0
        high = np.where(positive, middle, high)
        low = np.where(positive, low, middle)
    entry = 0.5 * (low + high)
    return entry, mismatch(entry)


def travel_time_us(element_x, entry_x, focus_x, focus_depth, surface_depth, c1, c2):
    couplant = np.hypot(entry_x - element_x, surface_depth)
    part = np.hypot(focus_x - entry_x, focus_depth - surface_depth)
    return couplant / c1 + part / c2


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------


def check(leg_scale=1.0, verbose=True):
    flat = scene.SCENES["flat"]
    inputs = scene.build(flat)
    registers = dict(inputs.registers)
    registers["velocity_ratio"] = round(registers["velocity_ratio"] * leg_scale)
    frame = flp_model.run_frame(inputs.geometry, inputs.echo, **registers)

    mm = scene.POSITION_LSB_MM
    c1 = flat.couplant_mm_us
    c2 = flat.part_mm_us
    surface_depth = flat.surface.depth_mm
    element_x = inputs.element_x[None, :] * mm
    focus_x = inputs.focus_x[:, None] * mm
    focus_depth = inputs.focus_z[:, None] * mm

    entry_x, residual = snell_entry(element_x, focus_x, focus_depth, surface_depth, c1, c2)
    times = travel_time_us(element_x, entry_x, focus_x, focus_depth, surface_depth, c1, c2)
    delays = (times.max(axis=1, keepdims=True) - times) / scene.DELAY_LSB_US

    profile_x = np.asarray(frame.profile.x, dtype=float)
    true_index = np.interp(entry_x / mm, profile_x, np.arange(flp_model.POINTS))
    inside = (entry_x / mm > profile_x[0]) & (entry_x / mm < profile_x[-1])
    path = frame.search.wedge[None, :, :] + frame.search.leg[:, None, :]
    tied = path == frame.minima[:, :, None]
    tie_centre = (tied * np.arange(flp_model.POINTS)).sum(axis=2) / tied.sum(axis=2)
    index_error = tie_centre - true_index
    delay_error = frame.delays - delays

    worst_index = np.abs(index_error[inside]).max()
    mean_index = index_error[inside].mean()
    worst_delay = np.abs(delay_error).max()
    passed = (inside.all()
              and worst_index <= ENTRY_TOLERANCE
              and abs(mean_index) <= ENTRY_BIAS_TOLERANCE
              and worst_delay <= DELAY_TOLERANCE_LSB)

    if verbose:
        law, element = np.unravel_index(np.abs(delay_error).argmax(), delay_error.shape)
        print(f"surface         flat at {surface_depth:.1f} mm, c1 {c1} mm/us, c2 {c2} mm/us")
        print(f"registers       VELOCITY_RATIO 0x{registers['velocity_ratio']:04X}"
              f"  DELAY_SCALE 0x{registers['delay_scale']:06X}  (leg scale {leg_scale})")
        print(f"pairs           {delay_error.size} (128 laws x 64 elements),"
              f" {int(inside.sum())} entry points inside the profile")
        print(f"Snell residual  {np.abs(residual).max():.2e} us/mm")
        print(f"tied points     up to {tied.sum(axis=2).max()} per minimum,"
              f" first index {frame.search.entry.min()} to {frame.search.entry.max()}")
        print(f"entry point     worst {worst_index:.2f} points (limit {ENTRY_TOLERANCE}),"
              f" mean {mean_index:+.2f} (limit {ENTRY_BIAS_TOLERANCE})")
        print(f"delay           worst {worst_delay:.2f} LSB (limit {DELAY_TOLERANCE_LSB}),"
              f" law {law} element {element}: model {frame.delays[law, element]},"
              f" Snell {delays[law, element]:.2f}")
        print(f"delay span      model {frame.delays.max()} LSB,"
              f" Snell {delays.max():.1f} LSB")
        print("PASS physics_check" if passed else "FAIL physics_check")
    return passed


def main():
    parser = argparse.ArgumentParser(
        description="Compare the model's refracted paths on the flat scene with "
                    "Snell's law in floating point, over all 128 laws and 64 "
                    "elements. Exits 1 on failure.")
    parser.add_argument("--leg-scale", type=float, default=1.0,
                        help="factor applied to VELOCITY_RATIO before the search; "
                             "0.6073 (1/K) removes the CORDIC gain from the focus "
                             "leg only and must fail (default 1.0)")
    arguments = parser.parse_args()
    return 0 if check(arguments.leg_scale) else 1


if __name__ == "__main__":
    sys.exit(main())
