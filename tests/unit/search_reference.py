#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# search_reference.py   Stimulus and expected law words for the search testbench
# ---------------------------------------------------------------------------
import argparse
import random
from pathlib import Path

LAWS = 128
ELEMENTS = 64
POINTS = 256


def cordic(dx, dz):
    x = abs(dx) << 2
    y = abs(dz) << 2
    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return x >> 2


def sat_u(value, bits):
    return max(0, min(value, (1 << bits) - 1))


def split(word):
    x = (word >> 16) & 0xFFFF
    z = word & 0xFFFF
    return x - ((x & 0x8000) << 1), z - ((z & 0x8000) << 1)


def pack(x, z):
    return ((x & 0xFFFF) << 16) | (z & 0xFFFF)


def law_words(profile, geometry, velocity_ratio, delay_scale):
    points = [split(word) for word in profile]
    elements = [split(geometry[128 + e]) for e in range(ELEMENTS)]
    wedge = [[cordic(px - ex, pz - ez) for px, pz in points] for ex, ez in elements]
    writes = []
    for law in range(LAWS):
        fx, fz = split(geometry[law])
        leg = [sat_u((cordic(px - fx, pz - fz) * velocity_ratio) >> 14, 18) for px, pz in points]
        minima = [min(w + g for w, g in zip(row, leg)) for row in wedge]
        reference = max(minima)
        delays = [sat_u(((reference - m) * delay_scale + (1 << 15)) >> 16, 16) for m in minima]
        for word in range(16):
            address = ((law // 32) << 9) | ((law % 32) * 16 + word)
            data = sum(delays[4 * word + k] << (16 * k) for k in range(4))
            writes.append((address << 64) | data)
    return writes


def smooth_profile(rng):
    words = []
    for i in range(POINTS):
        x = -3200 + 25 * i
        z = 700 + rng.randint(-40, 40) + (i * (POINTS - 1 - i)) // 64
        words.append(pack(x, z))
    return words


def wild_profile(rng):
    return [rng.getrandbits(32) for _ in range(POINTS)]


def make_geometry(rng):
    focal = []
    for law in range(LAWS):
        if law % 4 == 3:
            focal.append(rng.getrandbits(32))
        else:
            focal.append(pack(rng.randint(-2600, 2600), rng.randint(1200, 4000)))
    elements = [pack(-2016 + 64 * e, -1800 + 12 * e) for e in range(ELEMENTS)]
    windows = [rng.getrandbits(32) for _ in range(256 - LAWS - ELEMENTS)]
    return focal + elements + windows


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--velocity-ratio", type=lambda text: int(text, 0), default=0x1000)
    parser.add_argument("--delay-scale", type=lambda text: int(text, 0), default=0x029072)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    profiles = [smooth_profile(rng), wild_profile(rng)]
    geometry = make_geometry(rng)

    args.folder.mkdir(parents=True, exist_ok=True)
    write_hex(args.folder / "settings.hex", [args.velocity_ratio, args.delay_scale], 8)
    write_hex(args.folder / "geometry.hex", geometry, 8)
    for bank, profile in enumerate(profiles):
        write_hex(args.folder / f"profile{bank}.hex", profile, 8)
        writes = law_words(profile, geometry, args.velocity_ratio, args.delay_scale)
        write_hex(args.folder / f"expected{bank}.hex", writes, 20)


if __name__ == "__main__":
    main()
