diff -ruN a/model/pab_model.py b/model/pab_model.py
--- a/model/pab_model.py
+++ b/model/pab_model.py
@@ -1,7 +1,7 @@
 """Bit-exact reference model of the pab datapath, from derotation to the result beat."""
 
 import math
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 BINS = 64
 STREAMS = 32
@@ -12,6 +12,10 @@
 TWIDDLE_ONE = 16384
 SLOPE_SCALE = 3084
 
+# CTRL.ratio 0 to 3 selects 2x, 2.5x, 3x or 4x in amplitude, so 4, 6.25, 9 or 16 on squared magnitudes. The
+# factors are kept here times four so that the compare stays in integers.
+RATIO_WEIGHTS = (16, 25, 36, 64)
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -210,6 +214,8 @@
     flat_x: bool
     flat_y: bool
     loss: bool
+    reject_x: bool = False
+    reject_y: bool = False
 
     def beat(self):
         return ((self.intercept_x & 0xFFFF)
@@ -222,7 +228,9 @@
                 | (self.pilot_set & 1) << 116
                 | int(self.flat_x) << 117
                 | int(self.flat_y) << 118
-                | int(self.loss) << 119)
+                | int(self.loss) << 119
+                | int(self.reject_x) << 120
+                | int(self.reject_y) << 121)
 
 
 def decode_beat(beat):
@@ -238,6 +246,8 @@
         flat_x=bool(bit(beat, 117)),
         flat_y=bool(bit(beat, 118)),
         loss=bool(bit(beat, 119)),
+        reject_x=bool(bit(beat, 120)),
+        reject_y=bool(bit(beat, 121)),
     )
 
 
@@ -287,5 +297,95 @@
     return result, records
 
 
+# Peak qualification
+
+def peak_accepted(result, ratio):
+    return 4 * result.peak > RATIO_WEIGHTS[ratio] * result.next
+
+
+# The hardware compares bit-serially. Each lane's out_peak and out_next rotate toward bit 0 on every lane clock
+# edge after the load, and stand rotated by 11 places in the cycle in which the fit takes the record. Both
+# lanes' records are compared in step from the cycle in which lane 0's is taken (bit 0 of the compare), when
+# lane 1's, taken 8 cycles later, stand rotated by 3. In cycle s, lane 0's bits 21 and 19 and lane 1's bits 29
+# and 27 hold next's bit s and peak's bit s - 2, both modulo 32, so the compare masks the bits that have wrapped
+# around.
+
+LANE_ROTATION = 11
+COMPARE_ROTATION = (11, 3)
+NEXT_TAP = (21, 29)
+PEAK_TAP = (19, 27)
+COMPARE_BITS = 38
+LOG_LOW_BIT = 5
+
+# Shifts of next that make up 16, 25, 36 and 64 times next
+RATIO_SHIFTS = ((4,), (4, 3, 0), (5, 2), (6,))
+
+
+def rotate_right(value, places):
+    places %= 32
+    return ((value >> places) | (value << (32 - places))) & 0xFFFFFFFF
+
+
+def lane_log_fields(peak, next_highest):
+    """Peak log fields as the fit samples them from the rotated lane registers"""
+    lane_peak = rotate_right(peak, LANE_ROTATION)
+    lane_next = rotate_right(next_highest, LANE_ROTATION)
+    return (lane_peak >> LOG_LOW_BIT) & 0xFFFF, (lane_next >> LOG_LOW_BIT) & 0xFFFF
+
+
+def serial_accepted(peak, next_highest, ratio, masked=True, lane=0):
+    line = [0] * 7
+    carry = 0
+    greater = 0
+    for step in range(COMPARE_BITS):
+        next_bit = bit(rotate_right(next_highest, COMPARE_ROTATION[lane] + step), NEXT_TAP[lane])
+        peak_bit = bit(rotate_right(peak, COMPARE_ROTATION[lane] + step), PEAK_TAP[lane])
+        if masked:
+            next_bit &= int(step <= 31)
+            peak_bit &= int(2 <= step <= 33)
+
+        # line[j] holds next's bit step - j, with zeros before bit 0
+        line = [next_bit] + line[:6]
+        total = sum(line[shift] for shift in RATIO_SHIFTS[ratio]) + carry
+        carry = total >> 1
+        if peak_bit != total & 1:
+            greater = peak_bit
+    return bool(greater)
+
+
+def rejected_polarizations(stream_results, ratio):
+    return tuple(not all(peak_accepted(r, ratio) for r in stream_results[p::2]) for p in (0, 1))
+
+
+def hold_rejected(fresh, previous, reject_x, reject_y):
+    """A rejected polarization repeats its intercept and slope from the previous beat. The skew is new only when
+    both polarizations are accepted."""
+    result = replace(fresh, reject_x=reject_x, reject_y=reject_y)
+    if reject_x:
+        result.intercept_x = previous.intercept_x
+        result.slope_x = previous.slope_x
+    if reject_y:
+        result.intercept_y = previous.intercept_y
+        result.slope_y = previous.slope_y
+    if reject_x or reject_y:
+        result.skew = previous.skew
+    return result
+
+
+# Fit state across blocks, as after a core reset when created
+
+RESET_RESULT = BlockResult(0, 0, 0, 0, 0, 0, 0, 0, False, False, False)
+
+
+class FitState:
+    def __init__(self):
+        self.last = RESET_RESULT
+
+    def block(self, stream_results, pilot_set, start, ratio, block=0, loss=False):
+        fresh = fit_block(stream_results, pilot_set, start, block, loss)
+        self.last = hold_rejected(fresh, self.last, *rejected_polarizations(stream_results, ratio))
+        return self.last
+
+
 def lags(q6_10):
     return q6_10 / (1 << FRACTION_BITS)
diff -ruN a/tests/test_model_eco1.py b/tests/test_model_eco1.py
--- a/tests/test_model_eco1.py
+++ b/tests/test_model_eco1.py
@@ -0,0 +1,230 @@
+"""Tests of the reference model's peak qualification (revision pab_eco1)."""
+
+import sys
+from pathlib import Path
+
+import numpy as np
+import pytest
+
+ROOT = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import gen_cases  # noqa: E402
+import pab_model as pm  # noqa: E402
+
+
+def record(peak, next_highest, delay=0):
+    return pm.StreamResult(lag=0, peak=peak, left=0, right=0, next=next_highest, numerator=0, denominator=1,
+                           fraction=0, flat=False, delay=delay)
+
+
+def block_of(delays_x, delays_y, peak=10000, next_highest=100):
+    results = []
+    for k in range(pm.SUBCARRIERS):
+        results.append(record(peak, next_highest, delays_x[k]))
+        results.append(record(peak, next_highest, delays_y[k]))
+    return results
+
+
+def q610(lags):
+    return pm.signed(round(lags * 1024), 16)
+
+
+def linear(base, slope):
+    return [q610(base + slope * (2 * k - 15)) for k in range(pm.SUBCARRIERS)]
+
+
+# Compare
+
+@pytest.mark.parametrize("ratio, last_rejected", [(0, 400), (1, 625), (2, 900), (3, 1600)])
+def test_compare_is_strict_on_squared_ratio(ratio, last_rejected):
+    assert not pm.peak_accepted(record(last_rejected, 100), ratio)
+    assert pm.peak_accepted(record(last_rejected + 1, 100), ratio)
+
+
+def test_worked_examples():
+    assert not pm.peak_accepted(record(150, 100), 0)
+    assert pm.peak_accepted(record(401, 100), 0)
+    assert not pm.peak_accepted(record(401, 100), 1)
+
+
+def test_quarter_of_next_is_exact():
+    # 6.25 * 3 = 18.75, so 19 passes and 18 does not
+    assert pm.peak_accepted(record(19, 3), 1)
+    assert not pm.peak_accepted(record(18, 3), 1)
+
+
+def test_full_width_operands():
+    top = (1 << 32) - 1
+    assert pm.peak_accepted(record(top, top // 16), 3)
+    assert not pm.peak_accepted(record(top, top // 16 + 1), 3)
+    assert not pm.peak_accepted(record(top, top), 0)
+
+
+def test_zero_and_tied_streams_are_rejected():
+    for ratio in range(4):
+        assert not pm.peak_accepted(record(0, 0), ratio)
+        assert not pm.peak_accepted(record(5000, 5000), ratio)
+
+
+# Serial compare as the hardware runs it
+
+@pytest.mark.parametrize("lane", [0, 1])
+def test_serial_compare_matches_on_small_operands(lane):
+    for ratio in range(4):
+        for peak in range(72):
+            for next_highest in range(72):
+                expected = 4 * peak > pm.RATIO_WEIGHTS[ratio] * next_highest
+                assert pm.serial_accepted(peak, next_highest, ratio, lane=lane) == expected, (peak, next_highest, ratio)
+
+
+@pytest.mark.parametrize("lane", [0, 1])
+def test_serial_compare_matches_near_the_threshold(lane):
+    rng = np.random.default_rng(38 + lane)
+    top = (1 << 32) - 1
+    for _ in range(4000):
+        ratio = int(rng.integers(4))
+        peak = int(rng.integers(1 << 32))
+        next_highest = min(top, max(0, 4 * peak // pm.RATIO_WEIGHTS[ratio] + int(rng.integers(-2, 3))))
+        expected = 4 * peak > pm.RATIO_WEIGHTS[ratio] * next_highest
+        assert pm.serial_accepted(peak, next_highest, ratio, lane=lane) == expected, (peak, next_highest, ratio)
+
+
+@pytest.mark.parametrize("lane", [0, 1])
+def test_serial_compare_full_width(lane):
+    top = (1 << 32) - 1
+    for peak, next_highest in [(top, top // 16), (top, top // 16 + 1), (top, top), (top, 0), (0, top),
+                               (1 << 31, 1 << 27), ((1 << 31) + 1, 1 << 27)]:
+        for ratio in range(4):
+            expected = 4 * peak > pm.RATIO_WEIGHTS[ratio] * next_highest
+            assert pm.serial_accepted(peak, next_highest, ratio, lane=lane) == expected, (peak, next_highest, ratio)
+
+
+@pytest.mark.parametrize("lane", [0, 1])
+def test_wrapped_bits_need_the_masks(lane):
+    # Without the masks next's bits 0 and 1 come round again as bits 36 and 37 of 16*next
+    assert pm.serial_accepted(16, 3, 0, lane=lane)
+    assert not pm.serial_accepted(16, 3, 0, masked=False, lane=lane)
+
+
+def test_log_fields_from_rotated_registers():
+    rng = np.random.default_rng(11)
+    for _ in range(200):
+        peak, next_highest = (int(v) for v in rng.integers(1 << 32, size=2))
+        assert pm.lane_log_fields(peak, next_highest) == (peak >> 16, next_highest >> 16)
+
+
+def test_clean_tone_near_half_a_lag():
+    n = np.arange(pm.BINS)
+    symbols = [(1, 1)] * pm.BINS
+    tone = 12000 * np.exp(-2j * np.pi * n * 10.5 / pm.BINS) * (1 + 1j)
+    bins = [(int(np.floor(v.real + 0.5)), int(np.floor(v.imag + 0.5))) for v in tone]
+    result = pm.analyse_stream(bins, symbols)
+    assert [pm.peak_accepted(result, ratio) for ratio in range(4)][:2] == [True, True]
+    assert not pm.peak_accepted(result, 3)
+    assert 8.5 < result.peak / result.next < 9.5
+
+
+@pytest.mark.parametrize("offset, accepted_at_4x", [(0.3, True), (0.42, False)])
+def test_clean_tone_at_4x(offset, accepted_at_4x):
+    n = np.arange(pm.BINS)
+    symbols = [(1, 1)] * pm.BINS
+    tone = 12000 * np.exp(-2j * np.pi * n * (10 + offset) / pm.BINS) * (1 + 1j)
+    bins = [(int(np.floor(v.real + 0.5)), int(np.floor(v.imag + 0.5))) for v in tone]
+    result = pm.analyse_stream(bins, symbols)
+    assert pm.peak_accepted(result, 2)
+    assert pm.peak_accepted(result, 3) == accepted_at_4x
+
+
+# Block flags and the fit hold
+
+def test_one_rejected_stream_rejects_its_polarization():
+    results = block_of(linear(2.0, 0.01), linear(1.5, 0.01))
+    results[2 * 7 + 1] = record(300, 100, results[2 * 7 + 1].delay)
+    assert pm.rejected_polarizations(results, 0) == (False, True)
+
+    beat = pm.FitState().block(results, 0, 3, 0)
+    assert (beat.reject_x, beat.reject_y) == (False, True)
+    assert (beat.beat() >> 120) & 3 == 0b10
+
+
+def test_rejected_polarization_keeps_its_fit():
+    state = pm.FitState()
+    first = state.block(block_of(linear(2.0, 0.01), linear(1.5, -0.02)), 0, 0, 0, block=0)
+    assert not first.reject_x and not first.reject_y
+
+    results = block_of(linear(-6.0, 0.03), linear(-7.0, 0.04))
+    results[0] = record(100, 100, results[0].delay)
+    second = state.block(results, 1, 1, 0, block=1, loss=True)
+    fresh = pm.fit_block(results, 1, 1, 1, True)
+    assert (second.reject_x, second.reject_y) == (True, False)
+    assert (second.intercept_x, second.slope_x) == (first.intercept_x, first.slope_x)
+    assert (second.intercept_y, second.slope_y) == (fresh.intercept_y, fresh.slope_y)
+    assert second.skew == first.skew
+    assert (second.block, second.start, second.pilot_set, second.loss) == (1, 1, 1, True)
+
+    third = state.block(results, 1, 2, 1, block=2)
+    assert third.reject_x and not third.reject_y
+    assert third.intercept_x == first.intercept_x and third.intercept_y == fresh.intercept_y
+
+    fourth = state.block(block_of(linear(3.0, 0.0), linear(4.0, 0.0)), 0, 3, 0, block=3)
+    assert not fourth.reject_x and not fourth.reject_y
+    assert abs(pm.lags(fourth.intercept_x) - 3.0) < 0.002 and abs(pm.lags(fourth.skew) + 1.0) < 0.002
+
+
+def test_first_block_after_reset_holds_zero():
+    results = block_of(linear(9.0, 0.05), linear(8.0, 0.05))
+    results[31] = record(0, 0, results[31].delay)
+    beat = pm.FitState().block(results, 0, 0, 2)
+    assert (beat.reject_x, beat.reject_y) == (False, True)
+    assert (beat.intercept_y, beat.slope_y, beat.skew) == (0, 0, 0)
+    assert abs(pm.lags(beat.intercept_x) - 9.0) < 0.002
+
+
+def test_flags_clear_with_each_block():
+    state = pm.FitState()
+    accepted = block_of(linear(1.0, 0.0), linear(2.0, 0.0))
+    rejected = list(accepted)
+    rejected[4] = record(100, 100, rejected[4].delay)
+    rejected[9] = record(100, 100, rejected[9].delay)
+    assert state.block(rejected, 0, 0, 0, block=0).beat() >> 120 == 0b11
+    beat = state.block(accepted, 0, 1, 0, block=1)
+    assert (beat.reject_x, beat.reject_y) == (False, False)
+    assert abs(pm.lags(beat.intercept_x) - 1.0) < 0.002 and abs(pm.lags(beat.skew) + 1.0) < 0.002
+
+
+def test_reset_forgets_the_held_fit():
+    state = pm.FitState()
+    state.block(block_of(linear(6.0, 0.02), linear(5.0, 0.02)), 0, 0, 0)
+    results = block_of(linear(6.0, 0.02), linear(5.0, 0.02))
+    results[0] = record(0, 0, results[0].delay)
+    beat = pm.FitState().block(results, 0, 1, 0, block=0)
+    assert (beat.intercept_x, beat.slope_x, beat.skew) == (0, 0, 0)
+
+
+def test_ratio_applies_per_block():
+    results = block_of(linear(2.0, 0.0), linear(2.0, 0.0), peak=1000, next_highest=100)
+    state = pm.FitState()
+    assert not state.block(results, 0, 0, 2).reject_x
+    assert state.block(results, 0, 1, 3).reject_x
+
+
+def test_beat_layout_with_flags():
+    result = pm.BlockResult(intercept_x=1, intercept_y=2, skew=3, slope_x=4, slope_y=5, block=6, start=7,
+                            pilot_set=0, flat_x=False, flat_y=False, loss=False, reject_x=True, reject_y=False)
+    assert result.beat() >> 120 == 1
+    assert pm.decode_beat(result.beat()) == result
+    result.reject_y = True
+    assert result.beat() >> 120 == 3
+    assert pm.decode_beat(result.beat()) == result
+
+
+def test_vector_blocks_by_ratio():
+    pilot = gen_cases.make_pilot()
+    blocks = gen_cases.build_blocks(pilot)
+    rejected = {b["number"]: [pm.rejected_polarizations(pm.analyse_block(b["streams"], pilot, b["set"]), ratio)
+                              for ratio in range(4)] for b in blocks}
+    assert rejected[0] == [(False, False)] * 4
+    for number in (6, 11, 13):
+        assert rejected[number] == [(True, True)] * 4
+    assert rejected[9][:2] == [(False, False), (True, False)]
