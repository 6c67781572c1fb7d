#!/usr/bin/env python3
"""Golden arithmetic of one lane and stimulus for the lane unit bench.

The arithmetic follows the specification, section "Datapath arithmetic", in
plain integer math on arrays, with no reference to the pipeline. Each test
writes a cycle-by-cycle stimulus file and the records that the lane must
produce, for tests/lane/pab_lane_tb.sv.
"""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

SIZE = 64
MASK32 = (1 << 32) - 1


def bitrev6(n):
    return int(f"{n:06b}"[::-1], 2)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COSINE = [round_half_away(16384 * math.cos(2 * math.pi * e / SIZE)) for e in range(SIZE)]
SINE = [round_half_away(16384 * math.sin(2 * math.pi * e / SIZE)) for e in range(SIZE)]


def bit(value, index):
    return (value >> index) & 1


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def derotate(x, y, b0, b1):
    a = 1 - 2 * b0
    b = 1 - 2 * b1
    return a * x + b * y, a * y - b * x


def twiddle(element, e):
    re, im = element
    c = COSINE[e]
    s = SINE[e]
    return (re * c - im * s + 8192) >> 14, (re * s + im * c + 8192) >> 14


def transform(derotated):
    """64-point IFFT of the specification, scaled by 1/64, on integer pairs."""
    work = [derotated[bitrev6(p)] for p in range(SIZE)]
    for stage in range(6):
        if stage == 2:
            work = [twiddle(work[p], 4 * (p % 4) * (bit(p, 3) + 2 * bit(p, 2))) for p in range(SIZE)]
        if stage == 4:
            work = [twiddle(work[p], (p % 16) * (bit(p, 5) + 2 * bit(p, 4))) for p in range(SIZE)]
        half = 1 << stage
        for p in range(SIZE):
            if p & half:
                continue
            u = work[p]
            v = work[p + half]
            if stage % 2 == 1 and bit(p, stage - 1):
                v = (-v[1], v[0])
            work[p] = ((u[0] + v[0]) >> 1, (u[1] + v[1]) >> 1)
            work[p + half] = ((u[0] - v[0]) >> 1, (u[1] - v[1]) >> 1)
        for re, im in work:
            assert fits(re, 18) and fits(im, 18), "IFFT value leaves 18 bits"
    return work


def record(bins, symbols):
    """Peak record of one stream: (delay, peak, next, flat), plus the lags."""
    derotated = []
    for (x, y), (b0, b1) in zip(bins, symbols):
        re, im = derotate(x, y, b0, b1)
        assert fits(re, 18) and fits(im, 18)
        derotated.append((re, im))
    lags = transform(derotated)
    magnitude = [((re * re + im * im) >> 2) & MASK32 for re, im in lags]

    peak = max(magnitude)
    lag = magnitude.index(peak)
    left = magnitude[(lag - 1) % SIZE]
    right = magnitude[(lag + 1) % SIZE]
    excluded = {(lag - 1) % SIZE, lag, (lag + 1) % SIZE}
    following = max(magnitude[n] for n in range(SIZE) if n not in excluded)

    numerator = right - left
    denominator = 2 * peak - left - right
    assert denominator >= 0
    if denominator == 0:
        fraction = 0
        flat = 1
    else:
        quotient = abs(numerator) * 512 // denominator
        assert 0 <= quotient <= 512
        fraction = quotient if numerator >= 0 else -quotient
        flat = 0
    delay = ((lag << 10) + fraction) % (1 << 16)
    return (delay, peak, following, flat), lags, derotated


def check_against_numpy(rng, count):
    """The integer transform matches numpy.fft.ifft up to its rounding."""
    worst = 0.0
    for _ in range(count):
        bins = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(SIZE)]
        symbols = [(rng.randint(0, 1), rng.randint(0, 1)) for _ in range(SIZE)]
        _, lags, derotated = record(bins, symbols)
        expected = np.fft.ifft(np.array([complex(re, im) for re, im in derotated]))
        got = np.array([complex(re, im) for re, im in lags])
        worst = max(worst, float(np.max(np.abs(got - expected))))
    assert worst < 6.0, f"integer IFFT differs from numpy by {worst}"
    return worst


# Frames

def symbol_of(p):
    """Bin value of pilot symbol p = a + j*b."""
    return (1 - 2 * p[0], 1 - 2 * p[1])


def tone(rng, delay, amplitude, symbols=None, noise=0):
    """Bins whose correlation peaks at a (fractional) lag."""
    if symbols is None:
        symbols = [(rng.randint(0, 1), rng.randint(0, 1)) for _ in range(SIZE)]
    bins = []
    for n in range(SIZE):
        angle = -2 * math.pi * n * delay / SIZE
        value = amplitude * complex(math.cos(angle), math.sin(angle))
        a, b = symbol_of(symbols[n])
        value *= complex(a, b) / 2
        x = round(value.real) + (rng.randint(-noise, noise) if noise else 0)
        y = round(value.imag) + (rng.randint(-noise, noise) if noise else 0)
        bins.append((max(-32768, min(32767, x)), max(-32768, min(32767, y))))
    return bins, symbols


def random_frame(rng):
    bins = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(SIZE)]
    symbols = [(rng.randint(0, 1), rng.randint(0, 1)) for _ in range(SIZE)]
    return bins, symbols


def small_frame(rng, limit):
    bins = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(SIZE)]
    symbols = [(rng.randint(0, 1), rng.randint(0, 1)) for _ in range(SIZE)]
    return bins, symbols


def coarse_frame(rng, values):
    """Bins on a coarse grid, so that many twiddle products end exactly on a half."""
    bins = [(rng.choice(values), rng.choice(values)) for _ in range(SIZE)]
    symbols = [(rng.randint(0, 1), rng.randint(0, 1)) for _ in range(SIZE)]
    return bins, symbols


def half_count(bins, symbols):
    """Twiddle products whose rounding term lands exactly on 2^13."""
    derotated = [derotate(x, y, b0, b1) for (x, y), (b0, b1) in zip(bins, symbols)]
    work = [derotated[bitrev6(p)] for p in range(SIZE)]
    count = 0
    for stage in range(6):
        for twiddle_stage, exponent in ((2, lambda p: 4 * (p % 4) * (bit(p, 3) + 2 * bit(p, 2))),
                                        (4, lambda p: (p % 16) * (bit(p, 5) + 2 * bit(p, 4)))):
            if stage == twiddle_stage:
                for p in range(SIZE):
                    re, im = work[p]
                    e = exponent(p)
                    c, s = COSINE[e], SINE[e]
                    count += ((re * c - im * s) % 16384 == 8192) + ((re * s + im * c) % 16384 == 8192)
                work = [twiddle(work[p], exponent(p)) for p in range(SIZE)]
        half = 1 << stage
        for p in range(SIZE):
            if p & half:
                continue
            u = work[p]
            v = work[p + half]
            if stage % 2 == 1 and bit(p, stage - 1):
                v = (-v[1], v[0])
            work[p] = ((u[0] + v[0]) >> 1, (u[1] + v[1]) >> 1)
            work[p + half] = ((u[0] - v[0]) >> 1, (u[1] - v[1]) >> 1)
    return count


def steered_frame(lag, direction):
    """Full-scale bins whose symbols steer every term of lag `lag` towards
    `direction` (radians). Each derotated bin is a corner of the reachable
    diamond, 65536 times a power of j, which gives |A[lag]| near 59,000."""
    symbols = []
    for n in range(SIZE):
        wanted = direction - 2 * math.pi * n * lag / SIZE
        quarter = round(wanted / (math.pi / 2)) % 4
        unit = (1, 1j, -1, -1j)[quarter]
        pilot = -(1 + 1j) / unit
        b0 = 0 if pilot.real > 0 else 1
        b1 = 0 if pilot.imag > 0 else 1
        symbols.append((b0, b1))
    return [(-32768, -32768)] * SIZE, symbols


def constant_frame(x, y, b0, b1):
    return [(x, y)] * SIZE, [(b0, b1)] * SIZE


def quarter_frame(rng, lags, amplitude):
    """Exact bins for peaks at lags that are multiples of 16."""
    symbols = [(0, 0)] * SIZE
    bins = []
    for n in range(SIZE):
        re = 0
        im = 0
        for lag in lags:
            turn = (n * lag // 16) % 4
            re += (amplitude, 0, -amplitude, 0)[turn]
            im += (0, -amplitude, 0, amplitude)[turn]
        bins.append((re, im))
    return bins, symbols


def corner_frames(rng):
    frames = []
    frames.append(("all zero", constant_frame(0, 0, 0, 0)))
    frames.append(("full scale constant", constant_frame(-32768, -32768, 1, 1)))
    frames.append(("full scale positive", constant_frame(32767, 32767, 0, 0)))
    frames.append(("full scale mixed", constant_frame(-32768, 32767, 1, 0)))
    alternating = [((-32768, -32768) if n % 2 == 0 else (32767, 32767)) for n in range(SIZE)]
    frames.append(("full scale alternating", (alternating, [(1, 1)] * SIZE)))
    for _ in range(4):
        bins = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(SIZE)]
        symbols = [(rng.randint(0, 1), rng.randint(0, 1)) for _ in range(SIZE)]
        frames.append(("full scale random", (bins, symbols)))
    for lag in (0, 1, 2, 31, 32, 33, 61, 62, 63):
        frames.append((f"peak at lag {lag}", tone(rng, lag, 40000)))
    for delay in (-0.45, -0.3, 0.3, 0.45, 63.4, 62.6, 0.5, 31.5, 32.49, 10.25, 5.75):
        frames.append((f"fractional delay {delay}", tone(rng, delay, 30000)))
    frames.append(("equal neighbours", quarter_frame(rng, [16], 8000)))
    frames.append(("tie at lags 0 and 32", quarter_frame(rng, [0, 32], 8000)))
    frames.append(("tie at lags 16 and 48", quarter_frame(rng, [16, 48], 8000)))
    frames.append(("tie at lags 48 and 0", quarter_frame(rng, [48, 0], 4000)))
    frames.append(("three equal peaks", quarter_frame(rng, [0, 16, 32], 4000)))
    frames.append(("impulse bin", ([(20000, -5000)] + [(0, 0)] * (SIZE - 1), [(0, 1)] * SIZE)))
    frames.append(("even bins", ([(3000, 3000) if n % 2 == 0 else (0, 0) for n in range(SIZE)], [(0, 0)] * SIZE)))
    for limit in (1, 2, 3):
        for _ in range(6):
            frames.append((f"small values {limit}", small_frame(rng, limit)))
    frames.append(("single unit", ([(1, 0)] + [(0, 0)] * (SIZE - 1), [(0, 0)] * SIZE)))
    for lag, degrees in ((0, -135), (5, -135), (63, -135), (40, 45), (17, 135), (33, -45), (9, -100)):
        frames.append((f"steered full scale at lag {lag}", steered_frame(lag, math.radians(degrees))))
    for values in ((-32768, 0), (-32768, 0), (-32768, -16384, 0, 16384), (-32768, -8192, 0, 8192, 16384)):
        frames.append(("coarse grid", coarse_frame(rng, values)))
    for lag in (0, 63):
        for delay in (lag - 0.49, lag + 0.49):
            frames.append((f"noisy peak near {lag}", tone(rng, delay, 20000, noise=200)))
    return frames


# Stimulus

class Stimulus:
    """Cycle-by-cycle lane inputs and the records expected from them."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.records = []
        self.notes = []
        self.open_record = None
        self.halves = 0

    def line(self, rst=0, advance=0, first=0, real=0, tag=0, data=0, symbol=0, idle=0):
        word = (idle << 63) | (rst << 62) | (advance << 61) | (first << 60) | (real << 59)
        word |= (tag & 0xFFFFFF) << 34
        word |= (symbol & 3) << 32
        word |= data & MASK32
        self.cycles.append(word)

    def junk(self):
        """Random values on the data inputs while no sample is offered."""
        return dict(first=self.rng.randint(0, 1), real=self.rng.randint(0, 1),
                    tag=self.rng.getrandbits(24), data=self.rng.getrandbits(32),
                    symbol=self.rng.getrandbits(2))

    def gap(self, length, idle_after=None):
        for index in range(length):
            idle = 1 if idle_after is not None and index >= idle_after else 0
            self.line(idle=idle, **self.junk())

    def reset(self, length):
        for _ in range(length):
            self.line(rst=1, **self.junk())
        self.open_record = None

    def frame(self, bins, symbols, real=1, note=""):
        tag = self.rng.getrandbits(24)
        first_cycle = len(self.cycles)
        if self.open_record is not None:
            # The pending record leaves at a fixed time after this frame starts
            self.open_record[1] = first_cycle
            self.records.append(tuple(self.open_record))
            self.open_record = None
        for t in range(SIZE):
            n = bitrev6(t)
            x, y = bins[n]
            b0, b1 = symbols[n]
            data = ((y & 0xFFFF) << 16) | (x & 0xFFFF)
            self.line(advance=1, first=1 if t == 0 else 0, real=real if t == 0 else 0,
                      tag=tag if t == 0 else 0, data=data, symbol=(b1 << 1) | b0)
        self.halves += half_count(bins, symbols)
        if real:
            (delay, peak, following, flat), _, _ = record(bins, symbols)
            word = (flat << 104) | (tag << 80) | (delay << 64) | (peak << 32) | following
            self.open_record = [word, None]
            self.notes.append(note)

    def partial_frame(self, bins, symbols, length):
        for t in range(length):
            n = bitrev6(t)
            x, y = bins[n]
            b0, b1 = symbols[n]
            data = ((y & 0xFFFF) << 16) | (x & 0xFFFF)
            self.line(advance=1, first=1 if t == 0 else 0, real=1 if t == 0 else 0,
                      tag=self.rng.getrandbits(24) if t == 0 else 0, data=data,
                      symbol=(b1 << 1) | b0)

    def flush(self, zero=True):
        if zero:
            self.frame([(0, 0)] * SIZE, [(0, 0)] * SIZE, real=0)
        else:
            bins, symbols = random_frame(self.rng)
            self.frame(bins, symbols, real=0)

    def write(self, folder, name):
        folder.mkdir(parents=True, exist_ok=True)
        assert self.open_record is None, "a real frame was left without a successor"
        with open(folder / f"{name}.stimulus.hex", "w") as handle:
            handle.write(f"// {name}: written by tests/lane/lane_golden.py\n")
            handle.write(f"{len(self.cycles):016x}\n")
            for word in self.cycles:
                handle.write(f"{word:016x}\n")
        with open(folder / f"{name}.expected.hex", "w") as handle:
            handle.write(f"// {name}: written by tests/lane/lane_golden.py\n")
            handle.write(f"{len(self.records):040x}\n")
            for word, next_first in self.records:
                handle.write(f"{(next_first << 105) | word:040x}\n")


def test_corner(rng):
    stimulus = Stimulus(rng)
    stimulus.reset(4)
    stimulus.gap(3)
    for note, (bins, symbols) in corner_frames(rng):
        stimulus.frame(bins, symbols, note=note)
    stimulus.flush()
    stimulus.gap(200, idle_after=110)
    return stimulus


def test_random(rng, frames=300):
    stimulus = Stimulus(rng)
    stimulus.reset(3)
    for index in range(frames):
        choice = rng.random()
        if choice < 0.55:
            bins, symbols = random_frame(rng)
        elif choice < 0.85:
            bins, symbols = tone(rng, rng.uniform(0, 64), rng.uniform(2000, 46000), noise=rng.choice((0, 50, 2000)))
        elif choice < 0.95:
            bins, symbols = small_frame(rng, rng.choice((1, 2, 4, 100)))
        else:
            bins, symbols = coarse_frame(rng, (-32768, -16384, 0, 16384))
        stimulus.frame(bins, symbols, note=f"random {index}")
        gap = rng.random()
        if gap < 0.6:
            continue
        if gap < 0.8:
            stimulus.gap(rng.randint(1, 5))
        elif gap < 0.9:
            stimulus.flush(zero=rng.random() < 0.7)
            stimulus.gap(rng.randint(0, 20))
        elif gap < 0.97:
            stimulus.gap(rng.randint(20, 100))
        else:
            stimulus.flush()
            stimulus.gap(250, idle_after=110)
    stimulus.flush()
    stimulus.gap(200, idle_after=110)
    return stimulus


def test_reset(rng):
    stimulus = Stimulus(rng)
    stimulus.reset(2)
    for _ in range(3):
        bins, symbols = random_frame(rng)
        stimulus.frame(bins, symbols, note="before reset")
    stimulus.flush()
    stimulus.gap(150, idle_after=110)
    # Reset in the middle of a frame, then again while the back end holds data
    bins, symbols = random_frame(rng)
    stimulus.partial_frame(bins, symbols, 37)
    stimulus.reset(1)
    stimulus.gap(2)
    for _ in range(2):
        bins, symbols = tone(rng, rng.uniform(0, 64), 30000)
        stimulus.frame(bins, symbols, note="after reset")
    stimulus.flush()
    stimulus.gap(150, idle_after=110)
    bins, symbols = random_frame(rng)
    stimulus.frame(bins, symbols, real=1, note="lost to reset")
    stimulus.open_record = None
    stimulus.partial_frame(*random_frame(rng), 70 - SIZE)
    stimulus.gap(60)
    stimulus.reset(5)
    for _ in range(4):
        bins, symbols = random_frame(rng)
        stimulus.frame(bins, symbols, note="after second reset")
        stimulus.gap(rng.randint(0, 3))
    stimulus.flush()
    stimulus.gap(200, idle_after=110)
    return stimulus


TESTS = {"corner": test_corner, "random": test_random, "reset": test_reset}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=300)
    parser.add_argument("tests", nargs="*", default=sorted(TESTS))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    worst = check_against_numpy(rng, 200)
    print(f"integer IFFT against numpy.fft.ifft: largest difference {worst:.2f}")

    for name in args.tests:
        rng = random.Random(f"{name}-{args.seed}")
        if name == "random":
            stimulus = test_random(rng, args.frames)
        else:
            stimulus = TESTS[name](rng)
        stimulus.write(args.out, name)
        flats = sum(1 for word, _ in stimulus.records if word >> 104)
        print(f"{name}: {len(stimulus.cycles)} cycles, {len(stimulus.records)} records, {flats} flat,"
              f" {stimulus.halves} twiddle products on an exact half")
    return 0


if __name__ == "__main__":
    sys.exit(main())
