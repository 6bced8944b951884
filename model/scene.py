# ---------------------------------------------------------------------------
# scene.py   Synthetic array, surface and echo scenes
# ---------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

from flp_model import (CORDIC_GAIN, ELEMENTS, GEOMETRY_ELEMENT, GEOMETRY_WINDOW,
                       GEOMETRY_WORDS, LAWS, SAMPLES,
                       pack_point)

# ---------------------------------------------------------------------------
# Units and acquisition
# ---------------------------------------------------------------------------

POSITION_LSB_MM   = 1.0 / 64.0
SAMPLE_PERIOD_US  = 0.01
DELAY_LSB_US      = 0.0025
PITCH_MM          = 0.6
PULSE_MHZ         = 5.0
PULSE_SIGMA_US    = 0.1
FULL_SCALE        = 2047


# ---------------------------------------------------------------------------
# Surfaces
# ---------------------------------------------------------------------------


@dataclass(frozen=True)
class Surface:
    kind: str
    depth_mm: float = 20.0
    tilt_deg: float = 0.0
    radius_mm: float = 0.0

    def depth(self, x_mm):
        x_mm = np.asarray(x_mm, dtype=float)
        if self.kind == "flat":
            return np.full_like(x_mm, self.depth_mm)
        if self.kind == "tilted":
            return self.depth_mm + x_mm * math.tan(math.radians(self.tilt_deg))
        if self.kind == "convex":
            centre = self.depth_mm + self.radius_mm
            return centre - np.sqrt(self.radius_mm ** 2 - x_mm ** 2)
        if self.kind == "concave":
            centre = self.depth_mm - self.radius_mm
            return centre + np.sqrt(self.radius_mm ** 2 - x_mm ** 2)
        raise ValueError(f"unknown surface {self.kind}")

    def distance(self, x_mm, z_mm):
        # Shortest distance from a point in the couplant, which is the
        # normal-incidence pulse-echo path.
        x_mm = np.asarray(x_mm, dtype=float)
        z_mm = np.asarray(z_mm, dtype=float)
        if self.kind == "flat":
            return self.depth_mm - z_mm
        if self.kind == "tilted":
            angle = math.radians(self.tilt_deg)
            return (self.depth_mm - z_mm) * math.cos(angle) + x_mm * math.sin(angle)
        if self.kind == "convex":
            centre = self.depth_mm + self.radius_mm
            return np.hypot(x_mm, centre - z_mm) - self.radius_mm
        if self.kind == "concave":
            centre = self.depth_mm - self.radius_mm
            return self.radius_mm - np.hypot(x_mm, z_mm - centre)
        raise ValueError(f"unknown surface {self.kind}")


# ---------------------------------------------------------------------------
# Scene definitions
# ---------------------------------------------------------------------------


@dataclass(frozen=True)
class Scene:
    name: str
    surface: Surface
    focus: str
    focus_first: float
    focus_last: float
    focus_distance_mm: float = 0.0
    focus_x_mm: float = 0.0
    couplant_mm_us: float = 1.48
    part_mm_us: float = 5.92
    noise_lsb: float = 3.0
    seed: int = 1


SCENES = {
    "flat": Scene("flat", Surface("flat"), focus="sector",
                  focus_first=-40.0, focus_last=40.0, focus_distance_mm=25.0,
                  seed=11),
    "curved": Scene("curved", Surface("convex", radius_mm=60.0), focus="sector",
                    focus_first=-30.0, focus_last=30.0, focus_distance_mm=15.0,
                    seed=12),
    "tilted": Scene("tilted", Surface("tilted", tilt_deg=5.0), focus="depth",
                    focus_first=3.0, focus_last=40.0, focus_x_mm=5.0,
                    seed=13),
    "concave": Scene("concave", Surface("concave", radius_mm=80.0), focus="sector",
                     focus_first=-35.0, focus_last=35.0, focus_distance_mm=20.0,
                     seed=14),
    "flat_shear": Scene("flat_shear", Surface("flat"), focus="sector",
                        focus_first=-40.0, focus_last=40.0, focus_distance_mm=25.0,
                        part_mm_us=3.23, seed=11),
}


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------


def registers(scene):
    c1 = scene.couplant_mm_us
    ratio = c1 / scene.part_mm_us
    range_scale = c1 * SAMPLE_PERIOD_US / 2.0 / POSITION_LSB_MM
    delay_scale = POSITION_LSB_MM / (CORDIC_GAIN * c1 * DELAY_LSB_US)
    return {
        "velocity_ratio": round(ratio * (1 << 14)),
        "range_scale": round(range_scale * (1 << 15)),
        "delay_scale": round(delay_scale * (1 << 16)),
    }


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------


def to_lsb(mm):
    return np.rint(np.asarray(mm, dtype=float) / POSITION_LSB_MM).astype(np.int64)


def element_positions():
    x = to_lsb((np.arange(ELEMENTS) - (ELEMENTS - 1) / 2.0) * PITCH_MM)
    return x, np.zeros(ELEMENTS, dtype=np.int64)


def focal_points(scene):
    fraction = np.arange(LAWS) / (LAWS - 1)
    value = scene.focus_first + (scene.focus_last - scene.focus_first) * fraction
    if scene.focus == "sector":
        angle = np.radians(value)
        origin_z = float(scene.surface.depth(0.0))
        x_mm = scene.focus_distance_mm * np.sin(angle)
        z_mm = origin_z + scene.focus_distance_mm * np.cos(angle)
    elif scene.focus == "depth":
        x_mm = np.full(LAWS, scene.focus_x_mm)
        z_mm = scene.surface.depth(scene.focus_x_mm) + value
    else:
        raise ValueError(f"unknown focal layout {scene.focus}")
    return to_lsb(x_mm), to_lsb(z_mm)


# ---------------------------------------------------------------------------
# Echo windows
# ---------------------------------------------------------------------------


def echo_times(scene, element_x, element_z):
    distance = scene.surface.distance(element_x * POSITION_LSB_MM,
                                      element_z * POSITION_LSB_MM)
    return 2.0 * distance / scene.couplant_mm_us / SAMPLE_PERIOD_US


def peak_targets():
    # Peaks are spread over samples 40 to 87 so that the extractor sees
    # every window position, not only the centre.
    return 40 + (17 * np.arange(ELEMENTS)) % 48


def window_starts(times):
    return np.floor(times).astype(np.int64) - peak_targets()


def echo_samples(scene, times, starts):
    element = np.arange(ELEMENTS)
    amplitude = 1300.0 + 400.0 * np.cos(np.pi * (element - (ELEMENTS - 1) / 2.0) / ELEMENTS)
    arrival = (starts[:, None] + np.arange(SAMPLES)[None, :] - times[:, None]) * SAMPLE_PERIOD_US

    # The carrier is a sine shifted by a quarter period, so that the largest
    # lobe sits on the arrival time and the peak picker reports it.
    envelope = np.exp(-0.5 * (arrival / PULSE_SIGMA_US) ** 2)
    carrier = np.sin(2.0 * np.pi * PULSE_MHZ * arrival + np.pi / 2.0)
    signal = amplitude[:, None] * envelope * carrier

    # The legacy generator is used because its stream is frozen across
    # NumPy releases, so the committed cases regenerate exactly.
    if scene.noise_lsb > 0.0:
        noise = np.random.RandomState(scene.seed).normal(0.0, scene.noise_lsb, signal.shape)
        signal = signal + noise
    return np.clip(np.rint(signal), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


# ---------------------------------------------------------------------------
# Scene assembly
# ---------------------------------------------------------------------------


@dataclass
class Inputs:
    scene: Scene
    geometry: np.ndarray
    echo: np.ndarray
    registers: dict
    element_x: np.ndarray
    element_z: np.ndarray
    focus_x: np.ndarray
    focus_z: np.ndarray
    times: np.ndarray
    starts: np.ndarray


def build(scene):
    element_x, element_z = element_positions()
    focus_x, focus_z = focal_points(scene)
    times = echo_times(scene, element_x, element_z)
    starts = window_starts(times)
    if starts.min() < 0 or starts.max() > 0xFFFF:
        raise ValueError(f"{scene.name}: window start outside 16 bits")

    geometry = np.zeros(GEOMETRY_WORDS, dtype=np.int64)
    geometry[0:LAWS] = [pack_point(x, z) for x, z in zip(focus_x, focus_z)]
    geometry[GEOMETRY_ELEMENT:GEOMETRY_ELEMENT + ELEMENTS] = [pack_point(x, z) for x, z in zip(element_x, element_z)]
    geometry[GEOMETRY_WINDOW:GEOMETRY_WINDOW + ELEMENTS] = starts

    return Inputs(scene, geometry, echo_samples(scene, times, starts), registers(scene),
                  element_x, element_z, focus_x, focus_z, times, starts)
