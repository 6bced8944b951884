# ---------------------------------------------------------------------------
# flp_model.py   Bit-exact reference model of the frame pipeline
# ---------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

# ---------------------------------------------------------------------------
# Sizes and formats
# ---------------------------------------------------------------------------

ELEMENTS          = 64
SAMPLES           = 128
LAWS              = 128
POINTS            = 256

SAMPLE_BITS       = 12
RANGE_BITS        = 15
MAGNITUDE_BITS    = 18
PATH_BITS         = 19
DELAY_BITS        = 16
CORDIC_STEPS      = 16
CORDIC_WIDTH      = 21
CORDIC_GAIN       = 1.646760258

GEOMETRY_FOCUS    = 0
GEOMETRY_ELEMENT  = 128
GEOMETRY_WINDOW   = 192
GEOMETRY_WORDS    = 256

REGISTER_BITS     = {"velocity_ratio": 16, "range_scale": 16, "delay_scale": 24}

# ---------------------------------------------------------------------------
# Integer primitives
# ---------------------------------------------------------------------------


def trunc0(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def sat_u(value, bits):
    return max(0, min((1 << bits) - 1, value))


def isqrt(value):
    return math.isqrt(value)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(values, low, high, what):
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f"{what} outside [{low}, {high}]")


# ---------------------------------------------------------------------------
# Geometry words
# ---------------------------------------------------------------------------


def pack_point(x, z):
    return ((int(x) & 0xFFFF) << 16) | (int(z) & 0xFFFF)


def unpack_points(words):
    words = np.asarray(words, dtype=np.int64)
    x = ((words >> 16) & 0xFFFF).astype(np.int64)
    z = (words & 0xFFFF).astype(np.int64)
    x = np.where(x >= 0x8000, x - 0x10000, x)
    z = np.where(z >= 0x8000, z - 0x10000, z)
    return x, z


# ---------------------------------------------------------------------------
# Echo extraction
# ---------------------------------------------------------------------------


@dataclass
class Echo:
    peak: int
    offset: int
    time: int
    range: int


def parabolic_offset(before, peak, after):
    numerator = after - before
    denominator = 2 * (2 * peak - before - after)
    return 0 if denominator == 0 else trunc0(numerator * 64, denominator)


def extract_echo(samples, window_start, range_scale):
    check_range(samples, -(1 << (SAMPLE_BITS - 1)), (1 << (SAMPLE_BITS - 1)) - 1,
                "echo sample")
    magnitude = [abs(int(sample)) for sample in samples]
    if len(magnitude) != SAMPLES:
        raise ValueError(f"window holds {len(magnitude)} samples, not {SAMPLES}")

    peak = magnitude.index(max(magnitude))
    if peak == 0 or peak == SAMPLES - 1:
        offset = 0
    else:
        offset = parabolic_offset(magnitude[peak - 1], magnitude[peak], magnitude[peak + 1])

    time = (int(window_start) & 0xFFFF) * 64 + peak * 64 + offset
    echo_range = sat_u((time * range_scale) >> 21, RANGE_BITS)
    return Echo(peak, offset, time, echo_range)


def extract_ranges(echo, window_starts, range_scale):
    return [extract_echo(echo[element], window_starts[element], range_scale)
            for element in range(ELEMENTS)]


# ---------------------------------------------------------------------------
# Surface fit
# ---------------------------------------------------------------------------


@dataclass
class Profile:
    slope: list
    tangent_x: list
    tangent_z: list
    x: list
    z_raw: list
    z: list

    def words(self):
        return [pack_point(x, z) for x, z in zip(self.x, self.z)]


def tangent_points(ranges, element_x, element_z):
    slope, tangent_x, tangent_z = [], [], []
    for element in range(ELEMENTS):
        if element == 0:
            near, far = 0, 1
        elif element == ELEMENTS - 1:
            near, far = ELEMENTS - 2, ELEMENTS - 1
        else:
            near, far = element - 1, element + 1

        numerator = ranges[far] - ranges[near]
        denominator = element_x[far] - element_x[near]
        if denominator <= 0:
            gradient = 0
        else:
            gradient = max(-16383, min(16383, trunc0(numerator * 16384, denominator)))
        height = isqrt((1 << 28) - gradient * gradient)

        slope.append(gradient)
        tangent_x.append(sat16(element_x[element] - ((ranges[element] * gradient) >> 14)))
        tangent_z.append(sat16(element_z[element] + ((ranges[element] * height) >> 14)))
    return slope, tangent_x, tangent_z


def resample(tangent_x, tangent_z):
    span = tangent_x[ELEMENTS - 1] - tangent_x[0]
    step = trunc0(span * 256, 255)

    x, z = [], []
    j = 0
    for i in range(POINTS):
        point_x = sat16(tangent_x[0] + ((i * step) >> 8))
        while j < ELEMENTS - 2 and tangent_x[j + 1] <= point_x:
            j += 1

        width = tangent_x[j + 1] - tangent_x[j]
        if width <= 0:
            point_z = tangent_z[j]
        else:
            rise = (point_x - tangent_x[j]) * (tangent_z[j + 1] - tangent_z[j])
            point_z = sat16(tangent_z[j] + trunc0(rise, width))
        x.append(point_x)
        z.append(point_z)
    return x, z


def smooth(z):
    inner = [(z[i - 1] + 2 * z[i] + z[i + 1]) >> 2 for i in range(1, POINTS - 1)]
    return [z[0]] + inner + [z[POINTS - 1]]


def fit_surface(ranges, element_x, element_z):
    ranges = [int(value) for value in ranges]
    element_x = [int(value) for value in element_x]
    element_z = [int(value) for value in element_z]
    slope, tangent_x, tangent_z = tangent_points(ranges, element_x, element_z)
    x, z_raw = resample(tangent_x, tangent_z)
    return Profile(slope, tangent_x, tangent_z, x, z_raw, smooth(z_raw))


# ---------------------------------------------------------------------------
# CORDIC magnitude
# ---------------------------------------------------------------------------


def cordic_magnitude(dx, dz):
    dx = np.asarray(dx, dtype=np.int64)
    dz = np.asarray(dz, dtype=np.int64)
    check_range(dx, -(1 << 16), (1 << 16) - 1, "CORDIC dx")
    check_range(dz, -(1 << 16), (1 << 16) - 1, "CORDIC dz")

    x = np.abs(dx) << 2
    y = np.abs(dz) << 2
    for i in range(CORDIC_STEPS):
        x_shift = x >> i
        y_shift = y >> i
        rotate_down = y >= 0
        x, y = (np.where(rotate_down, x + y_shift, x - y_shift),
                np.where(rotate_down, y - x_shift, y + x_shift))

    # The hardware keeps 21 bits and would wrap silently, so an overflow
    # here means the operand limits above no longer hold.
    check_range(x, -(1 << (CORDIC_WIDTH - 1)), (1 << (CORDIC_WIDTH - 1)) - 1, "CORDIC x")
    check_range(y, -(1 << (CORDIC_WIDTH - 1)), (1 << (CORDIC_WIDTH - 1)) - 1, "CORDIC y")
    return x >> 2


# ---------------------------------------------------------------------------
# Fermat search
# ---------------------------------------------------------------------------


@dataclass
class Search:
    leg: np.ndarray
    wedge: np.ndarray
    minima: np.ndarray
    entry: np.ndarray


def fermat_search(profile_x, profile_z, focus_x, focus_z,
                  element_x, element_z, velocity_ratio):
    point_x = np.asarray(profile_x, dtype=np.int64)[None, :]
    point_z = np.asarray(profile_z, dtype=np.int64)[None, :]
    focus_x = np.asarray(focus_x, dtype=np.int64)[:, None]
    focus_z = np.asarray(focus_z, dtype=np.int64)[:, None]
    element_x = np.asarray(element_x, dtype=np.int64)[:, None]
    element_z = np.asarray(element_z, dtype=np.int64)[:, None]

    leg_gain = cordic_magnitude(point_x - focus_x, point_z - focus_z)
    leg = np.clip((leg_gain * int(velocity_ratio)) >> 14, 0, (1 << MAGNITUDE_BITS) - 1)
    wedge = cordic_magnitude(point_x - element_x, point_z - element_z)

    # Every element is searched at once: the lane count only orders the
    # work in hardware and never changes a minimum.
    path = wedge[None, :, :] + leg[:, None, :]
    check_range(path, 0, (1 << PATH_BITS) - 1, "path sum")
    return Search(leg, wedge, path.min(axis=2), path.argmin(axis=2))


# ---------------------------------------------------------------------------
# Law conversion
# ---------------------------------------------------------------------------


def convert_laws(minima, delay_scale):
    minima = np.asarray(minima, dtype=np.int64)
    reference = minima.max(axis=1, keepdims=True)
    scaled = ((reference - minima) * int(delay_scale) + (1 << 15)) >> 16
    return np.clip(scaled, 0, (1 << DELAY_BITS) - 1)


def law_stream(delays):
    return np.asarray(delays, dtype=np.int64).reshape(-1)


# ---------------------------------------------------------------------------
# Whole frame
# ---------------------------------------------------------------------------


@dataclass
class Frame:
    echoes: list
    ranges: list
    profile: Profile
    search: Search
    delays: np.ndarray

    @property
    def minima(self):
        return self.search.minima

    def laws(self):
        return law_stream(self.delays)


def run_frame(geometry, echo, velocity_ratio, range_scale, delay_scale):
    registers = {"velocity_ratio": velocity_ratio, "range_scale": range_scale,
                 "delay_scale": delay_scale}
    for name, value in registers.items():
        check_range(value, 0, (1 << REGISTER_BITS[name]) - 1, name)

    geometry = np.asarray(geometry, dtype=np.int64)
    if geometry.shape != (GEOMETRY_WORDS,):
        raise ValueError(f"geometry table holds {geometry.size} words, not {GEOMETRY_WORDS}")
    echo = np.asarray(echo, dtype=np.int64).reshape(ELEMENTS, SAMPLES)

    focus_x, focus_z = unpack_points(geometry[GEOMETRY_FOCUS:GEOMETRY_FOCUS + LAWS])
    element_x, element_z = unpack_points(geometry[GEOMETRY_ELEMENT:GEOMETRY_ELEMENT + ELEMENTS])
    window_starts = geometry[GEOMETRY_WINDOW:GEOMETRY_WINDOW + ELEMENTS] & 0xFFFF

    echoes = extract_ranges(echo, window_starts, range_scale)
    ranges = [item.range for item in echoes]
    profile = fit_surface(ranges, element_x, element_z)
    search = fermat_search(profile.x, profile.z, focus_x, focus_z,
                           element_x, element_z, velocity_ratio)
    delays = convert_laws(search.minima, delay_scale)
    return Frame(echoes, ranges, profile, search, delays)
