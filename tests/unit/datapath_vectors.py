#!/usr/bin/env python3
"""Write test vectors for the datapath unit tests from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import hurley_model as model  # noqa: E402

STRIDES = (32, 8, 2)
EXTREMES = (-32768, -32767, -32766, -2, -1, 0, 1, 2, 32766, 32767)


def word(value, width):
    return value & ((1 << width) - 1)


def pack_complex(value):
    return word(value[0], 16) | (word(value[1], 16) << 16)


def pack_lanes(values):
    result = 0
    for m, value in enumerate(values):
        result |= pack_complex(value) << (32 * m)
    return result


def random_part(rng):
    kind = rng.random()
    if kind < 0.55:
        return rng.randint(-32768, 32767)
    if kind < 0.85:
        return rng.randint(-2048, 2047)
    return rng.choice(EXTREMES)


def random_sample(rng):
    return (random_part(rng), random_part(rng))


def write_vectors(path, width, lines):
    """One vector a line in hex; the first line holds the count."""
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"{len(lines):0{digits}x}\n")
        for line in lines:
            handle.write(f"{line:0{digits}x}\n")
    return len(lines)


# Transform datapath: {gap[7:0], stage[7:0], position[7:0], in[127:0], expected[127:0]}

def has_product_tie(samples, stage, position):
    """True if a twiddle product of the group lands exactly half way before its rounding."""
    a, p, c, q = samples
    t0, t1 = model.complex_add(a, c), model.complex_subtract(a, c)
    t2, t3 = model.complex_add(p, q), model.complex_subtract(p, q)
    sums = (model.complex_add(t1, model.times_minus_j(t3)), model.complex_subtract(t0, t2),
            model.complex_add(t1, model.times_j(t3)))
    for m, u in enumerate(sums, start=1):
        v = model.complex_round_shift(u, 2)
        product = model.complex_multiply(v, model.twiddle(m * position * 4 ** stage))
        if any(part % 1024 == 512 for part in product):
            return True
    return False


def transform_vector(rng, stage, position, samples):
    if stage < 3:
        outputs = model.radix4_group(*samples, stage, position)
    else:
        outputs = list(model.radix2_pair(samples[0], samples[1])) + list(model.radix2_pair(samples[2], samples[3]))
    gap = rng.choice((0, 0, 0, 0, 0, 0, 1, 2, 5))
    return (gap << 272) | (stage << 264) | (position << 256) | (pack_lanes(samples) << 128) | pack_lanes(outputs)


def transform_lines(rng):
    lines = []

    # Every group position of the three radix-4 passes
    for _ in range(100):
        for stage, stride in enumerate(STRIDES):
            for position in range(stride):
                lines.append(transform_vector(rng, stage, position, [random_sample(rng) for _ in range(4)]))

    # Radix-2 pairs
    for _ in range(2000):
        lines.append(transform_vector(rng, 3, 0, [random_sample(rng) for _ in range(4)]))

    # Rounding ties of the twiddle products
    ties = 0
    while ties < 400:
        stage = rng.randrange(3)
        position = rng.randrange(1, STRIDES[stage])
        samples = [random_sample(rng) for _ in range(4)]
        if has_product_tie(samples, stage, position):
            lines.append(transform_vector(rng, stage, position, samples))
            ties += 1

    # Saturation at full scale
    for _ in range(400):
        stage = rng.randrange(4)
        position = rng.randrange(STRIDES[stage]) if stage < 3 else 0
        samples = [(rng.choice(EXTREMES), rng.choice(EXTREMES)) for _ in range(4)]
        lines.append(transform_vector(rng, stage, position, samples))

    rng.shuffle(lines)
    return 280, lines


# Squarer: {gap[7:0], in[127:0], expected[127:0]}

def squarer_lines(rng):
    lines = []
    for index in range(6000):
        if index < 600:
            samples = [(rng.choice(EXTREMES), rng.choice(EXTREMES)) for _ in range(4)]
        else:
            samples = [random_sample(rng) for _ in range(4)]
        fields = list(model.radix2_pair(samples[0], samples[1])) + list(model.radix2_pair(samples[2], samples[3]))
        outputs = [(model.square(y), 0) for y in fields]
        gap = rng.choice((0, 0, 0, 0, 0, 1, 3))
        lines.append((gap << 256) | (pack_lanes(samples) << 128) | pack_lanes(outputs))
    rng.shuffle(lines)
    return 264, lines


# QAM slicer: {code[1:0], region_imag[4:0], region_real[4:0], label[5:0], level_imag[3:0], level_real[3:0]}

def slicer_lines(rng):
    lines = []
    for code in range(4):
        for region_real in range(-16, 16):
            for region_imag in range(-16, 16):
                if code == 0:
                    label, level_real, level_imag = 0, 0, 0
                else:
                    # Any E with the same top five bits slices alike
                    value_real = region_real * 2048 + rng.randrange(2048)
                    value_imag = region_imag * 2048 + rng.randrange(2048)
                    index_real, level_real, _ = model.slice_axis(value_real, code)
                    index_imag, level_imag, _ = model.slice_axis(value_imag, code)
                    label = model.label_of(index_real, index_imag, code)
                lines.append((code << 24) | (word(region_imag, 5) << 19) | (word(region_real, 5) << 14)
                             | (label << 8) | (word(level_imag, 4) << 4) | word(level_real, 4))
    return 26, lines


# Canceller: one line a cycle,
# {valid, bin[5:0], slot, first, final, copy, probe[1:0], quiet, pad[1:0], F[31:0], conj X[31:0], label[7:0]}
# A probe line starts the worst wait of a table access to the equalizer (probe 2) or the channel (probe 1).
# Quiet lines hold back the random table accesses of the testbench, so that the probes find the port free.

PROBE_EQUALIZER = 2
PROBE_CHANNEL = 1


def random_coefficient(rng):
    if rng.random() < 0.5:
        return rng.randint(-2048, 2047)
    return rng.randint(-600, 600)


def canceller_tables(rng):
    equalizer = []
    channel = []
    for _ in range(64):
        coefficient = (random_coefficient(rng), random_coefficient(rng))
        equalizer.append(model.pack_equalizer(coefficient, rng.randrange(4), rng.randrange(4)))
        channel.append(model.pack_channel((random_coefficient(rng), random_coefficient(rng)))
                       | (rng.randrange(16) << 24))
    return equalizer, channel


class SliceStream:
    """Slices of two slots in turn, as the scheduler issues them."""

    def __init__(self, rng, equalizer, channel):
        self.rng = rng
        self.equalizer = equalizer
        self.channel = channel
        self.lines = []
        self.stored = {0: [None] * 64, 1: [None] * 64}
        self.kinds = {0: None, 1: None}
        self.copies = {0: 0, 1: 0}
        self.quiet = False

    def idle(self, cycles):
        for _ in range(cycles):
            self.lines.append(int(self.quiet) << 74)

    def issue(self, slot, first, final, copy, bin_index, probe):
        f = random_sample(self.rng)
        c, code_a, code_b = model.unpack_equalizer(self.equalizer[bin_index])
        h = model.unpack_channel(self.channel[bin_index])
        result = model.slice_bin(f, self.stored[slot][bin_index], c, h, code_b if copy else code_a, first)
        self.stored[slot][bin_index] = result["y14"]
        header = ((1 << 15) | (bin_index << 9) | (slot << 8) | (int(first) << 7) | (int(final) << 6) | (copy << 5)
                  | (probe << 3) | (int(self.quiet) << 2))
        self.lines.append((header << 72) | (pack_complex(f) << 40) | (pack_complex(result["x_conj"]) << 8)
                          | result["label"])

    def slice(self, slot, probe, gaps):
        kind = self.kinds[slot]
        if kind is None or kind == "final":
            first, final = True, False
            self.copies[slot] = self.rng.randrange(2)
            self.kinds[slot] = "first"
        elif self.rng.random() < 0.4:
            first, final = False, True
            self.kinds[slot] = "final"
        else:
            first, final = False, False
            self.kinds[slot] = "later"

        bins = list(range(1, 64))
        if self.rng.random() < 0.2:
            self.rng.shuffle(bins)
        for bin_index in bins:
            self.issue(slot, first, final, self.copies[slot], bin_index, probe)
            probe = 0
            if gaps and self.rng.random() < 0.01:
                self.idle(1)

    def pair(self, probe=0, gaps=True):
        """Two slices back to back, then a gap, so that no memory is busy for more than 126 cycles in a row."""
        self.slice(0, probe, gaps)
        self.slice(1, 0, gaps)
        self.idle(self.rng.choice((1, 1, 2, 4, 9)))


def canceller_lines(rng, equalizer, channel):
    stream = SliceStream(rng, equalizer, channel)
    for _ in range(50):
        stream.pair()

    # Worst waits: a request just as a memory begins 126 busy cycles
    stream.quiet = True
    stream.idle(150)
    stream.pair(PROBE_EQUALIZER, gaps=False)
    stream.pair(PROBE_CHANNEL, gaps=False)
    stream.idle(12)
    return 88, stream.lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", choices=("transform_datapath", "squarer", "qam_slicer", "canceller"))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    arguments.folder.mkdir(parents=True, exist_ok=True)

    if arguments.test == "transform_datapath":
        width, lines = transform_lines(rng)
    elif arguments.test == "squarer":
        width, lines = squarer_lines(rng)
    elif arguments.test == "qam_slicer":
        width, lines = slicer_lines(rng)
    else:
        equalizer, channel = canceller_tables(rng)
        with open(arguments.folder / "tables.hex", "w") as handle:
            for value in equalizer + channel:
                handle.write(f"{value:07x}\n")
        width, lines = canceller_lines(rng, equalizer, channel)

    count = write_vectors(arguments.folder / "vectors.hex", width, lines)
    print(f"datapath_vectors: {count} {arguments.test} vectors in {arguments.folder}")


if __name__ == "__main__":
    main()
