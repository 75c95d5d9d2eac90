#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases from the reference model."""

import math
import os
import random
from dataclasses import dataclass

import pda_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
END_MARK = 0xFFFFFFFFF
FULL_SCALE = 32767


@dataclass
class Case:
    name: str
    purpose: str
    beats: list
    error: tuple = (0, 0, 0)


# stimulus

def phase_error(coefficients, t):
    """Phase in turns of the polynomial with coefficients in a2, a3, a4 units."""
    a2, a3, a4 = coefficients
    return a2 * 2.0 ** -40 * t * t + a3 * 2.0 ** -48 * t ** 3 + a4 * 2.0 ** -56 * t ** 4


def quantize(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, math.floor(value + 0.5)))


def history(rng, error, amplitude, clutter=3, noise=0.0):
    """One bin: a main scatterer and weaker ones at random Doppler, the phase
    error on top, and complex Gaussian noise."""
    scatterers = [(amplitude, rng.uniform(-0.5, 0.5), rng.random())]
    for _ in range(clutter):
        scatterers.append((amplitude * rng.uniform(0.05, 0.3), rng.uniform(-0.5, 0.5), rng.random()))
    samples = []
    for n in range(model.BIN_WORDS):
        t = n - 256
        offset = phase_error(error, t)
        real = rng.gauss(0.0, noise) if noise else 0.0
        imag = rng.gauss(0.0, noise) if noise else 0.0
        for size, doppler, start in scatterers:
            angle = 2 * math.pi * (doppler * t + start + offset)
            real += size * math.cos(angle)
            imag += size * math.sin(angle)
        samples.append((quantize(real), quantize(imag)))
    return samples


def hard_limited(rng, error):
    """A full-scale tone with the phase error, every component at 32767 or -32768."""
    doppler = rng.uniform(-0.5, 0.5)
    start = rng.random()
    samples = []
    for n in range(model.BIN_WORDS):
        t = n - 256
        angle = 2 * math.pi * (doppler * t + start + phase_error(error, t))
        real = FULL_SCALE if math.cos(angle) >= 0 else -FULL_SCALE - 1
        imag = FULL_SCALE if math.sin(angle) >= 0 else -FULL_SCALE - 1
        samples.append((real, imag))
    return samples


def pair_partner(level, pulse):
    size = model.sub_aperture_size(level)
    return pulse + size if (pulse // size) % 2 == 0 else pulse - size


def impulses(level, pairs):
    """Impulse pairs, each given as (pulse, first value, value at its partner)."""
    samples = [(0, 0)] * model.BIN_WORDS
    for pulse, first, second in pairs:
        samples[pulse] = first
        samples[pair_partner(level, pulse)] = second
    return samples


def choose_gain(bins, level):
    """Largest gain shift at which no conjugate product of the bins saturates."""
    size = model.sub_aperture_size(level)
    largest = 1
    for samples in bins:
        for s in range(1 << level):
            for k in range(size):
                i1, q1 = samples[2 * size * s + k]
                i2, q2 = samples[2 * size * s + k + size]
                largest = max(largest, abs(i1 * i2 + q1 * q2), abs(q1 * i2 - i1 * q2))
    gain = 0
    while gain < 15 and largest << (gain + 1) <= (1 << 31) - 1:
        gain += 1
    return gain


# packets

def configuration(count, level, gain, load=None, extra=0):
    word = ((count - 1) & 0xFF) | (level << 8) | (gain << 12) | extra
    if load is None:
        return [(word, 1, 1)]
    word |= 1 << 10
    a2, a3, a4 = (value & 0xFFFFFFFF for value in load)
    return [(word, 1, 0), (a2, 1, 0), (a3, 1, 0), (a4, 1, 1)]


def bin_packet(samples, length=model.BIN_WORDS, tlast=True):
    beats = []
    for n in range(length):
        real, imag = samples[n % len(samples)]
        word = (real & 0xFFFF) | ((imag & 0xFFFF) << 16)
        beats.append((word, 0, int(tlast and n == length - 1)))
    return beats


def bins_packets(bins):
    return [beat for samples in bins for beat in bin_packet(samples)]


# cases

def workload_case():
    rng = random.Random(101)
    error = (25000000, 0, 0)
    bins = [history(rng, error, 3000, clutter=3, noise=300) for _ in range(16)]
    gain = choose_gain(bins, 0)
    beats = configuration(16, 0, gain, load=(0, 0, 0)) + bins_packets(bins)
    beats += configuration(16, 0, gain) + bins_packets(bins)
    return Case("workload", f"level 0, two passes of 16 bins, quadratic error, gain {gain}",
                beats, error)


def levels_case():
    rng = random.Random(102)
    error = (0, 0, 1 << 24)
    bins = [history(rng, error, 3000, clutter=3, noise=200) for _ in range(4)]
    gain = choose_gain(bins, 0)
    beats = configuration(4, 0, gain, load=(0, 0, 0)) + bins_packets(bins)
    beats += configuration(4, 1, gain) + bins_packets(bins)
    beats += configuration(4, 2, gain) + bins_packets(bins)
    return Case("levels", "levels 0, 1 and 2 on the same 4 bins with a pure quartic error",
                beats, error)


def weak_bins():
    rng = random.Random(103)
    error = (20000000, 0, 0)
    return [history(rng, error, 512, clutter=2, noise=16) for _ in range(4)], error


def config_case():
    rng = random.Random(104)
    loaded = (3000000, -2000000, 1500000)
    error = (12000000, 4000000, 2500000)
    bins = [history(rng, error, 3000, clutter=3, noise=200) for _ in range(2)]
    gain = choose_gain(bins, 0)
    weak, _ = weak_bins()

    # bits that the configuration word ignores are set in the second packet
    beats = configuration(2, 0, gain, load=loaded) + bins_packets(bins)
    beats += configuration(2, 1, gain, extra=0xA5A50800) + bins_packets(bins)
    beats += configuration(2, 3, gain) + bins_packets(bins)
    beats += configuration(4, 0, 12, load=(0, 0, 0)) + bins_packets(weak)
    beats += configuration(4, 0, 0, load=(0, 0, 0)) + bins_packets(weak)

    # Loads at the ends of the a2 range. An a2 of -2^31 or 2^31 shifts each
    # pair by a whole turn, so the block sees the small error alone, and the
    # update lands within 2^23 of a limit or saturates there.
    for load, shift in ((-(1 << 31) + (3 << 21), 1 << 22), (-(1 << 31) + (1 << 20), -(1 << 21)),
                        ((1 << 31) - (3 << 21), -(1 << 22)), ((1 << 31) - (1 << 20), 1 << 21)):
        edge = [history(rng, (shift, 0, 0), 3000, clutter=0, noise=100) for _ in range(2)]
        beats += configuration(2, 0, choose_gain(edge, 0), load=(load, 0, 0)) + bins_packets(edge)
    return Case("config", "loads, a pass keeping coefficients, level 3 as 2, weak input at gain 12 and 0, "
                "updates near and at the a2 limits", beats, error)


def malformed_case():
    rng = random.Random(105)
    error = (18000000, 0, 0)
    pool = [history(rng, error, 3000, clutter=3, noise=200) for _ in range(6)]
    gain = choose_gain(pool, 1)

    def good(i):
        return bin_packet(pool[i % len(pool)])

    # discarded before any configuration
    beats = good(0)

    # early and late bins inside a pass
    beats += configuration(4, 0, gain, load=(0, 0, 0))
    beats += good(1) + bin_packet(pool[2], length=100) + bin_packet(pool[3], length=600) + good(4)

    # cut short by a configuration packet, which then runs a pass
    beats += configuration(3, 0, gain) + good(5) + bin_packet(pool[0], length=200, tlast=False)
    beats += configuration(2, 1, max(gain - 1, 0), load=(17000000, 300000, -200000))
    beats += good(1) + good(2)

    # last bin dropped
    beats += configuration(2, 0, gain) + good(3) + bin_packet(pool[4], length=511)

    # one dropped bin only
    beats += configuration(1, 0, gain) + bin_packet(pool[5], length=10)

    # first bin dropped: the first bin accumulated must start the sums afresh
    beats += configuration(3, 0, gain) + bin_packet(pool[1], length=50) + good(2) + good(3)

    # missing TLAST merges two bins, then a surplus bin
    beats += configuration(3, 0, gain) + good(0)
    beats += bin_packet(pool[1], tlast=False) + bin_packet(pool[2])
    beats += good(3) + good(4)

    # configuration packet between bins of a pass
    beats += configuration(3, 0, gain) + good(5)
    beats += configuration(2, 0, gain) + good(0) + good(1)

    # malformed configuration packets end the pass, and bins are discarded
    load_word = configuration(2, 0, gain, load=(1, 2, 3))[0][0]
    beats += configuration(2, 0, gain) + good(2)
    beats += [(load_word, 1, 0), (1, 1, 1)] + good(3)
    beats += [(0x000, 1, 0), (0x000, 1, 1)] + bin_packet(pool[4], length=16)
    beats += [(0x000, 1, 0)] + good(5)
    beats += configuration(1, 0, gain) + good(0)

    # A dropped bin after three processed ones, long enough that the next bin
    # is not yet in its bank when the core hands the dropped one back. The
    # bins differ, so an accumulation too many changes the estimate.
    beats += configuration(5, 0, gain) + good(1) + good(2) + good(3) + bin_packet(pool[4], length=2000) + good(5)
    return Case("malformed", "discarded, dropped and merged bins, aborted passes, malformed configurations",
                beats, error)


def fullscale_case():
    rng = random.Random(106)
    error = (30000000, 0, 0)
    bins = [hard_limited(rng, error) for _ in range(256)]
    beats = configuration(256, 0, 1) + bins_packets(bins)
    return Case("fullscale", "256 hard-limited full-scale bins at gain 1, products saturate",
                beats, error)


def peak_limit_case():
    # A full-scale tone whose pair products all sit at 45 degrees, so that both
    # components saturate at gain 15, gives the largest power a bin can reach.
    # 256 such bins put the curvature of the peak above 2^27, and the loaded a2
    # moves the tone off the bin centre.
    frequency = 1 / 2048
    samples = []
    for n in range(model.BIN_WORDS):
        angle = 2 * math.pi * frequency * n
        samples.append((quantize(FULL_SCALE * math.cos(angle)), quantize(FULL_SCALE * math.sin(angle))))
    beats = configuration(256, 0, 15, load=(100000, 0, 0)) + bins_packets([samples] * 256)
    return Case("peak_limit", "256 full-scale tone bins at gain 15, the largest sums the input can reach",
                beats)


def tone_case():
    rng = random.Random(107)
    beats = []
    for level in range(3):
        size = model.sub_aperture_size(level)
        loaded = (rng.randint(-4000000, 4000000), rng.randint(-4000000, 4000000),
                  rng.randint(-4000000, 4000000))

        # residual quadratic puts the product tone near 3.3 bins
        residual = -3.3 / (2 * size * size) * 2 ** 40
        error = (loaded[0] + int(residual), loaded[1], loaded[2])
        tones = [history(rng, error, amplitude, clutter=0) for amplitude in (6000, 2500)]
        beats += configuration(2, level, 4, load=loaded) + bins_packets(tones)

        # pairs near the centre of the sub-aperture of pulse 129 interfere
        # with it, so the peak position depends on the twiddle phases
        centre = 2 * size * (129 // (2 * size)) + size // 2
        pairs = [(129, (20000, -7000), (15000, 9000))]
        spikes = [impulses(level, pairs),
                  impulses(level, pairs + [(centre - 3, (-12000, 30000), (25000, -18000)),
                                           (centre + 4, (9000, 9000), (-21000, 4000))])]
        gain = choose_gain(spikes, level)
        beats += configuration(2, level, gain) + bins_packets(spikes)

    # A noisy level-2 bin, found by search, in which one twiddle product of the
    # transform falls exactly on a rounding step, so that an error of one LSB
    # there moves df.
    rng = random.Random(254)
    error = (rng.randint(-30000000, 30000000), 0, 0)
    bins = [history(rng, error, 6000, clutter=3, noise=600)]
    beats += configuration(1, 2, choose_gain(bins, 2), load=(0, 0, 0)) + bins_packets(bins)
    return Case("tone", "single-tone and impulse bins, N = 2, levels 0 to 2, and a bin whose "
                "transform rounds on a boundary", beats)


def after_core_reset_case():
    rng = random.Random(108)
    error = (15000000, -1000000, 0)
    bins = [history(rng, error, 3000, clutter=3, noise=200) for _ in range(4)]
    gain = choose_gain(bins, 0)
    beats = configuration(4, 0, gain) + bins_packets(bins)
    return Case("after_core_reset", "one pass without load, so from zero coefficients", beats, error)


def after_fe_reset_case():
    rng = random.Random(109)
    error = (-9000000, 6000000, 1000000)
    bins = [history(rng, error, 3000, clutter=3, noise=200) for _ in range(2)]
    gain = choose_gain(bins, 1)
    beats = configuration(2, 0, gain, load=(-8000000, 5000000, 0)) + bins_packets(bins)
    beats += configuration(2, 1, gain) + bins_packets(bins)
    return Case("after_fe_reset", "pass A with load, pass B without load keeps A's coefficients",
                beats, error)


CASE_BUILDERS = (workload_case, levels_case, config_case, malformed_case, fullscale_case,
                 peak_limit_case, tone_case, after_core_reset_case, after_fe_reset_case)


# files

def input_entries(beats):
    return [(last << 33) | (user << 32) | (data & 0xFFFFFFFF) for data, user, last in beats]


def expected_entries(packets):
    return [((n == 7) << 32) | word for packet in packets for n, word in enumerate(packet)]


def write_hex(path, header, entries):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for entry in entries + [END_MARK]:
            handle.write(f"{entry:09X}\n")
    return os.path.getsize(path)


def write_case(case, width=model.BLOCK_WIDTH):
    header = f"// generated by model/gen_cases.py, case {case.name}: {case.purpose}"
    packets = model.run(case.beats, width)
    base = os.path.join(CASES, case.name)
    size = write_hex(base + ".in.hex", header, input_entries(case.beats))
    size += write_hex(base + ".exp.hex", header, expected_entries(packets))
    return size, len(packets)


def main():
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for builder in CASE_BUILDERS:
        case = builder()
        size, count = write_case(case)
        total += size
        print(f"{case.name:18s} {len(case.beats):7d} words {count:3d} results {size:9d} bytes")
    print(f"{'total':18s} {total:35d} bytes")


if __name__ == "__main__":
    main()
