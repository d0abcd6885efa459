"""Reference model tests"""

import pathlib
from fractions import Fraction

import numpy as np
import pytest

import gen_cases
import hurley_model as model
import ssb_signal

# Largest error of a transform component against numpy, in LSBs of the 16-bit result
TRANSFORM_TOLERANCE = 4

# Largest error of the beating estimate against the floating reference, in LSBs
ESTIMATE_TOLERANCE = 2

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def exact_round_shift(value, shift, width):
    rounded = round(Fraction(value, 1 << shift))
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, rounded))


# Rounding

@pytest.mark.parametrize("value, shift, width, expected", [
    (1, 1, 16, 0),
    (3, 1, 16, 2),
    (5, 1, 16, 2),
    (-1, 1, 16, 0),
    (-3, 1, 16, -2),
    (-5, 1, 16, -2),
    (6, 2, 16, 2),
    (10, 2, 16, 2),
    (-6, 2, 16, -2),
    (-10, 2, 16, -2),
    (5, 2, 16, 1),
    (7, 2, 16, 2),
    (-7, 2, 16, -2),
    (384, 8, 16, 2),
    (640, 8, 16, 2),
    (65535, 1, 16, 32767),
    (-65537, 1, 16, -32768),
    (1 << 20, 2, 16, 32767),
    (-(1 << 20), 2, 16, -32768),
    (32766, 2, 14, 8191),
    (-32768, 2, 14, -8192),
    (40000, 0, 16, 32767),
])
def test_round_shift_corners(value, shift, width, expected):
    assert model.round_shift(value, shift, width) == expected


def test_round_shift_matches_exact_rounding():
    rng = np.random.default_rng(11)
    for _ in range(20000):
        shift = int(rng.integers(0, 12))
        width = int(rng.choice([14, 16]))
        value = int(rng.integers(-(1 << 26), 1 << 26))
        assert model.round_shift(value, shift, width) == exact_round_shift(value, shift, width)


# Twiddles

def test_twiddle_table():
    assert model.twiddle(0) == (1024, 0)
    assert model.twiddle(16) == (724, -724)
    assert model.twiddle(32) == (0, -1024)
    assert model.twiddle(64) == (-1024, 0)
    assert model.twiddle(96) == (0, 1024)
    for e in range(model.POINTS):
        angle = 2 * np.pi * e / model.POINTS
        tr, ti = model.twiddle(e)
        assert (tr, ti) == (int(np.round(1024 * np.cos(angle))), int(np.round(-1024 * np.sin(angle))))
        assert -2048 <= tr <= 2047 and -2048 <= ti <= 2047

        # Rotate by a quarter turn exactly, which the table keeps
        assert model.twiddle(e + 32) == (ti, -tr)


# Bank mapping

def assert_four_banks(indices):
    banks = {model.bank_of(n) for n in indices}
    assert len(banks) == 4, f"samples {indices} share a bank"


def test_bank_and_row_place_every_sample_once():
    places = {(model.bank_of(n), model.row_of(n)) for n in range(model.POINTS)}
    assert len(places) == model.POINTS


@pytest.mark.parametrize("stage", [0, 1, 2])
def test_radix4_groups_use_four_banks(stage):
    groups = model.radix4_groups(stage)
    assert len(groups) == 32
    assert sorted(n for group in groups for n in group) == list(range(model.POINTS))
    for group in groups:
        assert_four_banks(group)


def test_radix2_reads_and_bin_writes_use_four_banks():
    cycles = model.radix2_cycles()
    assert sorted(n for cycle in cycles for n in cycle) == list(range(model.POINTS))
    for cycle in cycles:
        assert_four_banks(cycle)
        assert_four_banks([model.digit_reverse(p) for p in cycle])


def test_input_beats_use_four_banks():
    for beat in range(2, 34):
        first = 4 * (beat - 2)
        assert_four_banks(range(first, first + 4))

        # Write a beat to one row of every bank
        assert {model.row_of(n) for n in range(first, first + 4)} == {beat - 2}


def test_digit_reverse_is_a_permutation():
    bins = [model.digit_reverse(p) for p in range(model.POINTS)]
    assert sorted(bins) == list(range(model.POINTS))
    for k in range(model.POINTS):
        assert model.digit_reverse(model.position_of_bin(k)) == k


# Transform

def random_symbols(seed, count):
    rng = np.random.default_rng(seed)
    for trial in range(count):
        if trial % 2:
            yield rng.integers(-128, 128, model.POINTS)
        else:
            yield np.clip(np.round(rng.normal(0, 30, model.POINTS)), -128, 127).astype(int)


def test_fft_matches_numpy():
    for samples in random_symbols(21, 60):
        result = model.as_complex(model.fft(model.input_samples(list(samples))))
        reference = model.float_fft(model.INPUT_SCALE * samples)
        assert np.max(np.abs(result.real - reference.real)) <= TRANSFORM_TOLERANCE
        assert np.max(np.abs(result.imag - reference.imag)) <= TRANSFORM_TOLERANCE


def test_fft_of_complex_spectrum_matches_numpy():
    rng = np.random.default_rng(22)
    for _ in range(40):
        values = np.round(rng.uniform(-20000, 20000, (model.POINTS, 2))).astype(int)
        data = [(int(r), int(i)) for r, i in values]
        result = model.as_complex(model.fft(data))
        reference = model.float_fft(values[:, 0] + 1j * values[:, 1])
        assert np.max(np.abs(result.real - reference.real)) <= TRANSFORM_TOLERANCE
        assert np.max(np.abs(result.imag - reference.imag)) <= TRANSFORM_TOLERANCE


def test_single_passes_compose_to_fft():
    samples = model.input_samples(list(next(random_symbols(23, 1))))
    data = samples
    for stage in range(model.PASSES):
        data = model.fft_pass(data, stage)
    assert data == model.fft(samples)


# Design review R1: forward transform only

def test_two_tones_beat_only_at_bin_39():
    region = [(0, 0)] * model.POINTS
    region[1] = model.conjugate((20000, 9000))
    region[40] = model.conjugate((-14000, -16000))
    estimate = model.as_complex(model.fft(model.estimate_field_power(region)))
    reference = model.float_ssbi_estimate(model.as_complex(region))

    assert abs(reference[39]) > 100
    assert abs(estimate[39] - reference[39]) <= ESTIMATE_TOLERANCE
    for k in range(model.FIRST_BIN, model.LAST_BIN + 1):
        if k != 39:
            assert abs(estimate[k]) <= ESTIMATE_TOLERANCE, f"beating estimate at bin {k}"


def test_tone_at_bin_32_returns_to_bin_32():
    spectrum = [(0, 0)] * model.POINTS
    spectrum[32] = (32767, 0)
    back = model.as_complex(model.fft(model.inverse_fft(spectrum)))
    assert int(np.argmax(np.abs(back))) == 32
    assert abs(back[32] - 256) <= ESTIMATE_TOLERANCE
    assert abs(back[96]) <= ESTIMATE_TOLERANCE


def test_inverse_fft_matches_numpy():
    rng = np.random.default_rng(24)
    values = np.round(rng.uniform(-20000, 20000, (model.POINTS, 2))).astype(int)
    result = model.as_complex(model.inverse_fft([(int(r), int(i)) for r, i in values]))
    reference = np.fft.ifft(values[:, 0] + 1j * values[:, 1])
    assert np.max(np.abs(result - reference)) <= TRANSFORM_TOLERANCE


def test_beating_estimate_matches_floating_reference():
    rng = np.random.default_rng(25)
    for _ in range(10):
        region = [(0, 0)] * model.POINTS
        for k in range(model.FIRST_BIN, model.LAST_BIN + 1):
            region[k] = tuple(int(v) for v in rng.integers(-3000, 3000, 2))
        estimate = model.as_complex(model.fft(model.estimate_field_power(region)))
        reference = model.float_ssbi_estimate(model.as_complex(region))
        error = np.abs(estimate - reference)[model.FIRST_BIN:model.LAST_BIN + 1]
        assert np.max(error) <= 2 * ESTIMATE_TOLERANCE


# Slicer

GRAY = {1: [0, 1], 2: [0, 1, 3, 2], 3: [0, 1, 3, 2, 6, 7, 5, 4]}


@pytest.mark.parametrize("code", [1, 2, 3])
def test_slicer_levels_and_thresholds(code):
    levels = 1 << code
    for index in range(levels):
        level = 2 * index - (levels - 1)
        assert model.slice_axis(level * 1024, code) == (index, level, GRAY[code][index])
        if index > 0:
            edge = 2048 * (index - levels // 2)
            assert model.slice_axis(edge, code)[0] == index
            assert model.slice_axis(edge - 1, code)[0] == index - 1
    assert model.slice_axis(32767, code)[0] == levels - 1
    assert model.slice_axis(-32768, code)[0] == 0


@pytest.mark.parametrize("code", [0, 1, 2, 3])
def test_slice_bin_labels(code):
    levels = 1 << code
    h = (700, -300)
    unit_gain = (1 << model.EQUALIZER_FRACTION, 0)
    labels = set()
    for index_i in range(levels):
        for index_q in range(levels):
            d = (2 * index_i - (levels - 1), 2 * index_q - (levels - 1))
            f = (d[0] * 1024, d[1] * 1024)
            result = model.slice_bin(f, None, unit_gain, h, code, True)
            if code == 0:
                assert result["label"] == 0 and result["decision"] == (0, 0) and result["x_conj"] == (0, 0)
                continue
            assert result["e"] == f
            assert result["decision"] == d
            assert result["label"] == (GRAY[code][index_i] << code) | GRAY[code][index_q]
            assert result["x_conj"] == (h[0] * d[0] - h[1] * d[1], -(h[0] * d[1] + h[1] * d[0]))
            labels.add(result["label"])
    if code:
        assert labels == set(range(levels * levels))


def test_later_slice_subtracts_estimate():
    stored = (1000, -2000)
    f = (-30000, 500)
    result = model.slice_bin(f, stored, (64, 0), (0, 0), 3, False)
    assert result["y14"] == stored
    assert result["z"] == (32767, -8500)


def test_gray_neighbours_differ_in_one_bit():
    for code in (1, 2, 3):
        for index in range(1, 1 << code):
            assert bin(model.gray(index) ^ model.gray(index - 1)).count("1") == 1


# Symbol level

def test_beat_packing():
    labels = [k & 0x3F for k in range(64)]
    beats = model.decision_beats(labels)
    assert len(beats) == 16
    for j, beat in enumerate(beats):
        for k in range(4):
            assert (beat >> (6 * k)) & 0x3F == 4 * j + k
    samples = [(n * 5 - 300) % 256 - 128 for n in range(model.SYMBOL_SAMPLES)]
    beats = model.sample_beats(samples)
    assert [start for start, _ in beats] == [1] + [0] * 33
    assert beats[2][1] & 0xFF == samples[8] & 0xFF
    assert model.input_samples(samples)[0] == (256 * samples[8], 0)


def test_cancellation_reduces_label_errors():
    channel = ssb_signal.smooth_channel()
    codes = ssb_signal.mixed_loading(channel)
    link = ssb_signal.design_link(channel, codes, rms=20.0, cspr_db=15.0)
    equalizer, channel_words = ssb_signal.table_words(link, codes, codes)
    rng = np.random.default_rng(31)
    errors = np.zeros(3, dtype=int)
    for _ in range(8):
        samples, sent = ssb_signal.transmit(rng, link, codes)
        trace = model.run_symbol(samples, equalizer, channel_words, 0, 2)
        assert trace[-1]["labels"][0] == 0
        for number, record in enumerate(trace):
            errors[number] += sum(a != b for a, b in zip(record["labels"], sent))
    print(f"label errors by slice: {list(errors)} of {8 * 63}")
    assert 0 < errors[0] <= 0.1 * 8 * 63
    assert errors[-1] < errors[0] / 4


# Cases

def test_cases_are_current():
    assert CASES.is_dir(), "tests/cases is missing"
    expected = {}
    for case in gen_cases.build_cases():
        expected.update(gen_cases.render(case))
    present = {path.name for path in CASES.glob("*.hex")}
    assert present == set(expected), "the case files differ from the generator's list"
    total = 0
    for name, text in expected.items():
        assert (CASES / name).read_text() == text, f"{name} is stale, run make cases"
        total += len(text)
    assert total < 1 << 20


def test_case_file_shapes():
    for case in gen_cases.build_cases():
        files = gen_cases.render(case)
        lines = {name.split(".")[1]: text.splitlines() for name, text in files.items()}
        for kind, width, per_unit, units in (
            ("samples", 9, 34, len(case.symbols)),
            ("tables", 7, 128, len(case.tables)),
            ("symbols", 3, 1, len(case.symbols)),
            ("labels", 6, 16, len(case.symbols)),
        ):
            assert lines[kind][0] == gen_cases.HEADER
            body = lines[kind][1:]
            assert len(body) == per_unit * units, f"{case.name}.{kind}"
            assert all(len(line) == width and int(line, 16) >= 0 for line in body)


def test_cases_reach_the_reachable_saturations():
    model.SATURATIONS.clear()
    for case in gen_cases.build_cases():
        for symbol in case.symbols:
            gen_cases.expected_labels(case, symbol)
    assert model.SATURATIONS["square"] > 0
    assert model.SATURATIONS["equalizer"] > 0
