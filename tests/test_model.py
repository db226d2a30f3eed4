import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import acq_model as model  # noqa: E402

CASE_NAMES = ["workload", "small", "tiny", "centre", "strong", "delay", "tie", "malformed", "lobe", "sweep"]


# ROUNDING

@pytest.mark.parametrize("value, shift, expected", [
    (0, 3, 0),
    (5, 0, 5),
    (-5, 0, -5),
    (1, 1, 1),
    (-1, 1, -1),
    (3, 1, 2),
    (-3, 1, -2),
    (1, 2, 0),
    (-1, 2, 0),
    (2, 2, 1),
    (-2, 2, -1),
    (32639, 8, 127),
    (32640, 8, 128),
    (-32640, 8, -128),
    (8191, 14, 0),
    (8192, 14, 1),
    (-8192, 14, -1),
])
def test_rnd(value, shift, expected):
    assert model.rnd(value, shift) == expected


def test_rnd_array_matches_scalar():
    values = np.arange(-1000, 1001, dtype=np.int64)
    for shift in range(0, 6):
        expected = [model.rnd(int(value), shift) for value in values]
        assert model.rnd(values, shift).tolist() == expected


def test_sat():
    assert model.sat(32768) == 32767
    assert model.sat(-32768) == -32767
    assert model.sat(-32767) == -32767
    assert model.sat(np.array([46340, -46340, 12])).tolist() == [32767, -32767, 12]


# BUTTERFLY CASES OF R5

def test_opposite_diagonal_saturates_without_wrap():
    a = (16384, 16384)
    b = (-16384, -16384)
    unsaturated = model.butterfly_unsaturated(*a, *b, 512, 0)
    assert [int(value) for value in unsaturated] == [0, 0, 46340, 0]
    assert model.butterfly(a, b, 512, 0) == ((0, 0), (32767, 0))
    assert model.butterfly(a, b, 512, 0, inverse=True) == ((0, 0), (0, 32767))


def test_opposite_diagonal_with_halving():
    a = (16384, 16384)
    b = (-16384, -16384)
    assert model.butterfly(a, b, 512, 1) == ((0, 0), (23170, 0))


def test_sum_saturates():
    a = (16384, 0)
    b = (16384, 0)
    assert model.butterfly(a, b, 0, 0) == ((32767, 0), (0, 0))
    assert model.butterfly(a, b, 0, 1) == ((16384, 0), (0, 0))
    assert model.butterfly(a, (-16384, 0), 0, 0) == ((0, 0), (32767, 0))


def test_halving_rounds_once():
    a = (7, 0)
    b = (0, 0)
    assert model.butterfly(a, b, 512, 1, inverse=True) == ((4, 0), (2, 2))
    assert model.butterfly(a, b, 512, 1) == ((4, 0), (2, -2))
    assert model.rnd(model.rnd(7 * 11585, 14), 1) == 3


def test_code_quantizer_clamps_before_conjugation():
    code_i, code_q = model.quantize_code(np.array([32640, -32640, 32639, -32767]),
                                         np.array([-32640, 32640, 0, -32767]))
    assert code_i.tolist() == [127, -127, 127, -127]
    assert code_q.tolist() == [127, -127, 0, 127]


# C/A CODE

@pytest.mark.parametrize("prn, octal", [
    (1, "1440"), (2, "1620"), (5, "1133"), (10, "1504"),
    (17, "1156"), (23, "1063"), (29, "1127"), (32, "1712"),
])
def test_first_ten_chips(prn, octal):
    assert model.first_chips_octal(prn) == octal


@pytest.mark.parametrize("prn", [1, 9, 32])
def test_autocorrelation_values(prn):
    chips = 1 - 2 * np.array(model.ca_code(prn))
    values = {int(np.dot(chips, np.roll(chips, lag))) for lag in range(model.CHIPS)}
    assert values == {-65, -1, 63, 1023}


def test_code_sampling():
    chips = model.ca_code(4)
    samples = model.code_samples(4)
    assert samples[0] == chips[0]
    assert samples[2] == chips[0]
    assert samples[3] == chips[1]
    assert samples[2047] == chips[1022]


# TWIDDLES

def test_twiddle_table():
    quarter = model.quarter_wave()
    assert len(quarter) == 1025
    assert (model.COS[0], model.SIN[0]) == (16384, 0)
    assert (model.COS[512], model.SIN[512]) == (11585, 11585)
    assert (model.COS[1024], model.SIN[1024]) == (0, 16384)
    for index in range(1, 2048):
        assert model.COS[index] == -model.COS[2048 - index]
        assert model.SIN[index] == model.SIN[2048 - index]
    for index in range(1025):
        assert model.COS[index] == model.SIN[1024 - index]


def test_twiddle_table_matches_direct_rounding():
    for index in range(2048):
        angle = 2 * math.pi * index / 4096
        assert model.COS[index] == model.round_half_away(16384 * math.cos(angle))
        assert model.SIN[index] == model.round_half_away(16384 * math.sin(angle))


# SAMPLES

def test_sample_decoding():
    assert model.decode_sample(0b0001) == (1, 3)
    assert model.decode_sample(0b1011) == (-1, -3)
    load_i, load_q = model.load_snapshot([0b0110, 0b1100])
    assert load_i.tolist() == [3072, -3072]
    assert load_q.tolist() == [-1024, 1024]


def test_rotated_load():
    samples = np.random.default_rng(3).integers(0, 16, model.POINTS)
    plain_i, plain_q = model.load_snapshot(samples)
    load_i, load_q = model.load_snapshot(samples, rotate=True)
    assert (load_i[0], load_q[0]) == (plain_i[0], plain_q[0])
    turn = np.exp(-2j * np.pi * np.arange(model.POINTS) / 4096)
    exact = (plain_i + 1j * plain_q) * turn
    assert np.max(np.abs(load_i - exact.real)) <= 1.5
    assert np.max(np.abs(load_q - exact.imag)) <= 1.5


# TRANSFORM

def small_input(seed):
    generator = np.random.default_rng(seed)
    return (generator.integers(-300, 301, model.POINTS),
            generator.integers(-300, 301, model.POINTS))


@pytest.mark.parametrize("inverse", [False, True])
def test_transform_against_numpy(inverse):
    value_i, value_q = small_input(7)
    result = model.transform(value_i, value_q, inverse=inverse)
    output_i, output_q = result.natural()
    scaled = (output_i + 1j * output_q) * 2.0 ** result.exponent
    signal = value_i + 1j * value_q
    reference = np.fft.ifft(signal) * model.POINTS if inverse else np.fft.fft(signal)
    error = np.abs(scaled - reference)
    assert np.sqrt(np.mean(error ** 2)) < 0.01 * np.sqrt(np.mean(np.abs(reference) ** 2))
    assert np.max(error) < 2.0 ** result.exponent * 40


def test_transform_of_impulse_is_exact():
    value_i = np.zeros(model.POINTS, dtype=np.int64)
    value_q = np.zeros(model.POINTS, dtype=np.int64)
    value_i[0] = 1000
    value_q[0] = -700
    result = model.transform(value_i, value_q)
    assert result.exponent == 0
    assert np.all(result.i == 1000) and np.all(result.q == -700)


def test_transform_halves_when_size_exceeds_limit():
    value_i = np.full(model.POINTS, 3072, dtype=np.int64)
    value_q = np.full(model.POINTS, 3072, dtype=np.int64)
    result = model.transform(value_i, value_q)
    assert result.halved == [0, 0] + [1] * 9
    assert (result.i[0], result.q[0]) == (12288, 12288)


# PEAK

def test_peak_tie_takes_lower_phase():
    magnitude = np.zeros(model.POINTS, dtype=np.int64)
    magnitude[700] = 50
    magnitude[300] = 50
    magnitude[1000] = 20
    assert model.peak(magnitude) == (50, 50, 300)


def test_peak_excludes_main_lobe():
    magnitude = np.zeros(model.POINTS, dtype=np.int64)
    magnitude[98:103] = [900, 750, 1000, 1000, 600]
    magnitude[103] = 250
    magnitude[500] = 200
    assert model.peak(magnitude) == (1000, 250, 100)


def test_peak_distance_is_circular():
    magnitude = np.zeros(model.POINTS, dtype=np.int64)
    magnitude[1] = 1000
    magnitude[2047] = 800
    magnitude[2046] = 700
    magnitude[4] = 650
    assert model.peak(magnitude) == (1000, 700, 1)
    magnitude[:] = 0
    magnitude[2047] = 1000
    magnitude[1] = 900
    magnitude[2] = 100
    assert model.peak(magnitude) == (1000, 100, 2047)


# REQUESTS AND RESULTS

@pytest.mark.parametrize("request_word", [
    model.encode_request(0, 1, 0),
    model.encode_request(33, 1, 0),
    model.encode_request(1, 0, 0),
    model.encode_request(30, 4, 0),
    model.encode_request(1, 33, 0),
    model.encode_request(1, 1, 7),
])
def test_malformed_request(request_word):
    samples = np.zeros(model.POINTS, dtype=np.int64)
    assert model.search(samples, request_word, 1) == [0xC000000000000000]


def test_reserved_request_bits_are_ignored():
    request_word = model.encode_request(5, 2, 6)
    assert model.decode_request(request_word | 0xFFF8C0C0) == model.decode_request(request_word)


def test_hypothesis_order():
    request = model.decode_request(model.encode_request(7, 2, 1))
    order = model.hypothesis_order(request, model.encode_config(True, -3))
    dopplers = [2 * shift + int(rotated) for _, shift, rotated in order]
    assert dopplers == [-8, -6, -4, -7, -5] * 2
    assert [prn for prn, _, _ in order] == [7] * 5 + [8] * 5
    order = model.hypothesis_order(request, model.encode_config(False, -3))
    assert [2 * shift for _, shift, _ in order] == [-8, -6, -4] * 2
    single = model.decode_request(model.encode_request(3, 1, 0))
    assert model.hypothesis_order(single, 1) == [(3, 0, False)]


def test_result_packing():
    word = model.pack_result(40000, 1234, 2047, 33, 32, -28, last=True)
    assert model.unpack_result(word) == {
        "best": 40000, "second": 1234, "code_phase": 2047, "exponent": 33,
        "prn": 32, "doppler": -28, "error": False, "last": True,
    }
    assert (word >> 54) & 0x3F == 0b100100
    assert (word >> 60) & 0x3 == 0


# GENERATED CASES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/make_cases.py")
    return [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    folder = ROOT / "tests" / "cases" / name
    samples = read_hex(folder / "samples.hex")
    request, config = read_hex(folder / "setup.hex")
    results = read_hex(folder / "results.hex")
    assert len(samples) == model.POINTS
    assert read_hex(folder / "count.hex") == [len(results)]
    assert model.search(samples, request, config) == results
    assert [bool(word >> 63) for word in results] == [False] * (len(results) - 1) + [True]
