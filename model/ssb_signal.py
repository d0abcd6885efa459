"""Single-sideband test signal"""

from dataclasses import dataclass

import numpy as np

import hurley_model as model

BINS = np.arange(64)
USED = slice(model.FIRST_BIN, model.LAST_BIN + 1)

# Field per unit decision, in square-root ADC steps, that a channel word of 2^15 stands for. The squarer
# shift of 8 against the input scale of 256 fixes it.
CHANNEL_UNIT = 2 ** 15

# Equalizer numerator, 2^(10 + 7 + 7): grid step of 1024 in E, equalizer fraction of 7 bits, and the
# factor 1/128 between a channel word times the carrier and the received bin.
EQUALIZER_NUMERATOR = 2 ** 23


def mean_square_level(code):
    """Mean of |d|^2 over a square constellation with 2^code levels per axis."""
    if code == 0:
        return 0.0
    levels = 1 << code
    axis = np.mean([(2 * i - (levels - 1)) ** 2 for i in range(levels)])
    return 2.0 * axis


def smooth_channel(roll_off_db=6.0, delay=3.5, dispersion=0.002, ripple=0.08):
    """Complex response of bins 0 to 63, magnitude 1 at bin 0."""
    position = BINS / model.LAST_BIN
    magnitude = 10.0 ** (-roll_off_db * position ** 2 / 20.0) * (1.0 + ripple * np.cos(2.0 * np.pi * 1.5 * position))
    phase = -2.0 * np.pi * BINS * delay / model.POINTS + dispersion * BINS ** 2
    return magnitude * np.exp(1j * phase)


def mixed_loading(channel):
    """Codes by channel magnitude, with bin 1 left empty for the AC coupling."""
    magnitude = np.abs(channel)
    codes = np.where(magnitude > 0.85, 3, np.where(magnitude > 0.7, 2, 1))
    codes[0] = 0
    codes[1] = 0
    return [int(c) for c in codes]


@dataclass
class Link:
    field: np.ndarray
    carrier: float
    offset: float
    noise: float
    channel_words: list
    coefficients: list


def design_link(channel, codes, rms=24.0, cspr_db=16.0, noise=0.4):
    """Carrier and field so that the intensity has the given AC rms (ADC steps) and carrier-to-signal ratio."""
    signal_ratio = 10.0 ** (cspr_db / 10.0)

    # Find the field power that meets the rms with linear and beating terms together
    field_power = rms / np.sqrt(2.0 * signal_ratio + 1.0)
    carrier = np.sqrt(signal_ratio * field_power)
    weight = sum(abs(channel[k]) ** 2 * mean_square_level(codes[k]) for k in range(64) if k >= model.FIRST_BIN)
    gain = np.sqrt(field_power / weight) if weight > 0 else 0.04
    field = gain * channel

    # Quantize the channel words and invert them for the equalizer
    channel_words = []
    coefficients = []
    for k in range(64):
        if k < model.FIRST_BIN:
            channel_words.append((0, 0))
            coefficients.append((0, 0))
            continue
        word = complex(round(CHANNEL_UNIT * field[k].real), round(CHANNEL_UNIT * field[k].imag))
        inverse = EQUALIZER_NUMERATOR / (carrier * word)
        channel_words.append((int(word.real), int(word.imag)))
        coefficients.append((int(round(inverse.real)), int(round(inverse.imag))))

    # Check the 12-bit ranges
    for value in channel_words + coefficients:
        if max(abs(value[0]), abs(value[1])) > 2047:
            raise ValueError("table word out of the 12-bit range, lower the rms or raise the carrier ratio")

    return Link(field, carrier, carrier ** 2 + field_power, noise, channel_words, coefficients)


def table_words(link, codes_a, codes_b):
    equalizer = [model.pack_equalizer(link.coefficients[k], codes_a[k], codes_b[k]) for k in range(64)]
    channel = [model.pack_channel(link.channel_words[k]) for k in range(64)]
    return equalizer, channel


def random_decisions(rng, codes):
    """Random level indices of every bin, with their labels."""
    indices = np.zeros((64, 2), dtype=int)
    labels = [0] * 64
    decisions = np.zeros(64, dtype=complex)
    for k in range(model.FIRST_BIN, model.LAST_BIN + 1):
        code = codes[k]
        if code == 0:
            continue
        levels = 1 << code
        index_i, index_q = rng.integers(0, levels, 2)
        labels[k] = model.label_of(int(index_i), int(index_q), code)
        decisions[k] = complex(2 * index_i - (levels - 1), 2 * index_q - (levels - 1))
    return decisions, labels


def transmit(rng, link, codes):
    """One received symbol (136 signed 8-bit samples) and its transmitted labels."""
    decisions, labels = random_decisions(rng, codes)

    # Form the analytic field on bins 1 to 63 and add the cyclic prefix
    spectrum = np.zeros(model.POINTS, dtype=complex)
    spectrum[USED] = link.field[USED] * decisions[USED]
    field = np.fft.ifft(spectrum) * model.POINTS
    field = np.concatenate([field[-model.PREFIX:], field])

    # Detect, AC-couple and quantize
    intensity = np.abs(link.carrier + field) ** 2 - link.offset
    intensity += link.noise * rng.standard_normal(intensity.size)
    samples = np.clip(np.round(intensity), -128, 127).astype(int)
    return [int(s) for s in samples], labels
