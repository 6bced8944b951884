# ---------------------------------------------------------------------------
# test_model.py   Unit tests of the reference model and case files
# ---------------------------------------------------------------------------

import math

import numpy as np
import pytest

import flp_model as model
import gen_cases
import physics_check
import scene

# ---------------------------------------------------------------------------
# Integer primitives
# ---------------------------------------------------------------------------


@pytest.mark.parametrize("numerator, denominator, expected", [
    (7, 2, 3), (-7, 2, -3), (7, -2, -3), (-7, -2, 3),
    (0, 5, 0), (-1, 64, 0), (6, 3, 2), (-6, 3, -2),
])
def test_trunc0_cases(numerator, denominator, expected):
    assert model.trunc0(numerator, denominator) == expected


def test_trunc0_matches_real_division():
    generator = np.random.RandomState(3)
    for numerator, denominator in zip(generator.randint(-10**7, 10**7, 2000),
                                      generator.randint(1, 5000, 2000)):
        numerator, denominator = int(numerator), int(denominator)
        assert model.trunc0(numerator, denominator) == int(numerator / denominator)


def test_floor_shift_of_negative_values():
    assert -1 >> 14 == -1
    assert -16385 >> 14 == -2
    assert (np.array([-1, -16384, -16385]) >> 14).tolist() == [-1, -1, -2]


def test_isqrt_floor():
    for gradient in (0, 1, 1000, 11585, 16383):
        value = (1 << 28) - gradient * gradient
        root = model.isqrt(value)
        assert root * root <= value < (root + 1) * (root + 1)
    assert model.isqrt(1 << 28) == 16384
    assert model.isqrt((1 << 28) - 16383 * 16383) == 181


def test_saturation_edges():
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768
    assert model.sat_u(-1, 15) == 0
    assert model.sat_u(32767, 15) == 32767
    assert model.sat_u(32768, 15) == 32767
    assert model.sat_u(1 << 20, 18) == (1 << 18) - 1


def test_geometry_word_round_trip():
    for x, z in ((0, 0), (-1, 1), (-32768, 32767), (1234, -4321)):
        word = model.pack_point(x, z)
        unpacked_x, unpacked_z = model.unpack_points([word])
        assert (int(unpacked_x[0]), int(unpacked_z[0])) == (x, z)


# ---------------------------------------------------------------------------
# CORDIC magnitude
# ---------------------------------------------------------------------------


def test_cordic_against_scaled_length():
    generator = np.random.RandomState(5)
    dx = generator.randint(-(1 << 16), 1 << 16, 100000)
    dz = generator.randint(-(1 << 16), 1 << 16, 100000)
    error = model.cordic_magnitude(dx, dz) - model.CORDIC_GAIN * np.hypot(dx, dz)
    assert np.abs(error).max() < 3.5


def test_cordic_short_vectors():
    dx, dz = np.meshgrid(np.arange(-300, 301, 7), np.arange(-300, 301, 11))
    error = model.cordic_magnitude(dx, dz) - model.CORDIC_GAIN * np.hypot(dx, dz)
    assert np.abs(error).max() < 3.5


def test_cordic_corners():
    assert int(model.cordic_magnitude(0, 0)) == 0
    corner = int(model.cordic_magnitude(-(1 << 16), -(1 << 16)))
    assert corner < 1 << model.MAGNITUDE_BITS
    assert corner == pytest.approx(model.CORDIC_GAIN * math.hypot(1 << 16, 1 << 16), abs=3.5)


def test_cordic_rejects_wide_operands():
    with pytest.raises(ValueError):
        model.cordic_magnitude(1 << 16, 0)


# ---------------------------------------------------------------------------
# Echo extraction
# ---------------------------------------------------------------------------


def window_with(values):
    samples = [0] * model.SAMPLES
    for index, value in values.items():
        samples[index] = value
    return samples


def test_extraction_peak_at_first_sample():
    echo = model.extract_echo(window_with({0: 900, 1: 800}), 100, 0x3C9F)
    assert (echo.peak, echo.offset, echo.time) == (0, 0, 100 * 64)


def test_extraction_peak_at_last_sample():
    echo = model.extract_echo(window_with({126: 800, 127: -900}), 100, 0x3C9F)
    assert (echo.peak, echo.offset, echo.time) == (127, 0, (100 + 127) * 64)


def test_extraction_empty_window():
    echo = model.extract_echo([0] * model.SAMPLES, 5, 0x3C9F)
    assert (echo.peak, echo.offset, echo.time) == (0, 0, 5 * 64)


def test_parabolic_offset_flat_top():
    assert model.parabolic_offset(500, 500, 500) == 0


def test_extraction_lowest_of_equal_peaks():
    echo = model.extract_echo(window_with({49: 100, 50: 200, 51: -200, 52: 100}), 0, 0x3C9F)
    assert echo.peak == 50
    assert echo.offset == 32


def test_extraction_offsets():
    symmetric = model.extract_echo(window_with({59: 300, 60: 1000, 61: 300}), 0, 0x3C9F)
    assert symmetric.offset == 0
    late = model.extract_echo(window_with({59: 300, 60: 1000, 61: 700}), 0, 0x3C9F)
    assert late.offset == model.trunc0(400 * 64, 2 * 1000)
    early = model.extract_echo(window_with({59: 700, 60: 1000, 61: 300}), 0, 0x3C9F)
    assert early.offset == -late.offset


def test_extraction_full_scale_negative():
    echo = model.extract_echo(window_with({30: 2047, 31: -2048, 32: 2047}), 0, 0x3C9F)
    assert echo.peak == 31
    assert echo.offset == 0


def test_range_saturation():
    echo = model.extract_echo(window_with({60: 1000}), 0xFFFF, 0xFFFF)
    assert echo.range == (1 << model.RANGE_BITS) - 1


def test_range_formula():
    echo = model.extract_echo(window_with({59: 300, 60: 1000, 61: 700}), 2600, 0x3C9F)
    assert echo.range == (echo.time * 0x3C9F) >> 21


# ---------------------------------------------------------------------------
# Surface fit
# ---------------------------------------------------------------------------


ELEMENT_X = [round((element - 31.5) * 38.4) for element in range(model.ELEMENTS)]
ELEMENT_Z = [0] * model.ELEMENTS


def test_fit_of_flat_ranges():
    profile = model.fit_surface([1280] * model.ELEMENTS, ELEMENT_X, ELEMENT_Z)
    assert profile.slope == [0] * model.ELEMENTS
    assert profile.tangent_x == ELEMENT_X
    assert profile.z == [1280] * model.POINTS


def test_fit_slope_clamp_and_reversed_elements():
    ranges = [0] * 32 + [30000] * 32
    profile = model.fit_surface(ranges, ELEMENT_X, ELEMENT_Z)
    assert max(profile.slope) == 16383
    reversed_profile = model.fit_surface(ranges, ELEMENT_X[::-1], ELEMENT_Z)
    assert reversed_profile.slope == [0] * model.ELEMENTS


def test_resampling_monotonic():
    tangent_x = [-1000 + 40 * element for element in range(model.ELEMENTS)]
    tangent_z = [1200 + 3 * element for element in range(model.ELEMENTS)]
    x, z = model.resample(tangent_x, tangent_z)

    span = tangent_x[-1] - tangent_x[0]
    step = model.trunc0(span * 256, 255)
    assert x[0] == tangent_x[0]
    assert all(later >= earlier for earlier, later in zip(x, x[1:]))
    assert x[-1] == tangent_x[0] + ((255 * step) >> 8)
    assert x[-1] <= tangent_x[-1]
    for point_x, point_z in zip(x, z):
        exact = 1200 + 3 * (point_x - tangent_x[0]) / 40
        assert 0 <= exact - point_z < 1


def test_smoothing_keeps_ends():
    z = [0, 8, 0, 8, 0] + [4] * (model.POINTS - 5)
    smoothed = model.smooth(z)
    assert smoothed[0] == 0 and smoothed[-1] == 4
    assert smoothed[1] == (0 + 16 + 0) >> 2
    assert smoothed[2] == (8 + 0 + 8) >> 2


def test_smoothing_floor_of_negative_sum():
    smoothed = model.smooth([-1] * 3 + [0] * (model.POINTS - 3))
    assert smoothed[2] == (-1 - 2 + 0) >> 2 == -1


# ---------------------------------------------------------------------------
# Search and law conversion
# ---------------------------------------------------------------------------


def test_leg_saturation():
    search = model.fermat_search([30000] * model.POINTS, [30000] * model.POINTS,
                                 [-30000] * model.LAWS, [-30000] * model.LAWS,
                                 ELEMENT_X, ELEMENT_Z, 0xFFFF)
    assert search.leg.max() == (1 << model.MAGNITUDE_BITS) - 1


def test_law_rounding_and_reference():
    minima = np.array([[1000, 999, 990, 1000] + [1000] * 60] * model.LAWS)
    delays = model.convert_laws(minima, 0x02907D)
    assert delays[0, 0] == 0
    assert delays[0, 1] == (0x02907D + (1 << 15)) >> 16
    assert delays[0, 2] == (10 * 0x02907D + (1 << 15)) >> 16


def test_delay_saturation():
    minima = np.zeros((model.LAWS, model.ELEMENTS), dtype=np.int64)
    minima[:, 0] = (1 << model.PATH_BITS) - 1
    delays = model.convert_laws(minima, (1 << 24) - 1)
    assert delays[0, 1] == (1 << model.DELAY_BITS) - 1
    assert delays[0, 0] == 0


# ---------------------------------------------------------------------------
# Physics and case files
# ---------------------------------------------------------------------------


def test_physics_check_passes():
    assert physics_check.check(verbose=False)


def test_physics_check_sees_gain_on_one_leg():
    assert not physics_check.check(leg_scale=1.0 / model.CORDIC_GAIN, verbose=False)


def read_folder(folder):
    return {name: (folder / name).read_bytes() for name in gen_cases.FORMATS}


def test_generation_is_deterministic(tmp_path):
    for name in scene.SCENES:
        gen_cases.write_case(name, tmp_path / "first")
        gen_cases.write_case(name, tmp_path / "second")
        assert read_folder(tmp_path / "first" / name) == read_folder(tmp_path / "second" / name)


def test_committed_cases_are_current(tmp_path):
    for name in scene.SCENES:
        gen_cases.write_case(name, tmp_path)
        assert read_folder(gen_cases.DEFAULT_OUT / name) == read_folder(tmp_path / name), \
            f"tests/cases/{name} differs from the generator, run make cases"


@pytest.mark.parametrize("name", list(scene.SCENES))
def test_expected_files_follow_from_inputs(name):
    folder = gen_cases.DEFAULT_OUT / name
    geometry = gen_cases.read_hex(folder / "geometry.hex")
    echo = gen_cases.read_hex(folder / "echo.hex", bits=12)
    velocity_ratio, range_scale, delay_scale = gen_cases.read_hex(folder / "config.hex")
    frame = model.run_frame(geometry, echo, velocity_ratio, range_scale, delay_scale)

    assert gen_cases.read_hex(folder / "ranges.hex") == frame.ranges
    assert gen_cases.read_hex(folder / "profile.hex") == frame.profile.words()
    assert gen_cases.read_hex(folder / "minima.hex") == frame.minima.reshape(-1).tolist()
    assert gen_cases.read_hex(folder / "laws.hex") == frame.laws().tolist()


@pytest.mark.parametrize("name", list(scene.SCENES))
def test_peaks_inside_window(name):
    inputs = scene.build(scene.SCENES[name])
    frame = model.run_frame(inputs.geometry, inputs.echo, **inputs.registers)
    peaks = [echo.peak for echo in frame.echoes]
    assert 0 < min(peaks) and max(peaks) < model.SAMPLES - 1
    assert np.abs(inputs.echo).max() < 2047
