"""Engine reference model"""

import collections
import math

import numpy as np

POINTS = 128
PREFIX = 8
SYMBOL_SAMPLES = POINTS + PREFIX
FIRST_BIN = 1
LAST_BIN = 63
INPUT_SCALE = 256
TWIDDLE_FRACTION = 10
EQUALIZER_FRACTION = 6
SQUARE_SHIFT = 8
SPECTRUM_WIDTH = 14
RADIX4_STRIDES = (32, 8, 2)
PASSES = 4

# Values clipped at each scaling point, so that a test can show which points the cases reach
SATURATIONS = collections.Counter()


# Scalar arithmetic

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width=16, point=None):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if point and not low <= value <= high:
        SATURATIONS[point] += 1
    return max(low, min(high, value))


def round_shift(value, shift, width=16, point=None):
    # Round half to even
    if shift > 0:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = value
    return saturate(quotient, width, point)


# Complex arithmetic on (re, im) tuples

def complex_round_shift(value, shift, width=16, point=None):
    return (round_shift(value[0], shift, width, point), round_shift(value[1], shift, width, point))


def complex_multiply(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def complex_add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def complex_subtract(x, y):
    return (x[0] - y[0], x[1] - y[1])


def conjugate(x):
    return (x[0], -x[1])


def times_minus_j(x):
    return (x[1], -x[0])


def times_j(x):
    return (-x[1], x[0])


# Twiddle table

def _build_twiddles():
    table = []
    for e in range(POINTS):
        angle = 2.0 * math.pi * e / POINTS
        table.append((int(round(1024.0 * math.cos(angle))), int(round(-1024.0 * math.sin(angle)))))
    return tuple(table)


TWIDDLES = _build_twiddles()


def twiddle(e):
    return TWIDDLES[e % POINTS]


# Butterflies

def radix4_group(a, p, c, q, stage, position):
    """Radix-4 group of pass stage (0 to 2) whose first index is position."""
    stride = RADIX4_STRIDES[stage]
    offset = position % stride
    t0 = complex_add(a, c)
    t1 = complex_subtract(a, c)
    t2 = complex_add(p, q)
    t3 = complex_subtract(p, q)
    sums = (
        complex_add(t0, t2),
        complex_add(t1, times_minus_j(t3)),
        complex_subtract(t0, t2),
        complex_add(t1, times_j(t3)),
    )
    outputs = []
    for m, u in enumerate(sums):
        v = complex_round_shift(u, 2, point="butterfly")
        e = m * offset * 4 ** stage
        outputs.append(complex_round_shift(complex_multiply(v, twiddle(e)), TWIDDLE_FRACTION, point="twiddle"))
    return outputs


def radix2_pair(a, b):
    return (complex_round_shift(complex_add(a, b), 1, point="radix2"),
            complex_round_shift(complex_subtract(a, b), 1, point="radix2"))


def square(y):
    return round_shift(y[0] * y[0] + y[1] * y[1], SQUARE_SHIFT, point="square")


# Index orders

def digit_reverse(position):
    """Bin held at position after pass 3 (p = 32 d3 + 8 d2 + 2 d1 + d0)."""
    d3 = (position >> 5) & 3
    d2 = (position >> 3) & 3
    d1 = (position >> 1) & 3
    d0 = position & 1
    return d3 + 4 * d2 + 16 * d1 + 64 * d0


def position_of_bin(k):
    d3 = k & 3
    d2 = (k >> 2) & 3
    d1 = (k >> 4) & 3
    d0 = (k >> 6) & 1
    return 32 * d3 + 8 * d2 + 2 * d1 + d0


def radix4_groups(stage):
    """Index quadruples (b, b+S, b+2S, b+3S) of a radix-4 pass, in issue order."""
    stride = RADIX4_STRIDES[stage]
    return [tuple(b + m * stride for m in range(4)) for b in range(POINTS) if b % (4 * stride) < stride]


def radix2_cycles():
    """Positions 4q to 4q+3 that the radix-2 pass handles in one cycle."""
    return [tuple(range(4 * q, 4 * q + 4)) for q in range(POINTS // 4)]


# Bank mapping

def bank_of(n):
    bit = [(n >> i) & 1 for i in range(7)]
    low = bit[0] ^ bit[2] ^ bit[3] ^ bit[5] ^ bit[6]
    high = bit[1] ^ bit[4] ^ bit[6]
    return (high << 1) | low


def row_of(n):
    return (n >> 2) & 31


# Transform passes

def fft_pass(x, stage, squaring=False):
    """One pass over 128 samples. Pass 3 returns its results in bin order."""
    out = list(x)
    if stage < 3:
        for group in radix4_groups(stage):
            a, p, c, q = (x[i] for i in group)
            for index, value in zip(group, radix4_group(a, p, c, q, stage, group[0])):
                out[index] = value
        return out

    for pair in range(POINTS // 2):
        y0, y1 = radix2_pair(x[2 * pair], x[2 * pair + 1])
        for position, value in ((2 * pair, y0), (2 * pair + 1, y1)):
            if squaring:
                value = (square(value), 0)
            out[digit_reverse(position)] = value
    return out


def fft(x, squaring=False):
    """Forward transform with gain 1/128, results in natural bin order."""
    data = [tuple(v) for v in x]
    for stage in range(PASSES):
        data = fft_pass(data, stage, squaring and stage == PASSES - 1)
    return data


def inverse_fft(spectrum):
    """Inverse transform taken as conj(FFT(conj X)), with gain 1/128."""
    return [conjugate(v) for v in fft([conjugate(v) for v in spectrum])]


def estimate_field_power(region):
    """IFFT passes over a slice's output region, the last pass squaring.

    The first IFFT pass reads positions 0 and 64 to 127 as zero, because a slice writes bins 1 to 63 only.
    """
    data = [tuple(region[k]) if FIRST_BIN <= k <= LAST_BIN else (0, 0) for k in range(POINTS)]
    return fft(data, squaring=True)


# Tables

def unpack_equalizer(word):
    coefficient = (to_signed(word, 12), to_signed(word >> 12, 12))
    return coefficient, (word >> 24) & 3, (word >> 26) & 3


def pack_equalizer(coefficient, code_a, code_b):
    return (coefficient[0] & 0xFFF) | ((coefficient[1] & 0xFFF) << 12) | ((code_a & 3) << 24) | ((code_b & 3) << 26)


def unpack_channel(word):
    return (to_signed(word, 12), to_signed(word >> 12, 12))


def pack_channel(coefficient):
    return (coefficient[0] & 0xFFF) | ((coefficient[1] & 0xFFF) << 12)


# Slicer

def gray(index):
    return index ^ (index >> 1)


def slice_axis(value, code):
    """Level index, level and Gray code of one axis of E."""
    levels = 1 << code
    index = max(0, min(levels - 1, (value >> 11) + levels // 2))
    return index, 2 * index - (levels - 1), gray(index)


def label_of(index_i, index_q, code):
    return (gray(index_i) << code) | gray(index_q)


def slice_bin(f, y14, c, h, code, first):
    """One bin of a slice. y14 is ignored on the first slice, which forms it."""
    if first:
        y14 = complex_round_shift(f, 2, SPECTRUM_WIDTH, point="spectrum")
        z = (4 * y14[0], 4 * y14[1])
    else:
        z = (saturate(4 * y14[0] - f[0], point="subtract"), saturate(4 * y14[1] - f[1], point="subtract"))
    e = complex_round_shift(complex_multiply(z, c), EQUALIZER_FRACTION, point="equalizer")

    if code == 0:
        label = 0
        decision = (0, 0)
    else:
        index_i, level_i, _ = slice_axis(e[0], code)
        index_q, level_q, _ = slice_axis(e[1], code)
        label = label_of(index_i, index_q, code)
        decision = (level_i, level_q)

    x = complex_multiply(h, decision)
    return dict(y14=y14, z=z, e=e, label=label, decision=decision, x_conj=conjugate(x))


# Symbol

def input_samples(samples):
    """Working array of a symbol from its 136 received samples (or 128 without prefix)."""
    if len(samples) == SYMBOL_SAMPLES:
        samples = samples[PREFIX:]
    if len(samples) != POINTS:
        raise ValueError("a symbol has 136 samples with its prefix or 128 without")
    return [(INPUT_SCALE * to_signed(int(s), 8), 0) for s in samples]


def run_symbol(samples, equalizer_words, channel_words, copy, iterations):
    """Every slice of one symbol, as a list of per-slice records."""
    if not 1 <= iterations <= 3:
        raise ValueError("iterations must be 1 to 3")
    spectrum = fft(input_samples(samples))
    stored = [(0, 0)] * POINTS
    slices = []

    for slice_index in range(iterations + 1):
        first = slice_index == 0
        region = [(0, 0)] * POINTS
        labels = [0] * 64
        bins = {}
        for k in range(FIRST_BIN, LAST_BIN + 1):
            c, code_a, code_b = unpack_equalizer(equalizer_words[k])
            code = code_b if copy else code_a
            result = slice_bin(spectrum[k], stored[k], c, unpack_channel(channel_words[k]), code, first)
            stored[k] = result["y14"]
            labels[k] = result["label"]
            region[k] = result["x_conj"]
            bins[k] = result
        slices.append(dict(spectrum=spectrum, labels=labels, bins=bins, region=region))

        # Estimate the beating term for the next slice
        if slice_index < iterations:
            spectrum = fft(estimate_field_power(region))

    return slices


def process_symbol(samples, equalizer_words, channel_words, copy, iterations):
    return run_symbol(samples, equalizer_words, channel_words, copy, iterations)[-1]["labels"]


def decision_beats(labels):
    return [sum((labels[4 * j + k] & 0x3F) << (6 * k) for k in range(4)) for j in range(16)]


def sample_beats(samples):
    """The 34 input beats of a symbol as (start, data) pairs."""
    beats = []
    for j in range(SYMBOL_SAMPLES // 4):
        data = 0
        for k in range(4):
            data |= (int(samples[4 * j + k]) & 0xFF) << (8 * k)
        beats.append((1 if j == 0 else 0, data))
    return beats


# Floating-point reference

def as_complex(values):
    return np.array([complex(v[0], v[1]) for v in values])


def float_fft(x):
    return np.fft.fft(np.asarray(x, dtype=complex)) / POINTS


def float_field_power(region):
    """Floating counterpart of estimate_field_power, in the same units."""
    values = np.asarray(region)
    if values.ndim == 2:
        values = values[:, 0] + 1j * values[:, 1]
    spectrum = np.zeros(POINTS, dtype=complex)
    spectrum[FIRST_BIN:LAST_BIN + 1] = values[FIRST_BIN:LAST_BIN + 1]
    field = np.fft.fft(spectrum) / POINTS
    return np.abs(field) ** 2 / 2 ** SQUARE_SHIFT


def float_ssbi_estimate(region):
    """Beating estimate F[k] that a slice subtracts, from the conjugated spectrum it wrote."""
    return np.fft.fft(float_field_power(region)) / POINTS
