"""Constant tables of the pda datapath, computed from their definitions."""

import math

import numpy as np

SIZE = 256
CORDIC_STEPS = 16


def round_half_up(value):
    return math.floor(value + 0.5)


# hann, twiddle and arctangent tables

def hann16():
    return [min(round_half_up(32768 * math.sin(math.pi * i / SIZE) ** 2), 32767)
            for i in range(SIZE)]


def twiddle16():
    real = [min(round_half_up(32768 * math.cos(2 * math.pi * e / SIZE)), 32767)
            for e in range(SIZE // 2)]
    imag = [round_half_up(-32768 * math.sin(2 * math.pi * e / SIZE))
            for e in range(SIZE // 2)]
    return real, imag


def atan18():
    return [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18)
            for i in range(CORDIC_STEPS)]


def unrounded_values():
    """Every value above before rounding, to check that none sits near a tie."""
    values = [32768 * math.sin(math.pi * i / SIZE) ** 2 for i in range(SIZE)]
    values += [32768 * math.cos(2 * math.pi * e / SIZE) for e in range(SIZE // 2)]
    values += [-32768 * math.sin(2 * math.pi * e / SIZE) for e in range(SIZE // 2)]
    values += [math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18 for i in range(CORDIC_STEPS)]
    return values


# interpolation table

def hann_kernel(x):
    """Amplitude of a Hann-windowed tone at x bins from its frequency."""
    if abs(x) < 1e-12:
        return 1.0
    if abs(abs(x) - 1) < 1e-12:
        return 0.5
    return abs(math.sin(math.pi * x) / (math.pi * x) / (1 - x * x))


def parabolic_estimate(offset):
    """Parabolic peak estimate on power for a tone at offset bins from the peak bin."""
    centre = hann_kernel(offset) ** 2
    upper = hann_kernel(1 - offset) ** 2
    lower = hann_kernel(1 + offset) ** 2
    return (upper - lower) / (2 * (2 * centre - upper - lower))


def true_offset(estimate):
    low, high = 0.0, 0.5
    for _ in range(100):
        middle = (low + high) / 2
        if parabolic_estimate(middle) < estimate:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def dtab():
    """Tone offset in 2^-12 bins at the parabolic estimates 0, 1/16, ..., 8/16."""
    return [round_half_up(4096 * true_offset(i / 16)) for i in range(9)]


# refit constants

def local_sensitivity(level, sub_aperture):
    """df of one sub-aperture per unit of a2, a3 and a4 (first order).

    The spectral peak sits at the Hann-weighted mean over the pairs of the
    product's frequency, -(phi'(t + D) - phi'(t)) cycles a pulse.
    """
    size = SIZE >> level
    k = np.arange(size)
    weight = np.sin(np.pi * k / size) ** 2
    t = 2 * size * sub_aperture + k - 256.0

    def mean(values):
        return float(np.sum(weight * values) / np.sum(weight))

    per_turn = [
        2.0,
        3.0 * mean(2 * t + size),
        4.0 * mean(3 * t * t + 3 * t * size + size * size),
    ]
    units = [2.0 ** -40, 2.0 ** -48, 2.0 ** -56]
    return [-4096.0 * size * size * per_turn[i] * units[i] for i in range(3)]


def refit_constants():
    """K[L][i][s]: rows a2, a3, a4 (as many as the level fits), scaled by 2^16.

    Level 0 fits a2 alone and level 2 fits all three by least squares. Level 1
    has two estimates for three unknowns, so it also holds the level-0
    estimate at zero: a pass at level 0 has just fitted it, and the condition
    lets level 1 split the symmetric curvature between a2 and a4 instead of
    pushing all of it into a2.
    """
    constants = {}
    for level in range(3):
        design = np.array([local_sensitivity(level, s) for s in range(1 << level)])
        if level == 0:
            solution = np.linalg.pinv(design[:, :1]) * 65536.0
        elif level == 1:
            held = np.vstack([design, local_sensitivity(0, 0)])
            solution = np.linalg.inv(held)[:, :2] * 65536.0
        else:
            solution = np.linalg.pinv(design) * 65536.0
        constants[level] = tuple(tuple(round_half_up(value) for value in row)
                                 for row in solution)
    return constants
