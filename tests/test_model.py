"""Tests of the pab reference model and of the vectors it generated."""

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import pab_model as pm  # noqa: E402

CASES = ROOT / "tests" / "cases"
SYMBOLS = [(1, 1), (-1, 1), (1, -1), (-1, -1)]


def q610(lags):
    return pm.signed(round(lags * 1024), 16)


def random_symbols(rng):
    return [SYMBOLS[c] for c in rng.integers(0, 4, pm.BINS)]


def tone_bins(symbols, delay, amplitude, rng=None, sigma=0.0, phase=0.0):
    n = np.arange(pm.BINS)
    p = np.array([a + 1j * b for a, b in symbols])
    z = amplitude * p * np.exp(-2j * np.pi * n * delay / pm.BINS + 1j * phase)
    if sigma:
        z = z + sigma * (rng.standard_normal(pm.BINS) + 1j * rng.standard_normal(pm.BINS))
    re = np.clip(np.floor(z.real + 0.5), -32768, 32767).astype(int)
    im = np.clip(np.floor(z.imag + 0.5), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def float_delay(bins, symbols):
    """The specified estimator in floating point, on the same quantized bins."""
    x = np.array([complex(*v) for v in bins])
    p = np.array([a + 1j * b for a, b in symbols])
    m = np.abs(np.fft.ifft(x * np.conj(p))) ** 2 / 4
    lag = int(np.argmax(m))
    left, right = m[(lag - 1) % 64], m[(lag + 1) % 64]
    fraction = 0.5 * (right - left) / (2 * m[lag] - left - right)
    others = np.delete(m, [(lag - 1) % 64, lag, (lag + 1) % 64])
    return pm.signed(round((lag + fraction) * 1024), 16), others.max() / m[lag]


def random_pilot(rng):
    codes = rng.integers(0, 4, size=(pm.PILOT_WORDS, pm.STREAMS))
    return [sum(int(c) << (2 * s) for s, c in enumerate(row)) for row in codes]


# Twiddles and IFFT

def test_twiddle_table():
    assert pm.TWIDDLES[0] == (16384, 0)
    assert pm.TWIDDLES[8] == (11585, 11585)
    assert pm.TWIDDLES[16] == (0, 16384)
    assert pm.TWIDDLES[1] == (16305, 1606)
    assert pm.TWIDDLES[40] == (-11585, -11585)
    assert pm.TWIDDLES[45] == (-4756, -15679)
    for value in [(131071, -131072), (-1, 1), (12345, -54321)]:
        assert pm.rotate(value, 0) == value


def test_rotation_rounds_to_nearest():
    rng = np.random.default_rng(10)
    for exponent in range(pm.BINS):
        c, s = pm.TWIDDLES[exponent]
        angle = 2 * np.pi * exponent / pm.BINS
        assert abs(c - 16384 * np.cos(angle)) <= 0.5 and abs(s - 16384 * np.sin(angle)) <= 0.5
        for re, im in rng.integers(-1000, 1001, size=(20, 2)):
            exact = complex(int(re), int(im)) * complex(c, s) / 16384
            got = pm.rotate((int(re), int(im)), exponent)
            assert abs(got[0] - exact.real) <= 0.5 and abs(got[1] - exact.imag) <= 0.5


def test_ifft_halving_floors():
    lags = pm.ifft([(100, -100)] + [(0, 0)] * 63)
    assert lags == [(1, -2)] * pm.BINS
    lags = pm.ifft([(63, -1)] + [(0, 0)] * 63)
    assert lags == [(0, -1)] * pm.BINS


def test_ifft_matches_numpy():
    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(200):
        data = [(int(a), int(b)) for a, b in rng.integers(-65536, 65537, size=(pm.BINS, 2))]
        lags = pm.ifft(data)
        expected = np.fft.ifft(np.array([complex(*v) for v in data]))
        error = max(max(abs(re - e.real), abs(im - e.imag)) for (re, im), e in zip(lags, expected))
        worst = max(worst, error)
    assert worst <= 4.0


def test_ifft_tone_lands_on_its_lag():
    n = np.arange(pm.BINS)
    for delay in (0, 1, 17, 32, 63):
        z = 40000 * np.exp(-2j * np.pi * n * delay / pm.BINS)
        data = [(int(round(v.real)), int(round(v.imag))) for v in z]
        m = pm.magnitudes(pm.ifft(data))
        assert m.index(max(m)) == delay
        assert abs(max(m) - 40000 ** 2 // 4) < 40000 * 4


def test_ifft_full_scale_stays_in_18_bits():
    rng = np.random.default_rng(12)
    for _ in range(100):
        bins = [(int(a), int(b)) for a, b in rng.choice([-32768, 32767], size=(pm.BINS, 2))]
        symbols = random_symbols(rng)
        pm.analyse_stream(bins, symbols)
    worst = [(-32768, -32768)] * pm.BINS
    lags = pm.ifft(pm.derotate_stream(worst, [(1, 1)] * pm.BINS))
    assert lags[0] == (-65536, 0)
    with pytest.raises(OverflowError):
        pm.ifft([(131072, 0)] + [(0, 0)] * 63)
    with pytest.raises(OverflowError):
        pm.derotate_stream([(32768, 0)] * pm.BINS, [(1, 1)] * pm.BINS)


# Derotation

@pytest.mark.parametrize("code", [0, 1, 2, 3])
def test_derotation_by_each_symbol(code):
    b0, b1 = code & 1, code >> 1
    for stream in (0, 7, 16, 31):
        word = code << (2 * stream) | ((3 - code) << (2 * ((stream + 1) % 32)))
        assert pm.pilot_symbol(word, stream) == (1 - 2 * b0, 1 - 2 * b1)

    a, b = 1 - 2 * b0, 1 - 2 * b1
    for x, y in [(1, 0), (0, 1), (1234, -567), (-32768, -32768), (32767, -32768), (-32768, 32767)]:
        expected = complex(x, y) * complex(a, -b)
        assert pm.derotate((x, y), (a, b)) == (int(expected.real), int(expected.imag))


def test_derotation_restores_tone():
    rng = np.random.default_rng(13)
    symbols = random_symbols(rng)
    bins = tone_bins(symbols, 9.0, 10000)
    derotated = pm.derotate_stream(bins, symbols)
    phases = np.angle([complex(*v) for v in derotated])
    step = np.angle(np.exp(1j * (phases[1:] - phases[:-1])))
    assert np.allclose(step, -2 * np.pi * 9 / 64, atol=1e-3)


# Peak, fraction and flat

def test_all_zero_stream_is_flat():
    result = pm.analyse_stream([(0, 0)] * pm.BINS, [(1, 1)] * pm.BINS)
    assert (result.lag, result.delay, result.fraction) == (0, 0, 0)
    assert result.flat and result.peak == 0 and result.next == 0
    record = pm.peak_record(result, 5, 1)
    assert record == (1 << 28) | (1 << 29) | (5 << 16)


def test_equal_neighbours():
    constant = [77] * pm.BINS
    result = pm.find_peak(constant)
    assert result.flat and result.lag == 0 and result.fraction == 0 and result.next == 77

    plateau = [10] * pm.BINS
    plateau[63] = plateau[0] = plateau[1] = 100
    result = pm.find_peak(plateau)
    assert result.flat and result.lag == 0 and result.delay == 0 and result.next == 10

    below = [10] * pm.BINS
    below[20], below[19], below[21] = 100, 60, 60
    result = pm.find_peak(below)
    assert not result.flat and result.fraction == 0 and result.delay == 20 << 10


def test_flat_stream_sets_block_flag():
    streams = [[(0, 0)] * pm.BINS for _ in range(pm.STREAMS)]
    rng = np.random.default_rng(14)
    pilot = random_pilot(rng)
    for stream in range(pm.STREAMS):
        if stream != 6:
            symbols = pm.stream_symbols(pilot, 0, stream)
            streams[stream] = tone_bins(symbols, 3.0, 8000, rng, 50)
    result, records = pm.process_block(streams, pilot, 0, 0)
    assert result.flat_x and not result.flat_y
    assert (result.beat() >> 117) & 3 == 1
    assert [(r >> 28) & 1 for r in records] == [int(s == 6) for s in range(pm.STREAMS)]


def test_peak_at_lag_0_and_63():
    rng = np.random.default_rng(15)
    symbols = random_symbols(rng)
    assert pm.analyse_stream(tone_bins(symbols, 0, 9000), symbols).delay == 0
    result = pm.analyse_stream(tone_bins(symbols, 63, 9000), symbols)
    assert result.lag == 63 and result.delay == -1024

    m = [0] * pm.BINS
    m[0], m[63], m[1] = 100, 60, 20
    result = pm.find_peak(m)
    assert (result.lag, result.left, result.right) == (0, 60, 20)
    assert result.fraction == -170 and result.delay == -170

    m = [0] * pm.BINS
    m[63], m[62], m[0] = 100, 20, 60
    result = pm.find_peak(m)
    assert (result.lag, result.left, result.right) == (63, 20, 60)
    assert result.delay == -1024 + 170


def test_fraction_truncates_magnitude_before_sign():
    m = [0] * pm.BINS
    m[10], m[9], m[11] = 3, 1, 0
    result = pm.find_peak(m)
    assert (result.numerator, result.denominator) == (-1, 5)
    assert result.fraction == -102

    m[9], m[11] = 0, 3
    result = pm.find_peak(m)
    assert result.fraction == 512 and result.delay == (10 << 10) + 512


def test_lowest_lag_wins_and_next_excludes_neighbours():
    m = [5] * pm.BINS
    m[40] = m[10] = 900
    m[11] = m[9] = 800
    result = pm.find_peak(m)
    assert result.lag == 10 and result.next == 900

    m[40] = 700
    result = pm.find_peak(m)
    assert result.lag == 10 and result.next == 700

    m = [5] * pm.BINS
    m[0], m[63], m[1], m[2] = 900, 899, 898, 600
    result = pm.find_peak(m)
    assert result.next == 600


# Fit

def test_half_range_worked_example():
    delays = [q610(31.8)] * 8 + [q610(32.2)] * 8
    assert delays[0] == 32563 and delays[8] == -32563
    for start in range(16):
        intercept, slope = pm.fit_polarization(delays, start)
        assert intercept == -32768
        assert slope == (26240 * 3084) >> 16
        assert 0 < slope / 65536 < 0.03

    x = np.arange(16) * 2 - 15
    raw = np.polyfit(x, np.array(delays) / 1024, 1)
    assert raw[0] < -2.9 and abs(raw[1]) < 0.01


def test_intercept_floors_the_mean():
    assert pm.fit_polarization([0] * 15 + [-1], 0)[0] == -1
    assert pm.fit_polarization([0] * 15 + [8], 0)[0] == 0
    assert pm.fit_polarization([100] * 15 + [83], 3)[0] == 98
    assert pm.fit_polarization([0] * 15 + [-1], 0)[1] == (15 * -1 * 3084) >> 16


def test_skew_wraps():
    result = pm.fit_block(
        [pm.StreamResult(0, 0, 0, 0, 0, 0, 0, 0, False, q610(31.9 if s % 2 == 0 else -31.9))
         for s in range(pm.STREAMS)], 0, 3)
    assert (result.intercept_x, result.intercept_y) == (32666, -32666)
    assert result.skew == -204
    assert abs(pm.lags(result.skew) + 0.2) < 0.001


def test_delays_straddling_zero():
    delays = [q610(-0.45) if k % 2 == 0 else pm.signed((63 << 10) + q610(0.45), 16) for k in range(16)]
    assert delays[1] == q610(-0.55)
    for start in range(16):
        intercept, slope = pm.fit_polarization(delays, start)
        assert abs(intercept + 512) <= 1
        assert abs(slope) < 100

    rng = np.random.default_rng(16)
    pilot = random_pilot(rng)
    streams = []
    for stream in range(pm.STREAMS):
        symbols = pm.stream_symbols(pilot, 0, stream)
        delay = -0.45 if (stream // 2) % 2 == 0 else -0.55
        streams.append(tone_bins(symbols, delay, 12000, rng, 20, rng.uniform(0, 6.28)))
    lags = {r.lag for r in pm.analyse_block(streams, pilot, 0)}
    assert lags == {0, 63}
    for start in range(16):
        result, _ = pm.process_block(streams, pilot, 0, start)
        assert abs(pm.lags(result.intercept_x) + 0.5) < 0.01
        assert abs(pm.lags(result.intercept_y) + 0.5) < 0.01
        assert abs(result.skew) < 10


def test_fit_matches_least_squares():
    rng = np.random.default_rng(17)
    x = np.arange(16) * 2 - 15
    for _ in range(500):
        base = rng.uniform(-32, 32)
        delays = base + rng.uniform(-0.5, 0.5) * x / 15 * 8 + rng.normal(0, 0.5, 16)
        words = [pm.signed(round(d * 1024), 16) for d in delays]
        start = int(rng.integers(0, 16))
        intercept, slope = pm.fit_polarization(words, start)
        unwrapped = words[start] + np.array([pm.signed(w - words[start], 16) for w in words])
        expected_slope, expected_intercept = np.polyfit(x, unwrapped, 1)
        assert abs(pm.signed(intercept - round(expected_intercept), 16)) <= 1
        assert abs(slope - expected_slope * 64) <= 2


def test_start_changes_only_wrapped_fits():
    delays = [q610(5.0 + 0.1 * k) for k in range(16)]
    fits = {pm.fit_polarization(delays, start) for start in range(16)}
    assert len(fits) == 1

    spread = [q610(-31.0 + 4.0 * k) for k in range(16)]
    assert len({pm.fit_polarization(spread, start) for start in range(16)}) > 1


# Beat and record layout

def test_result_beat_layout():
    result = pm.BlockResult(intercept_x=-2, intercept_y=0x1234, skew=-32768, slope_x=-1, slope_y=0x123456,
                            block=0xBEEF, start=9, pilot_set=1, flat_x=False, flat_y=True, loss=True)
    beat = result.beat()
    assert beat & 0xFFFF == 0xFFFE
    assert (beat >> 16) & 0xFFFF == 0x1234
    assert (beat >> 32) & 0xFFFF == 0x8000
    assert (beat >> 48) & 0xFFFFFF == 0xFFFFFF
    assert (beat >> 72) & 0xFFFFFF == 0x123456
    assert (beat >> 96) & 0xFFFF == 0xBEEF
    assert (beat >> 112) & 0xF == 9
    assert (beat >> 116) & 0xF == 0b1101
    assert beat >> 120 == 0
    assert pm.decode_beat(beat) == result


def test_peak_record_layout():
    result = pm.StreamResult(lag=63, peak=0xABCD1234, left=0, right=0, next=0x00FF8000, numerator=0,
                             denominator=1, fraction=-3, flat=False, delay=-1027)
    record = pm.peak_record(result, 0x1ABC, 0)
    assert record & 0xFFFF == (-1027) & 0xFFFF
    assert (record >> 16) & 0xFFF == 0xABC
    assert (record >> 28) & 0xF == 0
    assert (record >> 32) & 0xFFFF == 0xABCD
    assert record >> 48 == 0x00FF


# Cross-check against floating point

def test_random_streams_against_float_estimator():
    rng = np.random.default_rng(18)
    checked = 0
    for _ in range(1500):
        symbols = random_symbols(rng)
        bins = tone_bins(symbols, rng.uniform(-32, 32), rng.uniform(200, 22000), rng,
                         rng.uniform(0, 300), rng.uniform(0, 6.28))
        expected, ratio = float_delay(bins, symbols)
        if ratio > 0.9:
            continue
        result = pm.analyse_stream(bins, symbols)
        assert abs(pm.signed(result.delay - expected, 16)) <= 6
        checked += 1
    assert checked > 1400


def test_block_records_follow_streams():
    rng = np.random.default_rng(19)
    pilot = random_pilot(rng)
    delays = rng.uniform(-32, 32, pm.STREAMS)
    streams = [tone_bins(pm.stream_symbols(pilot, 1, s), delays[s], 9000, rng, 30) for s in range(pm.STREAMS)]
    result, records = pm.process_block(streams, pilot, 1, 4, block=0x1234)
    for stream, record in enumerate(records):
        logged = pm.signed(record, 16) / 1024
        assert abs(pm.signed(round((logged - delays[stream]) * 1024), 16)) < 600
        assert (record >> 16) & 0xFFF == 0x234 and (record >> 29) & 1 == 1
    assert result.block == 0x1234 and result.start == 4 and result.pilot_set == 1


# Generated vectors

def read_hex(name, digits, count):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    assert len(lines) == count + 1
    assert all(len(line) == digits for line in lines[1:])
    return [int(line, 16) for line in lines[1:]]


def test_vectors_match_model():
    blocks = read_hex("blocks.hex", 66, gen_cases.BLOCKS * 256)
    pilot = read_hex("pilot.hex", 16, 128)
    results = read_hex("results.hex", 32, gen_cases.BLOCKS * 2 * 16)
    records = read_hex("records.hex", 16, gen_cases.BLOCKS * 2 * 32)
    text = (CASES / "blocks.txt").read_text().splitlines()
    assert text[0] == gen_cases.HEADER and len(text) == gen_cases.BLOCKS + 1

    for block in range(gen_cases.BLOCKS):
        streams = [[None] * pm.BINS for _ in range(pm.STREAMS)]
        for line in range(256):
            word = blocks[256 * block + line]
            assert word >> 261 == 0 and (word >> 256) & 31 == line // 8
            for position in range(8):
                value = (word >> (32 * position)) & 0xFFFFFFFF
                streams[line // 8][8 * (line % 8) + position] = (pm.signed(value, 16), pm.signed(value >> 16, 16))
        for pilot_set in (0, 1):
            stream_results = pm.analyse_block(streams, pilot, pilot_set)
            base = (block * 2 + pilot_set) * 32
            assert records[base:base + 32] == [pm.peak_record(r, 0, pilot_set) for r in stream_results]
            for start in range(16):
                beat = results[(block * 2 + pilot_set) * 16 + start]
                assert beat == pm.fit_block(stream_results, pilot_set, start).beat()
                assert (beat >> 112) & 0xF == start and (beat >> 116) & 1 == pilot_set


def test_vectors_are_current():
    assert gen_cases.check_cases() == 0


def test_vectors_cover_the_cases():
    pilot = gen_cases.make_pilot()
    blocks = gen_cases.build_blocks(pilot)
    analysed = {(b["number"], s): pm.analyse_block(b["streams"], pilot, s) for b in blocks for s in (0, 1)}

    lags = {r.lag for b in range(16) for r in analysed[(b, 0)]}
    assert {0, 63} <= lags
    assert analysed[(6, 0)][6].flat and analysed[(6, 0)][6].peak == 0
    assert any(r.flat and r.peak > 0 for r in analysed[(6, 0)])
    assert any(r.peak == r.next for r in analysed[(11, 0)])
    assert any(r.peak == r.right for r in analysed[(11, 0)])

    matched = [sum(r.peak for r in analysed[(10, s)]) for s in (0, 1)]
    assert matched[1] > 5 * matched[0]

    values = {v for b in blocks for stream in b["streams"] for pair in stream for v in pair}
    assert {-32768, 32767} <= values
