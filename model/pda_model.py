"""Bit-accurate reference model of the pda block."""

import argparse
import json
from dataclasses import asdict, dataclass, field

import tables

BIN_WORDS = 512
FRAME = 256
PHASE_BITS = 56
PHASE_MASK = (1 << PHASE_BITS) - 1
SUM_MAX = (1 << 32) - 1
HEADER_MARK = 0b1010

# DATA_WIDTH of the block as built
BLOCK_WIDTH = 12

DTAB = (0, 495, 912, 1235, 1482, 1673, 1824, 1947, 2048)

# rows a2, a3, a4 of K[L][i][s]
REFIT = {
    0: ((-134217728,),),
    1: ((191049166, 191049166),
        (178956971, -178956971),
        (-274481554, -274481554)),
    2: ((149787797, -1223529621, -1223529621, 149787797),
        (429496730, 143165577, -143165577, -429496730),
        (-357913941, 357913941, 357913941, -357913941)),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min(value, (1 << (bits - 1)) - 1))


def check_range(value, bits, where):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ArithmeticError(f"{where}: {value} does not fit {bits} bits")


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def sub_aperture_size(level):
    return FRAME >> level


class Datapath:
    """Width W and the tables that depend on it."""

    def __init__(self, width=16, twiddles=None):
        if not 12 <= width <= 16:
            raise ValueError("DATA_WIDTH must be 12 to 16")
        self.width = width
        shift = 16 - width
        self.atan = [value >> shift for value in tables.atan18()[:width]]
        self.hann = [value >> shift for value in tables.hann16()]
        real, imag = twiddles if twiddles is not None else tables.twiddle16()
        self.twiddle_real = [value >> shift for value in real]
        self.twiddle_imag = [value >> shift for value in imag]


@dataclass
class Trace:
    """Intermediate values, filled in when a trace is passed to run()."""
    bins: list = field(default_factory=list)
    passes: list = field(default_factory=list)


# input packets

@dataclass
class Packet:
    user: int
    words: list
    tlast: bool


def split_packets(beats):
    """A packet ends at TLAST or before a word whose TUSER differs."""
    packets = []
    current = None
    for data, user, last in beats:
        if current is not None and user != current.user:
            packets.append(current)
            current = None
        if current is None:
            current = Packet(user, [], False)
        current.words.append(data & 0xFFFFFFFF)
        if last:
            current.tlast = True
            packets.append(current)
            current = None
    # an unterminated packet at the end of the input never completes
    return packets


# front end

@dataclass
class Configuration:
    count: int
    level: int
    gain: int
    load: bool
    coefficients: tuple


@dataclass
class Descriptor:
    index: int
    first: bool
    last: bool
    dropped: bool
    drop_count: int
    configuration: Configuration
    samples: list


def decode_configuration(packet):
    """The configuration of a well-formed packet, None for a malformed one."""
    word = packet.words[0]
    load = bool((word >> 10) & 1)
    length = 4 if load else 1
    if len(packet.words) != length or not packet.tlast:
        return None
    level = min((word >> 8) & 3, 2)
    coefficients = (0, 0, 0)
    if load:
        coefficients = tuple(signed(value, 32) for value in packet.words[1:4])
    return Configuration((word & 0xFF) + 1, level, (word >> 12) & 0xF, load, coefficients)


def decode_samples(words):
    return [(signed(word, 16), signed(word >> 16, 16)) for word in words]


def ingest(beats):
    """Bins handed to the core, in order, each with its descriptor."""
    descriptors = []
    configuration = None
    received = 0
    drops = 0
    for packet in split_packets(beats):
        if packet.user:
            configuration = decode_configuration(packet)
            received = 0
            drops = 0
            continue

        # no pass active, or its N bins are in
        if configuration is None or received == configuration.count:
            continue

        good = len(packet.words) == BIN_WORDS and packet.tlast
        drops += 0 if good else 1
        descriptors.append(Descriptor(
            index=received,
            first=received == 0,
            last=received == configuration.count - 1,
            dropped=not good,
            drop_count=drops,
            configuration=configuration,
            samples=decode_samples(packet.words) if good else None,
        ))
        received += 1
    return descriptors


# phase accumulators

def phase(coefficients, t):
    a2, a3, a4 = coefficients
    return ((a2 << 16) * t ** 2 + (a3 << 8) * t ** 3 + a4 * t ** 4) & PHASE_MASK


def forward_differences(coefficients, t):
    a2, a3, a4 = coefficients
    quadratic = (a2 << 16) & PHASE_MASK
    cubic = (a3 << 8) & PHASE_MASK
    quartic = a4 & PHASE_MASK
    f0 = quadratic * t ** 2 + cubic * t ** 3 + quartic * t ** 4
    f1 = (quadratic * (2 * t + 1) + cubic * (3 * t ** 2 + 3 * t + 1)
          + quartic * (4 * t ** 3 + 6 * t ** 2 + 4 * t + 1))
    f2 = 2 * quadratic + cubic * (6 * t + 6) + quartic * (12 * t ** 2 + 24 * t + 14)
    f3 = 6 * cubic + quartic * (24 * t + 36)
    return [value & PHASE_MASK for value in (f0, f1, f2, f3)]


def start_values(coefficients, level):
    """(psi0, d1, d2, d3) of every sub-aperture of the level."""
    size = sub_aperture_size(level)
    values = []
    for s in range(1 << level):
        t1 = 2 * size * s - 256
        early = forward_differences(coefficients, t1)
        late = forward_differences(coefficients, t1 + size)
        values.append(tuple((b - a) & PHASE_MASK for a, b in zip(early, late)))
    return values


def phase_differences(start, count):
    psi, d1, d2, d3 = start
    result = []
    for _ in range(count):
        result.append(psi)
        psi, d1, d2 = (psi + d1) & PHASE_MASK, (d1 + d2) & PHASE_MASK, (d2 + d3) & PHASE_MASK
    return result


def rotation_angle(psi, width):
    return psi >> (PHASE_BITS - (width + 2))


# conjugate product, rotation and taper

def conjugate_product(early, late, gain, width):
    i1, q1 = early
    i2, q2 = late
    real = saturate((i1 * i2 + q1 * q2) << gain, 32)
    imag = saturate((q1 * i2 - i1 * q2) << gain, 32)
    return real >> (34 - width), imag >> (34 - width)


def cordic(x, y, angle, datapath):
    width = datapath.width
    quadrant = angle >> width
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    z = angle & ((1 << width) - 1)
    for i in range(width):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - datapath.atan[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + datapath.atan[i]
        check_range(x, width, "cordic x")
        check_range(y, width, "cordic y")
    return x, y


def taper(x, y, weight, width):
    return (x * weight) >> (width - 1), (y * weight) >> (width - 1)


def product_pass(samples, level, gain, starts, datapath):
    """The frame of tapered products, by frame address."""
    size = sub_aperture_size(level)
    frame = [None] * FRAME
    for s in range(1 << level):
        psis = phase_differences(starts[s], size)
        for k in range(size):
            n1 = 2 * size * s + k
            vr, vi = conjugate_product(samples[n1], samples[n1 + size], gain, datapath.width)
            angle = rotation_angle(psis[k], datapath.width)
            x, y = cordic(vr, vi, angle, datapath)
            frame[s * size + k] = taper(x, y, datapath.hann[k << level], datapath.width)
    return frame


# transform

def butterfly(a, b, exponent, datapath):
    width = datapath.width
    twiddle_real = datapath.twiddle_real[exponent]
    twiddle_imag = datapath.twiddle_imag[exponent]
    sum_real = (a[0] + b[0]) >> 1
    sum_imag = (a[1] + b[1]) >> 1
    diff_real = a[0] - b[0]
    diff_imag = a[1] - b[1]
    out_real = (diff_real * twiddle_real - diff_imag * twiddle_imag) >> width
    out_imag = (diff_real * twiddle_imag + diff_imag * twiddle_real) >> width
    for value in (sum_real, sum_imag, out_real, out_imag):
        check_range(value, width, "butterfly")
    return (sum_real, sum_imag), (out_real, out_imag)


def fft(frame, level, datapath):
    """In-place decimation in frequency; the level skips stages 0 to L - 1."""
    data = list(frame)
    for stage in range(level, 8):
        span_bits = 7 - stage
        span = 1 << span_bits
        for b in range(128):
            address = ((b >> span_bits) << (span_bits + 1)) | (b & (span - 1))
            exponent = (b & (span - 1)) << stage
            data[address], data[address + span] = butterfly(
                data[address], data[address + span], exponent, datapath)
    return data


# power sums and peak

def power(value, width):
    return (value[0] ** 2 + value[1] ** 2) >> (2 * width - 24)


def accumulate(sums, spectrum, first, level, width):
    """New sums, and the frame address of each sub-aperture's largest sum."""
    size = sub_aperture_size(level)
    new_sums = []
    peaks = [None] * (1 << level)
    for address in range(FRAME):
        value = power(spectrum[address], width)
        total = value if first else min(sums[address] + value, SUM_MAX)
        new_sums.append(total)
        s = address // size
        # a tie keeps the lower address
        if peaks[s] is None or total > new_sums[peaks[s]]:
            peaks[s] = address
    return new_sums, peaks


def interpolate(sums, peaks, level):
    """df of every sub-aperture in 2^-12 bins."""
    size = sub_aperture_size(level)
    bits = 8 - level
    offsets = []
    for s, address in enumerate(peaks):
        base = s * size
        f = bit_reverse(address - base, bits)
        centre = sums[address]
        lower = sums[base + bit_reverse((f - 1) % size, bits)]
        upper = sums[base + bit_reverse((f + 1) % size, bits)]

        numerator = upper - lower
        denominator = 2 * (2 * centre - upper - lower)
        magnitude = 0
        if denominator != 0:
            magnitude = min(abs(numerator) * 4096 // denominator, 2047)
        i = magnitude >> 8
        r = magnitude & 255
        correction = DTAB[i] + (((DTAB[i + 1] - DTAB[i]) * r) >> 8)
        if numerator < 0:
            correction = -correction

        signed_bin = f if f < size // 2 else f - size
        offsets.append(signed_bin * 4096 + correction)
    return offsets


# refit

def refit(coefficients, level, offsets):
    updated = list(coefficients)
    for row, constants in enumerate(REFIT[level]):
        step = sum(constant * offset for constant, offset in zip(constants, offsets)) >> 16
        updated[row] = saturate(coefficients[row] + step, 32)
    return tuple(updated)


# result packet

def header_word(drop_count, aborted, estimate, level, pass_count):
    return ((HEADER_MARK << 28) | (drop_count << 12) | (int(aborted) << 11)
            | (int(estimate) << 10) | (level << 8) | (pass_count & 0xFF))


def result_packet(header, coefficients, offsets):
    words = [header] + list(coefficients) + list(offsets) + [0] * (4 - len(offsets))
    return [word & 0xFFFFFFFF for word in words]


# core sequencing

@dataclass
class PassState:
    level: int
    gain: int
    starts: list
    drop_count: int = 0
    accumulated: int = 0
    sums: list = None
    peaks: list = None


class Core:
    def __init__(self, datapath, trace=None):
        self.datapath = datapath
        self.trace = trace
        self.coefficients = (0, 0, 0)
        self.pass_count = 0
        self.state = None
        self.packets = []

    def bin(self, descriptor):
        configuration = descriptor.configuration
        if descriptor.first:
            if self.state is not None:
                self.finish(aborted=True)
            if configuration.load:
                self.coefficients = configuration.coefficients
            starts = start_values(self.coefficients, configuration.level)
            self.state = PassState(configuration.level, configuration.gain, starts)
        state = self.state
        state.drop_count = descriptor.drop_count

        if not descriptor.dropped:
            frame = product_pass(descriptor.samples, state.level, state.gain,
                                 state.starts, self.datapath)
            spectrum = fft(frame, state.level, self.datapath)
            state.sums, state.peaks = accumulate(state.sums, spectrum, state.accumulated == 0,
                                                 state.level, self.datapath.width)
            state.accumulated += 1
            if self.trace is not None:
                self.trace.bins.append({
                    "pass": self.pass_count + 1,
                    "index": descriptor.index,
                    "frame": frame,
                    "spectrum": spectrum,
                    "sums": list(state.sums),
                })

        if descriptor.last:
            self.finish(aborted=False)

    def finish(self, aborted):
        state = self.state
        estimate = not aborted and state.accumulated > 0
        before = self.coefficients
        offsets = [0] * (1 << state.level)
        if estimate:
            offsets = interpolate(state.sums, state.peaks, state.level)
            self.coefficients = refit(self.coefficients, state.level, offsets)

        self.pass_count += 1
        header = header_word(state.drop_count, aborted, estimate, state.level, self.pass_count)
        self.packets.append(result_packet(header, self.coefficients, offsets))
        if self.trace is not None:
            self.trace.passes.append({
                "pass": self.pass_count,
                "level": state.level,
                "aborted": aborted,
                "estimate": estimate,
                "drop_count": state.drop_count,
                "accumulated": state.accumulated,
                "coefficients_before": before,
                "coefficients": self.coefficients,
                "start_values": state.starts,
                "peaks": state.peaks if estimate else None,
                "offsets": offsets,
            })
        self.state = None


def run(beats, width=BLOCK_WIDTH, trace=None, datapath=None):
    """Result packets (eight words each) for a list of (tdata, tuser, tlast) beats."""
    core = Core(datapath or Datapath(width), trace)
    for descriptor in ingest(beats):
        core.bin(descriptor)
    return core.packets


# command line

def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            entry = int(line, 16)
            if entry == 0xFFFFFFFFF:
                break
            beats.append((entry & 0xFFFFFFFF, (entry >> 32) & 1, (entry >> 33) & 1))
    return beats


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case input file.")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--dump", help="write the intermediate values to this JSON file")
    arguments = parser.parse_args()

    trace = Trace()
    for packet in run(read_beats(arguments.input), arguments.width, trace):
        print(" ".join(f"{word:08X}" for word in packet))
    if arguments.dump:
        with open(arguments.dump, "w") as handle:
            json.dump(asdict(trace), handle)


if __name__ == "__main__":
    main()
