"""Bit-exact reference model of the pab datapath, from derotation to the result beat."""

import math
from dataclasses import dataclass

BINS = 64
STREAMS = 32
SUBCARRIERS = 16
PILOT_WORDS = 128
FRACTION_BITS = 10
IFFT_BITS = 18
TWIDDLE_ONE = 16384
SLOPE_SCALE = 3084


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} does not fit {bits} signed bits")
    return value


def bit(value, index):
    return (value >> index) & 1


def bitrev6(n):
    return int(f"{n:06b}"[::-1], 2)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# Twiddle table

def twiddle_entry(exponent):
    angle = 2 * math.pi * exponent / BINS
    return (round_half_away(TWIDDLE_ONE * math.cos(angle)),
            round_half_away(TWIDDLE_ONE * math.sin(angle)))


TWIDDLES = [twiddle_entry(e) for e in range(BINS)]


def t1_exponent(p):
    return 4 * (p % 4) * (bit(p, 3) + 2 * bit(p, 2))


def t2_exponent(p):
    return (p % 16) * (bit(p, 5) + 2 * bit(p, 4))


def rotate(value, exponent):
    re, im = value
    c, s = TWIDDLES[exponent]
    return ((re * c - im * s + 8192) >> 14,
            (re * s + im * c + 8192) >> 14)


# Derotation

def pilot_symbol(word, stream):
    b0 = bit(word, 2 * stream)
    b1 = bit(word, 2 * stream + 1)
    return 1 - 2 * b0, 1 - 2 * b1


def stream_symbols(pilot, pilot_set, stream):
    return [pilot_symbol(pilot[BINS * pilot_set + n], stream) for n in range(BINS)]


def derotate(value, symbol):
    x, y = value
    a, b = symbol
    return a * x + b * y, a * y - b * x


def derotate_stream(bins, symbols):
    for x, y in bins:
        check_signed(x, 16, "bin real part")
        check_signed(y, 16, "bin imaginary part")
    return [derotate(value, symbol) for value, symbol in zip(bins, symbols)]


# IFFT

def check_array(array, what):
    for re, im in array:
        check_signed(re, IFFT_BITS, what)
        check_signed(im, IFFT_BITS, what)


def ifft(derotated):
    array = [derotated[bitrev6(p)] for p in range(BINS)]
    check_array(array, "IFFT input")

    for stage in range(6):
        if stage == 2:
            array = [rotate(v, t1_exponent(p)) for p, v in enumerate(array)]
            check_array(array, "T1 output")
        if stage == 4:
            array = [rotate(v, t2_exponent(p)) for p, v in enumerate(array)]
            check_array(array, "T2 output")

        half = 1 << stage
        for p in range(BINS):
            if p & half:
                continue
            u_re, u_im = array[p]
            v_re, v_im = array[p + half]
            if stage % 2 == 1 and bit(p, stage - 1):
                v_re, v_im = -v_im, v_re
            array[p] = ((u_re + v_re) >> 1, (u_im + v_im) >> 1)
            array[p + half] = ((u_re - v_re) >> 1, (u_im - v_im) >> 1)
        check_array(array, f"stage {stage} output")

    return array


# Magnitude and peak

def magnitudes(lags):
    result = []
    for re, im in lags:
        m = (re * re + im * im) >> 2
        if m >= 1 << 32:
            raise OverflowError(f"magnitude {m} does not fit 32 bits")
        result.append(m)
    return result


@dataclass
class StreamResult:
    lag: int
    peak: int
    left: int
    right: int
    next: int
    numerator: int
    denominator: int
    fraction: int
    flat: bool
    delay: int


def find_peak(m):
    peak = max(m)
    lag = m.index(peak)
    left = m[(lag - 1) % BINS]
    right = m[(lag + 1) % BINS]
    adjacent = {(lag - 1) % BINS, lag, (lag + 1) % BINS}
    next_highest = max(m[n] for n in range(BINS) if n not in adjacent)

    numerator = right - left
    denominator = 2 * peak - left - right
    if denominator == 0:
        fraction = 0
        flat = True
    else:
        quotient = abs(numerator) * 512 // denominator
        fraction = -quotient if numerator < 0 else quotient
        flat = False

    delay = signed((lag << FRACTION_BITS) + fraction, 16)
    return StreamResult(lag, peak, left, right, next_highest, numerator,
                        denominator, fraction, flat, delay)


def analyse_stream(bins, symbols):
    return find_peak(magnitudes(ifft(derotate_stream(bins, symbols))))


# Fit

def fit_polarization(delays, start):
    reference = delays[start]
    sum_d = 0
    sum_xd = 0
    for k in range(SUBCARRIERS):
        d = signed(delays[k] - reference, 16)
        sum_d += d
        sum_xd += (2 * k - 15) * d
    check_signed(sum_d, 20, "S_d")
    check_signed(sum_xd, 24, "S_xd")

    intercept = signed(reference + (sum_d >> 4), 16)
    slope = check_signed((sum_xd * SLOPE_SCALE) >> 16, 24, "slope")
    return intercept, slope


# Result beat and peak log record

@dataclass
class BlockResult:
    intercept_x: int
    intercept_y: int
    skew: int
    slope_x: int
    slope_y: int
    block: int
    start: int
    pilot_set: int
    flat_x: bool
    flat_y: bool
    loss: bool

    def beat(self):
        return ((self.intercept_x & 0xFFFF)
                | (self.intercept_y & 0xFFFF) << 16
                | (self.skew & 0xFFFF) << 32
                | (self.slope_x & 0xFFFFFF) << 48
                | (self.slope_y & 0xFFFFFF) << 72
                | (self.block & 0xFFFF) << 96
                | (self.start & 0xF) << 112
                | (self.pilot_set & 1) << 116
                | int(self.flat_x) << 117
                | int(self.flat_y) << 118
                | int(self.loss) << 119)


def decode_beat(beat):
    return BlockResult(
        intercept_x=signed(beat, 16),
        intercept_y=signed(beat >> 16, 16),
        skew=signed(beat >> 32, 16),
        slope_x=signed(beat >> 48, 24),
        slope_y=signed(beat >> 72, 24),
        block=(beat >> 96) & 0xFFFF,
        start=(beat >> 112) & 0xF,
        pilot_set=bit(beat, 116),
        flat_x=bool(bit(beat, 117)),
        flat_y=bool(bit(beat, 118)),
        loss=bool(bit(beat, 119)),
    )


def peak_record(result, block, pilot_set):
    return ((result.delay & 0xFFFF)
            | (block & 0xFFF) << 16
            | int(result.flat) << 28
            | (pilot_set & 1) << 29
            | (result.peak >> 16) << 32
            | (result.next >> 16) << 48)


# Block

def analyse_block(streams, pilot, pilot_set):
    if len(streams) != STREAMS or len(pilot) != PILOT_WORDS:
        raise ValueError("a block needs 32 streams and a 128-word pilot image")
    return [analyse_stream(streams[s], stream_symbols(pilot, pilot_set, s))
            for s in range(STREAMS)]


def fit_block(stream_results, pilot_set, start, block=0, loss=False):
    delays_x = [stream_results[2 * k].delay for k in range(SUBCARRIERS)]
    delays_y = [stream_results[2 * k + 1].delay for k in range(SUBCARRIERS)]
    intercept_x, slope_x = fit_polarization(delays_x, start)
    intercept_y, slope_y = fit_polarization(delays_y, start)

    return BlockResult(
        intercept_x=intercept_x,
        intercept_y=intercept_y,
        skew=signed(intercept_x - intercept_y, 16),
        slope_x=slope_x,
        slope_y=slope_y,
        block=block & 0xFFFF,
        start=start,
        pilot_set=pilot_set,
        flat_x=any(r.flat for r in stream_results[0::2]),
        flat_y=any(r.flat for r in stream_results[1::2]),
        loss=loss,
    )


def process_block(streams, pilot, pilot_set, start, block=0, loss=False):
    stream_results = analyse_block(streams, pilot, pilot_set)
    result = fit_block(stream_results, pilot_set, start, block, loss)
    records = [peak_record(r, block, pilot_set) for r in stream_results]
    return result, records


def lags(q6_10):
    return q6_10 / (1 << FRACTION_BITS)
