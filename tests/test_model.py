"""Checks of the reference model and its test vectors."""

import cmath
import math
import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as cases  # noqa: E402
import pda_model as model  # noqa: E402
import tables  # noqa: E402

# Relative errors of the fitted coefficient, and the residual of the quartic
# fit in radians RMS. Over 16 seeds at W = 16 and 12 we measured at most
# 0.33 %, 1.2 %, 3.5 % and 0.27 rad (from 2.09 rad before the pass).
QUADRATIC_TOLERANCE = 0.005
CUBIC_TOLERANCE = 0.02
QUARTIC_TOLERANCE = 0.05
QUARTIC_RESIDUAL = 0.35


def coefficients(packet):
    return tuple(model.signed(word, 32) for word in packet[1:4])


def offsets(packet):
    return [model.signed(word, 32) for word in packet[4:8]]


def header_fields(packet):
    word = packet[0]
    return {
        "mark": word >> 28,
        "drops": (word >> 12) & 0x1FF,
        "aborted": (word >> 11) & 1,
        "estimate": (word >> 10) & 1,
        "level": (word >> 8) & 3,
        "count": word & 0xFF,
    }


def residual_rms(error, estimate):
    """RMS over the aperture of the remaining phase error, in radians."""
    difference = tuple(e - a for e, a in zip(error, estimate))
    values = [2 * math.pi * cases.phase_error(difference, n - 256) for n in range(model.BIN_WORDS)]
    return math.sqrt(sum(v * v for v in values) / len(values))


def run_pass(bins, level, gain, load=(0, 0, 0), datapath=None, trace=None):
    beats = cases.configuration(len(bins), level, gain, load=load) + cases.bins_packets(bins)
    packets = model.run(beats, trace=trace, datapath=datapath)
    assert len(packets) == 1
    return packets[0]


# tables

def test_interpolation_table_matches_plan():
    assert tables.dtab() == list(model.DTAB)


def test_refit_constants_match_plan():
    assert tables.refit_constants() == model.REFIT


def test_rom_tables():
    hann = tables.hann16()
    real, imag = tables.twiddle16()
    atan = tables.atan18()
    assert (hann[0], hann[64], hann[128], hann[192]) == (0, 16384, 32767, 16384)
    assert (real[0], imag[0], real[64], imag[64]) == (32767, 0, 0, -32768)
    assert atan[0] == 32768 and atan[15] == 1

    # a float error near a rounding tie would make the tables machine dependent
    margin = min(abs(value % 1 - 0.5) for value in tables.unrounded_values())
    assert margin > 1e-6


# datapath steps

@pytest.mark.parametrize("level", [0, 1, 2])
def test_phase_accumulators_match_polynomial(level):
    rng = random.Random(11)
    size = model.sub_aperture_size(level)
    limits = [-(1 << 31), (1 << 31) - 1]
    trials = [tuple(rng.choice(limits) for _ in range(3)) for _ in range(4)]
    trials += [tuple(rng.randint(*limits) for _ in range(3)) for _ in range(8)]
    for coefficients_ in trials:
        starts = model.start_values(coefficients_, level)
        for s in range(1 << level):
            psis = model.phase_differences(starts[s], size)
            for k in range(size):
                t1 = 2 * size * s + k - 256
                direct = (model.phase(coefficients_, t1 + size)
                          - model.phase(coefficients_, t1)) & model.PHASE_MASK
                assert psis[k] == direct


@pytest.mark.parametrize("width", [12, 16])
def test_cordic_rotates(width):
    datapath = model.Datapath(width)
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(width))
    limit = 1 << (width - 3)
    rng = random.Random(12)
    worst = 0.0
    for _ in range(2000):
        x, y = rng.randrange(-limit, limit), rng.randrange(-limit, limit)
        angle = rng.randrange(1 << (width + 2))
        turns = angle / (1 << (width + 2))
        expected = gain * complex(x, y) * cmath.exp(2j * math.pi * turns)
        result = complex(*model.cordic(x, y, angle, datapath))
        worst = max(worst, abs(result - expected))
    # measured 8.8 LSB at W = 16 and 7.8 at W = 12
    assert worst < 12


@pytest.mark.parametrize("width", [12, 16])
@pytest.mark.parametrize("level", [0, 1, 2])
def test_fft_matches_dft(width, level):
    datapath = model.Datapath(width)
    size = model.sub_aperture_size(level)
    bits = 8 - level
    rng = random.Random(13 + level)
    limit = 1 << (width - 2)
    frame = [(rng.randrange(-limit, limit), rng.randrange(-limit, limit))
             for _ in range(model.FRAME)]
    spectrum = model.fft(frame, level, datapath)
    worst = 0.0
    for s in range(1 << level):
        block = np.array([complex(*frame[s * size + k]) for k in range(size)])
        reference = np.fft.fft(block) / size
        for f in range(size):
            value = complex(*spectrum[s * size + model.bit_reverse(f, bits)])
            worst = max(worst, abs(value - reference[f]))
    # measured at most 3.3 LSB
    assert worst < 5


def test_conjugate_product_saturates():
    low = -(1 << 15)
    assert model.conjugate_product((low, low), (low, low), 0, 16) == ((1 << 13) - 1, 0)
    assert model.conjugate_product((low, 0), ((1 << 15) - 1, 0), 15, 16) == (-(1 << 13), 0)
    assert model.conjugate_product((3, 4), (5, -6), 0, 16) == (-1, 0)


def test_sum_clamp_and_peak_ties():
    spectrum = [(0, 0)] * model.FRAME
    spectrum[10] = (1 << 15, 0)
    spectrum[20] = (1 << 15, 0)
    sums = [model.SUM_MAX - 5] * model.FRAME
    new_sums, peaks = model.accumulate(sums, spectrum, False, 0, 16)
    assert new_sums[10] == model.SUM_MAX and new_sums[11] == model.SUM_MAX - 5
    assert peaks == [10]
    new_sums, peaks = model.accumulate(None, spectrum, True, 1, 16)
    assert new_sums[20] == 1 << 22 and peaks == [10, 128]


# packet rules

def good_bin(value=(1000, -1000)):
    return cases.bin_packet([value] * model.BIN_WORDS)


def test_packet_rules():
    config = cases.configuration(3, 1, 4)
    beats = good_bin() + config + good_bin() + cases.bin_packet([(1, 1)], length=40)
    beats += good_bin()[:300] + cases.configuration(1, 0, 0) + good_bin() + good_bin()
    descriptors = model.ingest(beats)
    assert [(d.index, d.first, d.last, d.dropped, d.drop_count) for d in descriptors] == [
        (0, True, False, False, 0),
        (1, False, False, True, 1),
        (2, False, True, True, 2),
        (0, True, True, False, 0),
    ]
    assert descriptors[0].configuration.level == 1 and descriptors[0].configuration.gain == 4

    malformed = [
        [(0x400, 1, 1)],
        [(0x000, 1, 0), (0x000, 1, 1)],
        cases.configuration(1, 0, 0, load=(1, 2, 3))[:3],
        [(0x000, 1, 0)],
    ]
    for packet in malformed:
        assert model.ingest(packet + good_bin()) == []


def test_malformed_case_results():
    case = cases.malformed_case()
    trace = model.Trace()
    packets = model.run(case.beats, trace=trace)
    fields = [header_fields(packet) for packet in packets]
    assert all(field["mark"] == 0b1010 for field in fields)
    assert [field["count"] for field in fields] == list(range(1, 13))
    assert [(f["drops"], f["aborted"], f["estimate"], f["level"]) for f in fields] == [
        (2, 0, 1, 0),
        (1, 1, 0, 0),
        (0, 0, 1, 1),
        (1, 0, 1, 0),
        (1, 0, 0, 0),
        (1, 0, 1, 0),
        (1, 0, 1, 0),
        (0, 1, 0, 0),
        (0, 0, 1, 0),
        (0, 1, 0, 0),
        (0, 0, 1, 0),
        (1, 0, 1, 0),
    ]
    for packet, record in zip(packets, trace.passes):
        if not record["estimate"]:
            assert offsets(packet) == [0, 0, 0, 0]
            assert record["coefficients"] == record["coefficients_before"]


# estimates

def estimate_bins(error, seed, count=8):
    rng = random.Random(seed)
    return [cases.history(rng, error, 3000, clutter=0, noise=300) for _ in range(count)]


def quadratic_error(datapath=None):
    error = (20000000, 0, 0)
    bins = estimate_bins(error, 21)
    estimate = coefficients(run_pass(bins, 0, cases.choose_gain(bins, 0), datapath=datapath))
    return abs(estimate[0] - error[0]) / error[0]


def cubic_error(datapath=None):
    error = (0, 16777216, 0)
    bins = estimate_bins(error, 22)
    estimate = coefficients(run_pass(bins, 1, cases.choose_gain(bins, 1), datapath=datapath))
    return abs(estimate[1] - error[1]) / error[1]


def quartic_error(datapath=None):
    error = (0, 0, 16777216)
    bins = estimate_bins(error, 23)
    estimate = coefficients(run_pass(bins, 2, cases.choose_gain(bins, 2), datapath=datapath))
    return abs(estimate[2] - error[2]) / error[2], residual_rms(error, estimate)


@pytest.mark.parametrize("width", [12, 16])
def test_estimates(width):
    datapath = model.Datapath(width)
    # these seeds give 0.25 %, 0.46 %, 2.3 % and 0.12 rad at W = 16
    assert quadratic_error(datapath) < QUADRATIC_TOLERANCE
    assert cubic_error(datapath) < CUBIC_TOLERANCE
    relative, residual = quartic_error(datapath)
    assert relative < QUARTIC_TOLERANCE
    assert residual < QUARTIC_RESIDUAL


def test_flipped_twiddle_is_caught():
    real, imag = tables.twiddle16()
    broken = model.Datapath(16, twiddles=(real, [-value for value in imag]))
    with pytest.raises(AssertionError):
        assert quadratic_error(broken) < QUADRATIC_TOLERANCE


def test_quartic_levels():
    case = cases.levels_case()
    packets = model.run(case.beats)
    residuals = [residual_rms(case.error, (0, 0, 0))]
    residuals += [residual_rms(case.error, coefficients(packet)) for packet in packets]
    # We measured 2.09, 0.64, 0.18 and 0.02 rad.
    assert residuals[1] < 0.5 * residuals[0]
    assert residuals[2] < 0.5 * residuals[1]
    assert residuals[3] < 0.5 * residuals[2]


def test_weak_input():
    # an amplitude of 512 is 2^18 in the product, which a gain of 12 brings
    # just under the clamp at 2^31
    weak, error = cases.weak_bins()
    recovered = run_pass(weak, 0, 12)
    assert abs(coefficients(recovered)[0] - error[0]) < QUADRATIC_TOLERANCE * error[0]

    # At gain 0 the products are below one LSB of the W-bit word and only the
    # floor of the shift is left (0 or -1), so the sums stay at a few counts
    # and the update carries no information: it is far from the error.
    trace = model.Trace()
    lost = run_pass(weak, 0, 0, trace=trace)
    assert max(trace.bins[-1]["sums"]) < 64
    assert header_fields(lost)["estimate"] == 1
    assert abs(coefficients(lost)[0] - error[0]) > 0.5 * error[0]


def test_fullscale():
    case = cases.fullscale_case()
    trace = model.Trace()
    packets = model.run(case.beats, trace=trace)
    samples = model.ingest(case.beats)[0].samples
    # at gain 1 every product of hard-limited samples clips
    clipped = 0
    for k in range(256):
        i1, q1 = samples[k]
        i2, q2 = samples[k + 256]
        clipped += max(abs(i1 * i2 + q1 * q2), abs(q1 * i2 - i1 * q2)) << 1 > (1 << 31) - 1
    assert clipped == 256

    # the shifted power stays below 2^22 at W = 16, so 256 bins never reach the clamp
    largest = max(trace.bins[-1]["sums"])
    assert 1 << 24 < largest < model.SUM_MAX
    estimate = coefficients(packets[0])
    assert abs(estimate[0] - case.error[0]) < QUADRATIC_TOLERANCE * case.error[0]

    narrow = coefficients(model.run(case.beats, width=12)[0])
    assert abs(narrow[0] - case.error[0]) < QUADRATIC_TOLERANCE * case.error[0]


@pytest.mark.parametrize("width", [12, 13, 14, 15])
def test_cases_at_every_width(width):
    for builder in cases.CASE_BUILDERS:
        if builder is not cases.fullscale_case:
            case = builder()
            reference = model.run(case.beats)
            packets = model.run(case.beats, width)
            assert [packet[0] for packet in packets] == [packet[0] for packet in reference]


def test_committed_cases_match_model():
    for builder in cases.CASE_BUILDERS:
        case = builder()
        base = os.path.join(ROOT, "tests", "cases", case.name)
        packets = model.run(case.beats)
        for suffix, entries in ((".in.hex", cases.input_entries(case.beats)),
                                (".exp.hex", cases.expected_entries(packets))):
            with open(base + suffix) as handle:
                lines = handle.read().split("\n")
            assert lines[0].startswith(f"// generated by model/gen_cases.py, case {case.name}: ")
            assert [int(line, 16) for line in lines[1:] if line] == entries + [cases.END_MARK]
