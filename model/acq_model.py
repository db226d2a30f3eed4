import math
from dataclasses import dataclass, field

import numpy as np

POINTS = 2048
STAGES = 11
CHIPS = 1023
SAMPLE_SCALE = 1024
CHIP_LEVEL = 8192
TWIDDLE_ONE = 16384
TWIDDLE_SHIFT = 14
SIZE_LIMIT = 1 << 14
FULL_SCALE = 32767
CODE_SHIFT = 8
CODE_LIMIT = 127
PRODUCT_SHIFT = 8
ROTATION_SHIFT = 4

# IS-GPS-200, table 3-Ia, G2 phase selector of PRN 1 to 32
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

# sign and magnitude, sign in the upper bit
COMPONENT_VALUE = np.array([1, 3, -1, -3], dtype=np.int64)

ERROR_BIT = 1 << 62
LAST_BIT = 1 << 63


# ROUNDING

def rnd(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    if isinstance(value, np.ndarray):
        return np.where(value < 0, -magnitude, magnitude)
    return -magnitude if value < 0 else magnitude


def clamp(value, limit):
    if isinstance(value, np.ndarray):
        return np.clip(value, -limit, limit)
    return max(-limit, min(limit, value))


def sat(value):
    return clamp(value, FULL_SCALE)


def size(value_i, value_q):
    return abs(value_i) + abs(value_q)


# TWIDDLES

def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def quarter_wave():
    return [round_half_away(TWIDDLE_ONE * math.sin(2 * math.pi * index / 4096))
            for index in range(1025)]


def twiddle_table():
    quarter = quarter_wave()
    cos_values = np.empty(POINTS, dtype=np.int64)
    sin_values = np.empty(POINTS, dtype=np.int64)
    for index in range(POINTS):
        if index <= 1024:
            cos_values[index] = quarter[1024 - index]
            sin_values[index] = quarter[index]
        else:
            cos_values[index] = -quarter[index - 1024]
            sin_values[index] = quarter[2048 - index]
    return cos_values, sin_values


COS, SIN = twiddle_table()


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = np.array([bit_reverse(position) for position in range(POINTS)], dtype=np.int64)


# C/A CODE

def ca_code(prn):
    first, second = G2_TAPS[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(CHIPS):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    return chips


def first_chips_octal(prn, count=10):
    value = 0
    for chip in ca_code(prn)[:count]:
        value = (value << 1) | chip
    return format(value, "o")


def code_samples(prn):
    chips = ca_code(prn)
    return np.array([chips[(CHIPS * n) >> 11] for n in range(POINTS)], dtype=np.int64)


# LOADS

def decode_sample(code):
    return int(COMPONENT_VALUE[(code >> 2) & 3]), int(COMPONENT_VALUE[code & 3])


def load_snapshot(samples, rotate=False):
    codes = np.asarray(samples, dtype=np.int64) & 0xF
    value_i = COMPONENT_VALUE[codes >> 2]
    value_q = COMPONENT_VALUE[codes & 3]
    if not rotate:
        return SAMPLE_SCALE * value_i, SAMPLE_SCALE * value_q

    # sample n turns by exp(-j 2 pi n / 4096), so table index n
    load_i = rnd(value_i * COS + value_q * SIN, ROTATION_SHIFT)
    load_q = rnd(value_q * COS - value_i * SIN, ROTATION_SHIFT)
    return load_i, load_q


def load_code(prn):
    chips = code_samples(prn)
    load_i = np.where(chips == 0, CHIP_LEVEL, -CHIP_LEVEL).astype(np.int64)
    return load_i, np.zeros(POINTS, dtype=np.int64)


# BUTTERFLY

def butterfly_unsaturated(a_i, a_q, b_i, b_q, index, halve, inverse=False):
    cos = COS[index]
    sin = SIN[index]
    sum_i = a_i + b_i
    sum_q = a_q + b_q
    diff_i = a_i - b_i
    diff_q = a_q - b_q
    if inverse:
        product_i = diff_i * cos - diff_q * sin
        product_q = diff_q * cos + diff_i * sin
    else:
        product_i = diff_i * cos + diff_q * sin
        product_q = diff_q * cos - diff_i * sin
    return (rnd(sum_i, halve), rnd(sum_q, halve),
            rnd(product_i, TWIDDLE_SHIFT + halve), rnd(product_q, TWIDDLE_SHIFT + halve))


def butterfly(a, b, index, halve, inverse=False):
    outputs = butterfly_unsaturated(int(a[0]), int(a[1]), int(b[0]), int(b[1]),
                                    index, halve, inverse)
    a_i, a_q, b_i, b_q = (int(sat(value)) for value in outputs)
    return (a_i, a_q), (b_i, b_q)


# TRANSFORM

@dataclass
class Transform:
    i: np.ndarray                # position order
    q: np.ndarray
    halved: list = field(default_factory=list)
    saturated: list = field(default_factory=list)

    @property
    def exponent(self):
        return sum(self.halved)

    def natural(self):
        return self.i[BITREV], self.q[BITREV]


def halve_next(value_i, value_q):
    return int(np.max(size(value_i, value_q)) > SIZE_LIMIT)


def transform(value_i, value_q, inverse=False):
    value_i = np.array(value_i, dtype=np.int64)
    value_q = np.array(value_q, dtype=np.int64)
    result = Transform(value_i, value_q)

    # the load or the multiply pass decides stage 0
    halve = halve_next(value_i, value_q)
    for stage in range(STAGES):
        span = 1024 >> stage
        block_i = value_i.reshape(-1, 2, span)
        block_q = value_q.reshape(-1, 2, span)
        index = np.arange(span, dtype=np.int64) << (stage + 1)
        outputs = butterfly_unsaturated(block_i[:, 0], block_q[:, 0],
                                        block_i[:, 1], block_q[:, 1],
                                        index, halve, inverse)
        result.halved.append(halve)
        result.saturated.append(sum(int(np.count_nonzero(np.abs(value) > FULL_SCALE))
                                    for value in outputs))
        a_i, a_q, b_i, b_q = (sat(value) for value in outputs)
        value_i = np.stack((a_i, b_i), axis=1).reshape(-1)
        value_q = np.stack((a_q, b_q), axis=1).reshape(-1)
        halve = halve_next(value_i, value_q)

    result.i = value_i
    result.q = value_q
    return result


# CODE SPECTRUM

def quantize_code(value_i, value_q):
    code_i = clamp(rnd(value_i, CODE_SHIFT), CODE_LIMIT)
    code_q = clamp(rnd(value_q, CODE_SHIFT), CODE_LIMIT)
    return code_i, -code_q


def code_spectrum(prn):
    spectrum = transform(*load_code(prn))
    code_i, code_q = quantize_code(*spectrum.natural())
    return code_i, code_q, spectrum


# MULTIPLY PASS

def multiply(spectrum_i, spectrum_q, code_i, code_q, shift):
    x_i = np.roll(spectrum_i, -shift)
    x_q = np.roll(spectrum_q, -shift)
    product_i = rnd(x_i * code_i - x_q * code_q, PRODUCT_SHIFT)
    product_q = rnd(x_i * code_q + x_q * code_i, PRODUCT_SHIFT)
    saturated = int(np.count_nonzero(np.abs(product_i) > FULL_SCALE)
                    + np.count_nonzero(np.abs(product_q) > FULL_SCALE))
    return sat(product_i), sat(product_q), saturated


# PEAK

def circular_distance(phase, other):
    distance = (np.asarray(other) - phase) % POINTS
    return np.minimum(distance, POINTS - distance)


def peak(magnitude):
    magnitude = np.asarray(magnitude, dtype=np.int64)
    best_phase = int(np.argmax(magnitude))
    outside = circular_distance(best_phase, np.arange(len(magnitude))) > 2
    return int(magnitude[best_phase]), int(np.max(magnitude[outside])), best_phase


# REQUEST, CONFIGURATION AND RESULT WORDS

@dataclass
class Request:
    first_prn: int
    prn_count: int
    half_width: int

    @property
    def well_formed(self):
        return (1 <= self.first_prn <= 32 and 1 <= self.prn_count <= 32
                and self.first_prn + self.prn_count - 1 <= 32
                and self.half_width <= 6)


def decode_request(word):
    return Request(word & 0x3F, (word >> 8) & 0x3F, (word >> 16) & 0x7)


def encode_request(first_prn, prn_count, half_width):
    return (first_prn & 0x3F) | ((prn_count & 0x3F) << 8) | ((half_width & 0x7) << 16)


def decode_config(word):
    centre = (word >> 8) & 0xF
    if centre >= 8:
        centre -= 16
    return bool(word & 1), centre


def encode_config(half_bin_enable, centre):
    return int(half_bin_enable) | ((centre & 0xF) << 8)


def pack_result(best, second, code_phase, exponent, prn, doppler, error=False, last=False):
    word = (best & 0xFFFF) | ((second & 0xFFFF) << 16) | ((code_phase & 0x7FF) << 32)
    word |= ((exponent & 0x3F) << 43) | (((prn - 1) & 0x1F) << 49) | ((doppler & 0x3F) << 54)
    if error:
        word |= ERROR_BIT
    if last:
        word |= LAST_BIT
    return word


def unpack_result(word):
    doppler = (word >> 54) & 0x3F
    if doppler >= 32:
        doppler -= 64
    return {
        "best": word & 0xFFFF,
        "second": (word >> 16) & 0xFFFF,
        "code_phase": (word >> 32) & 0x7FF,
        "exponent": (word >> 43) & 0x3F,
        "prn": ((word >> 49) & 0x1F) + 1,
        "doppler": doppler,
        "error": bool(word & ERROR_BIT),
        "last": bool(word & LAST_BIT),
    }


MALFORMED_RESULT = ERROR_BIT | LAST_BIT


# SEARCH

@dataclass
class Hypothesis:
    prn: int
    shift: int
    rotated: bool
    best: int
    second: int
    code_phase: int
    exponent: int
    magnitude: np.ndarray
    spectrum: Transform
    code: Transform
    inverse: Transform
    product_saturated: int
    last: bool = False

    @property
    def doppler(self):
        return 2 * self.shift + int(self.rotated)

    @property
    def scaled_best(self):
        return self.best << self.exponent

    @property
    def word(self):
        return pack_result(self.best, self.second, self.code_phase, self.exponent,
                           self.prn, self.doppler, last=self.last)


def hypothesis_order(request, config_word):
    half_bin_enable, centre = decode_config(config_word)
    width = request.half_width
    order = []
    for prn in range(request.first_prn, request.first_prn + request.prn_count):
        for shift in range(centre - width, centre + width + 1):
            order.append((prn, shift, False))
        if half_bin_enable and width > 0:
            for shift in range(centre - width, centre + width):
                order.append((prn, shift, True))
    return order


def correlate(spectrum, code_i, code_q, code, prn, shift, rotated):
    spectrum_i, spectrum_q = spectrum.natural()
    product_i, product_q, product_saturated = multiply(spectrum_i, spectrum_q,
                                                       code_i, code_q, shift)
    inverse = transform(product_i, product_q, inverse=True)
    output_i, output_q = inverse.natural()
    magnitude = size(output_i, output_q)
    best, second, code_phase = peak(magnitude)
    exponent = spectrum.exponent + code.exponent + inverse.exponent
    return Hypothesis(prn, shift, rotated, best, second, code_phase, exponent,
                      magnitude, spectrum, code, inverse, product_saturated)


def run_search(samples, request_word, config_word):
    request = decode_request(request_word)
    if not request.well_formed:
        return None

    order = hypothesis_order(request, config_word)
    spectra = {False: transform(*load_snapshot(samples))}
    if any(rotated for _, _, rotated in order):
        spectra[True] = transform(*load_snapshot(samples, rotate=True))

    codes = {}
    results = []
    for prn, shift, rotated in order:
        if prn not in codes:
            codes[prn] = code_spectrum(prn)
        code_i, code_q, code = codes[prn]
        results.append(correlate(spectra[rotated], code_i, code_q, code, prn, shift, rotated))
    results[-1].last = True
    return results


def search(samples, request_word, config_word):
    results = run_search(samples, request_word, config_word)
    if results is None:
        return [MALFORMED_RESULT]
    return [result.word for result in results]
