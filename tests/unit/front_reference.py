#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# front_reference.py   Echo extraction and surface fit reference, test cases
# ---------------------------------------------------------------------------
"""Writes the frame front test cases and their expected profiles.

Usage: front_reference.py OUTPUT_DIR
"""

import math
import random
import sys
from pathlib import Path

ELEMENTS = 64
SAMPLES = 128
POINTS = 256
RANGE_SCALE = 0x3CA0


# ---------------------------------------------------------------------------
# Arithmetic helpers
# ---------------------------------------------------------------------------
def trunc0(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def sat16(value):
    return max(-32768, min(32767, value))


def sat_u(value, bits):
    return max(0, min((1 << bits) - 1, value))


# ---------------------------------------------------------------------------
# Echo extraction
# ---------------------------------------------------------------------------
def extract_range(samples, window_start, range_scale):
    magnitude = [abs(x) for x in samples]
    peak = max(magnitude)
    k = magnitude.index(peak)
    if k in (0, SAMPLES - 1):
        offset = 0
    else:
        numerator = magnitude[k + 1] - magnitude[k - 1]
        denominator = 2 * (2 * magnitude[k] - magnitude[k - 1] - magnitude[k + 1])
        offset = 0 if denominator == 0 else trunc0(numerator * 64, denominator)
    echo_time = window_start * 64 + k * 64 + offset
    return sat_u((echo_time * range_scale) >> 21, 15)


# ---------------------------------------------------------------------------
# Surface fit
# ---------------------------------------------------------------------------
def tangent_points(ranges, positions):
    points = []
    for e in range(ELEMENTS):
        if e == 0:
            n, m = 0, 1
        elif e == ELEMENTS - 1:
            n, m = ELEMENTS - 2, ELEMENTS - 1
        else:
            n, m = e - 1, e + 1
        rise = ranges[m] - ranges[n]
        run = positions[m][0] - positions[n][0]
        slope = 0 if run <= 0 else max(-16383, min(16383, trunc0(rise * 16384, run)))
        height = math.isqrt((1 << 28) - slope * slope)
        x = sat16(positions[e][0] - ((ranges[e] * slope) >> 14))
        z = sat16(positions[e][1] + ((ranges[e] * height) >> 14))
        points.append((x, z))
    return points


def resample(points):
    span = points[-1][0] - points[0][0]
    step = trunc0(span * 256, 255)
    xs = []
    zs = []
    j = 0
    for i in range(POINTS):
        x = sat16(points[0][0] + ((i * step) >> 8))
        while j < ELEMENTS - 2 and points[j + 1][0] <= x:
            j += 1
        gap = points[j + 1][0] - points[j][0]
        if gap <= 0:
            z = points[j][1]
        else:
            rise = points[j + 1][1] - points[j][1]
            z = sat16(points[j][1] + trunc0((x - points[j][0]) * rise, gap))
        xs.append(x)
        zs.append(z)
    return xs, zs


def smooth(zs):
    out = list(zs)
    for i in range(1, POINTS - 1):
        out[i] = (zs[i - 1] + 2 * zs[i] + zs[i + 1]) >> 2
    return out


def profile(samples, geometry, range_scale):
    positions = []
    ranges = []
    for e in range(ELEMENTS):
        word = geometry[128 + e]
        x = (word >> 16) & 0xFFFF
        z = word & 0xFFFF
        positions.append((x - 0x10000 if x & 0x8000 else x, z - 0x10000 if z & 0x8000 else z))
        window = samples[e * SAMPLES:(e + 1) * SAMPLES]
        ranges.append(extract_range(window, geometry[192 + e] & 0xFFFF, range_scale))
    points = tangent_points(ranges, positions)
    xs, zs = resample(points)
    smoothed = smooth(zs)
    words = [((x & 0xFFFF) << 16) | (z & 0xFFFF) for x, z in zip(xs, smoothed)]
    return ranges, points, words


# ---------------------------------------------------------------------------
# Test cases
# ---------------------------------------------------------------------------
def pulse(center, amplitude, rng, noise=12):
    window = []
    for s in range(SAMPLES):
        d = s - center
        value = amplitude * math.exp(-(d / 5.0) ** 2) * math.cos(2 * math.pi * 0.11 * d)
        value += rng.randint(-noise, noise)
        window.append(max(-2048, min(2047, int(round(value)))))
    return window


def build_geometry(rng, element_x, element_z, starts):
    geometry = [rng.getrandbits(32) for _ in range(128)]
    for e in range(ELEMENTS):
        geometry.append(((element_x[e] & 0xFFFF) << 16) | (element_z[e] & 0xFFFF))
    for e in range(ELEMENTS):
        geometry.append((rng.getrandbits(16) << 16) | (starts[e] & 0xFFFF))
    return geometry


def surface_case(rng, range_of):
    element_x = [-1210 + 38 * e for e in range(ELEMENTS)]
    element_z = [-320] * ELEMENTS
    starts = []
    samples = []
    for e in range(ELEMENTS):
        echo_time = range_of(element_x[e], element_z[e]) * (1 << 21) / RANGE_SCALE
        center = echo_time / 64.0
        start = int(center) - 60 + (e % 7)
        starts.append(start)
        samples += pulse(center - start, 1500 + 5 * e, rng)
    return samples, build_geometry(rng, element_x, element_z, starts), RANGE_SCALE


def flat_case(rng):
    depth = 1280
    return surface_case(rng, lambda x, z: depth - z)


def curved_case(rng, radius=3200, centre=(150, 1280 + 3200)):
    def distance(x, z):
        return math.hypot(x - centre[0], z - centre[1]) - radius
    return surface_case(rng, distance)


def edge_case(rng):
    # Random windows with forced corner cases: peak at either end, a flat
    # window, -2048 samples, ties, saturated ranges and close elements.
    element_x = []
    x = -30000
    for e in range(ELEMENTS):
        element_x.append(x)
        x += rng.choice([1, 3, 40, 500, 900, 1700])
    element_z = [rng.randint(-32768, 32767) for _ in range(ELEMENTS)]
    starts = [rng.randint(0, 65535) for _ in range(ELEMENTS)]
    samples = []
    for e in range(ELEMENTS):
        window = [rng.randint(-300, 300) for _ in range(SAMPLES)]
        kind = e % 8
        if kind == 0:
            window[0] = 2047
        elif kind == 1:
            window[127] = -2048
        elif kind == 2:
            window = [0] * SAMPLES
        elif kind == 3:
            peak = rng.randint(1, 126)
            window[peak] = -2048
            window[peak + 1] = 2047
        elif kind == 4:
            peak = rng.randint(1, 120)
            window[peak] = 1000
            window[peak + 5] = -1000
        else:
            peak = rng.randint(1, 126)
            window[peak] = rng.randint(800, 2047)
            window[peak - 1] = rng.randint(0, window[peak])
            window[peak + 1] = -rng.randint(0, window[peak])
        samples += window
    return samples, build_geometry(rng, element_x, element_z, starts), 0xFFFF


def noise_frame(rng):
    return [rng.randint(-2048, 2047) for _ in range(ELEMENTS * SAMPLES)]


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{v & mask:0{digits}x}\n" for v in values))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20)

    cases = {
        "flat": flat_case(rng),
        "curved": curved_case(rng),
        "edge": edge_case(rng),
        "clean": curved_case(rng, radius=2400, centre=(-300, 1100 + 2400)),
    }
    for name, (samples, geometry, range_scale) in cases.items():
        ranges, points, words = profile(samples, geometry, range_scale)
        write_hex(out / f"{name}_samples.hex", samples, 3)
        write_hex(out / f"{name}_geometry.hex", geometry, 8)
        write_hex(out / f"{name}_scale.hex", [range_scale], 4)
        write_hex(out / f"{name}_ranges.hex", ranges, 4)
        write_hex(out / f"{name}_tangents.hex", [((x & 0xFFFF) << 16) | (z & 0xFFFF) for x, z in points], 8)
        write_hex(out / f"{name}_profile.hex", words, 8)
        print(f"{name}: ranges {min(ranges)}..{max(ranges)}, "
              f"x {words[0] >> 16:#06x}..{words[-1] >> 16:#06x}")
    write_hex(out / "aborted_samples.hex", noise_frame(rng), 3)


if __name__ == "__main__":
    main()
