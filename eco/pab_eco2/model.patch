diff -ruN a/model/pab_model.py b/model/pab_model.py
--- a/model/pab_model.py
+++ b/model/pab_model.py
@@ -183,12 +183,14 @@
 
 # Fit
 
-def fit_polarization(delays, start):
-    reference = delays[start]
+def fit_polarization(delays, start, reference=None):
+    if reference is None:
+        reference = delays[start]
     sum_d = 0
     sum_xd = 0
     for k in range(SUBCARRIERS):
-        d = signed(delays[k] - reference, 16)
+        # The first record never enters the sums, so a kept reference stands in for its delay.
+        d = 0 if k == start else signed(delays[k] - reference, 16)
         sum_d += d
         sum_xd += (2 * k - 15) * d
     check_signed(sum_d, 20, "S_d")
@@ -269,11 +271,11 @@
             for s in range(STREAMS)]
 
 
-def fit_block(stream_results, pilot_set, start, block=0, loss=False):
+def fit_block(stream_results, pilot_set, start, block=0, loss=False, references=(None, None)):
     delays_x = [stream_results[2 * k].delay for k in range(SUBCARRIERS)]
     delays_y = [stream_results[2 * k + 1].delay for k in range(SUBCARRIERS)]
-    intercept_x, slope_x = fit_polarization(delays_x, start)
-    intercept_y, slope_y = fit_polarization(delays_y, start)
+    intercept_x, slope_x = fit_polarization(delays_x, start, references[0])
+    intercept_y, slope_y = fit_polarization(delays_y, start, references[1])
 
     return BlockResult(
         intercept_x=intercept_x,
@@ -380,12 +382,75 @@
 class FitState:
     def __init__(self):
         self.last = RESET_RESULT
+        self.references = [None, None]
+        self.reported = [False, False]
 
-    def block(self, stream_results, pilot_set, start, ratio, block=0, loss=False):
-        fresh = fit_block(stream_results, pilot_set, start, block, loss)
-        self.last = hold_rejected(fresh, self.last, *rejected_polarizations(stream_results, ratio))
+    def block(self, stream_results, pilot_set, start, ratio, block=0, loss=False, first_is_reference=True):
+        """Without first_is_reference each polarization keeps its last reported intercept as the reference. A
+        polarization that has reported no intercept since the core reset takes its first record instead."""
+        rejected = rejected_polarizations(stream_results, ratio)
+        reported_intercepts = (self.last.intercept_x, self.last.intercept_y)
+        for polarization in (0, 1):
+            if first_is_reference or not self.reported[polarization]:
+                self.references[polarization] = stream_results[2 * start + polarization].delay
+            else:
+                self.references[polarization] = reported_intercepts[polarization]
+        fresh = fit_block(stream_results, pilot_set, start, block, loss, self.references)
+        self.last = hold_rejected(fresh, self.last, *rejected)
+        for polarization in (0, 1):
+            self.reported[polarization] = self.reported[polarization] or not rejected[polarization]
         return self.last
 
 
+# Scheduler priority
+
+# A block that finds the engine idle starts at the third edge after the edge that transfers its last beat
+IDLE_START_EDGES = 3
+
+
+def dropped_subcarriers(samples):
+    """Subcarriers whose registered lock bit goes from 1 to 0 between consecutive samples"""
+    dropped = 0
+    for before, after in zip(samples, samples[1:]):
+        dropped |= before & ~after
+    return [k for k in range(SUBCARRIERS) if bit(dropped, k)]
+
+
+def drops_by_block(samples, start_edges):
+    """samples[e] is lock_status as sampled at edge e, edge 1 being the last edge that applies the core reset. A
+    drop at edge e (1 at e - 1, 0 at e) counts for the first block whose start edge S has e <= S - 2. Drops after
+    the last start are left out."""
+    dropped = [set() for _ in start_edges]
+    for edge in range(1, len(samples)):
+        falling = samples[edge - 1] & ~samples[edge]
+        for index, start_edge in enumerate(start_edges):
+            if edge <= start_edge - 2:
+                dropped[index].update(k for k in range(SUBCARRIERS) if bit(falling, k))
+                break
+    return [sorted(d) for d in dropped]
+
+
+def block_start(block, dropped):
+    return min(dropped) if dropped else block % SUBCARRIERS
+
+
+def takes_first_reference(block, lock_at_start, dropped):
+    """The first record becomes the fit's reference when no drop chose the start and the start subcarrier's
+    registered lock bit was 1 in the start cycle."""
+    return not dropped and bool(bit(lock_at_start, block % SUBCARRIERS))
+
+
+def run_blocks(blocks, samples, start_edges, ratio=0, pilot_set=0):
+    """Result beats of consecutive blocks from 0 after a core reset. Each block's start and reference come from
+    the drops before its own start edge and the lock register in its start cycle (the value of edge S - 1)."""
+    state = FitState()
+    beats = []
+    for number, (stream_results, dropped) in enumerate(zip(blocks, drops_by_block(samples, start_edges))):
+        lock_at_start = samples[start_edges[number] - 1]
+        beats.append(state.block(stream_results, pilot_set, block_start(number, dropped), ratio, block=number,
+                                 first_is_reference=takes_first_reference(number, lock_at_start, dropped)))
+    return beats
+
+
 def lags(q6_10):
     return q6_10 / (1 << FRACTION_BITS)
diff -ruN a/tests/test_model_eco2.py b/tests/test_model_eco2.py
--- a/tests/test_model_eco2.py
+++ b/tests/test_model_eco2.py
@@ -0,0 +1,267 @@
+"""Tests of the reference model's scheduler priority and fit reference (revision pab_eco2)."""
+
+import sys
+from pathlib import Path
+
+import numpy as np
+
+ROOT = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import pab_model as pm  # noqa: E402
+
+DROPPED = 6
+SPREAD = (-0.3, -0.1, 0.1, 0.3)
+ALL_LOCKED = 0xFFFF
+
+
+def q610(lags):
+    return pm.signed(round(lags * 1024), 16)
+
+
+def record(delay, peak=10000, next_highest=100):
+    return pm.StreamResult(lag=0, peak=peak, left=0, right=0, next=next_highest, numerator=0, denominator=1,
+                           fraction=0, flat=False, delay=delay)
+
+
+def block_of(delays_x, delays_y):
+    return [record(delay) for pair in zip(delays_x, delays_y) for delay in pair]
+
+
+def locked_delays(centre=5.0):
+    return [q610(centre + SPREAD[k % 4]) for k in range(pm.SUBCARRIERS)]
+
+
+def lost_lock_delays(centre=5.0):
+    delays = locked_delays(centre)
+    delays[DROPPED] = q610(-27.0)
+    return delays
+
+
+def lock_trace(length, drops=()):
+    """Lock samples by edge, all locked, with subcarrier k sampled 0 from edge e on for each (e, k)"""
+    samples = [ALL_LOCKED] * length
+    for edge, subcarrier in drops:
+        for later in range(edge, length):
+            samples[later] &= ~(1 << subcarrier)
+    return samples
+
+
+# Start subcarrier
+
+def test_start_without_drops_follows_block_number():
+    assert [pm.block_start(block, []) for block in (0, 1, 15, 16, 0xFFFF)] == [0, 1, 15, 0, 15]
+
+
+def test_lowest_dropped_subcarrier_starts():
+    assert pm.block_start(4, [9]) == 9
+    assert pm.block_start(4, [12, 3, 9]) == 3
+    assert pm.block_start(0, [0]) == 0
+
+
+def test_drop_detection():
+    assert pm.dropped_subcarriers([0xFFFF, 0xFFF7]) == [3]
+    assert pm.dropped_subcarriers([0xFFFF, 0xFFF7, 0xFFFF]) == [3]
+    assert pm.dropped_subcarriers([0xFFFF, 0x7FFF, 0x7FFE, 0xFFFF]) == [0, 15]
+    assert pm.dropped_subcarriers([0x0000, 0x0008, 0x0008]) == []
+    assert pm.dropped_subcarriers([0x00F0]) == []
+
+
+def test_drop_two_edges_before_the_start_counts():
+    start = 500
+    assert pm.drops_by_block(lock_trace(2000, [(start - 2, 9)]), [start, start + 1024]) == [[9], []]
+    assert pm.drops_by_block(lock_trace(2000, [(start - 1, 9)]), [start, start + 1024]) == [[], [9]]
+    assert pm.drops_by_block(lock_trace(2000, [(start, 9)]), [start, start + 1024]) == [[], [9]]
+
+
+def test_idle_engine_start_from_the_last_beat():
+    last_beat = 700
+    start = last_beat + pm.IDLE_START_EDGES
+    assert pm.drops_by_block(lock_trace(900, [(last_beat + 1, 2)]), [start]) == [[2]]
+    assert pm.drops_by_block(lock_trace(900, [(last_beat + 2, 2)]), [start]) == [[]]
+
+
+def test_drop_and_rise_before_the_start_counts():
+    samples = lock_trace(600)
+    samples[300] = ALL_LOCKED & ~(1 << 11)
+    assert pm.drops_by_block(samples, [500]) == [[11]]
+
+
+def test_several_drops_before_one_start():
+    dropped = pm.drops_by_block(lock_trace(3000, [(100, 12), (200, 3), (300, 9), (1200, 1)]), [500, 1524])
+    assert dropped == [[3, 9, 12], [1]]
+    assert [pm.block_start(n, d) for n, d in enumerate(dropped)] == [3, 1]
+
+
+# Fit reference
+
+def test_which_blocks_take_their_first_record():
+    assert pm.takes_first_reference(5, 0xFFFF, [])
+    assert not pm.takes_first_reference(5, 0xFFDF, [])
+    assert pm.takes_first_reference(21, 0xFFBF, [])
+    assert not pm.takes_first_reference(5, 0xFFFF, [6])
+    assert not pm.takes_first_reference(5, 0xFFBF, [6])
+
+
+def test_lost_lock_case_in_the_base():
+    intercept, _ = pm.fit_polarization(lost_lock_delays(), DROPPED)
+    assert abs(pm.lags(intercept) + 27.0) < 3.0
+
+
+def test_worked_example():
+    # Block 34 starts at 2 with every subcarrier locked. Subcarrier 6 drops and moves block 35 from 3 to 6.
+    state = pm.FitState()
+    previous = state.block(block_of(locked_delays(), locked_delays()), 0, 2, 0, block=34)
+    assert previous.intercept_x == q610(5.0) and previous.slope_x == 385
+
+    beat = state.block(block_of(lost_lock_delays(), lost_lock_delays()), 0, DROPPED, 0, block=35,
+                       first_is_reference=False)
+    assert state.references == [q610(5.0), q610(5.0)]
+    assert (beat.intercept_x, beat.slope_x) == (5113, 399)
+    assert (beat.intercept_y, beat.skew, beat.start) == (5113, 0, DROPPED)
+    assert not beat.reject_x and not beat.reject_y
+    assert pm.fit_polarization(lost_lock_delays(), DROPPED) == (-25607, -53571)
+
+
+def test_kept_reference_stands_in_for_the_first_delay():
+    delays = lost_lock_delays()
+    reference = q610(5.1)
+    intercept, slope = pm.fit_polarization(delays, DROPPED, reference)
+    substituted = list(delays)
+    substituted[DROPPED] = reference
+    assert (intercept, slope) == pm.fit_polarization(substituted, DROPPED)
+
+
+def test_locked_start_takes_its_own_record():
+    state = pm.FitState()
+    state.block(block_of(locked_delays(), locked_delays()), 0, 2, 0)
+    delays = [q610(-12.0 + 0.02 * k) for k in range(pm.SUBCARRIERS)]
+    beat = state.block(block_of(delays, delays), 0, 9, 0, block=1)
+    assert state.references == [delays[9], delays[9]]
+    assert beat.intercept_x == pm.fit_polarization(delays, 9)[0]
+
+
+def test_no_reference_after_reset_takes_the_first_record():
+    # Subcarrier 6 drops before block 0, which must keep a reference that does not exist yet
+    state = pm.FitState()
+    first = state.block(block_of(lost_lock_delays(), lost_lock_delays()), 0, DROPPED, 0, block=0,
+                        first_is_reference=False)
+    assert state.references == [lost_lock_delays()[DROPPED]] * 2
+    assert (first.reject_x, first.reject_y) == (False, False)
+    assert (first.intercept_x, first.slope_x) == pm.fit_polarization(lost_lock_delays(), DROPPED)
+    assert (first.block, first.start) == (0, DROPPED)
+
+    second = state.block(block_of(locked_delays(), locked_delays()), 0, 1, 0, block=1)
+    assert second.intercept_x == q610(5.0)
+
+    third = state.block(block_of(lost_lock_delays(), lost_lock_delays()), 0, DROPPED, 0, block=2,
+                        first_is_reference=False)
+    assert (third.reject_x, third.reject_y) == (False, False)
+    assert abs(pm.lags(third.intercept_x) - 5.0) < 0.01
+
+
+def test_no_reference_in_one_polarization_only():
+    state = pm.FitState()
+    results = block_of(locked_delays(), locked_delays())
+    results[2 * 3 + 1] = record(results[2 * 3 + 1].delay, peak=100, next_highest=100)
+    first = state.block(results, 0, 0, 0, block=0)
+    assert (first.reject_x, first.reject_y) == (False, True)
+
+    second = state.block(block_of(lost_lock_delays(), lost_lock_delays()), 0, DROPPED, 0, block=1,
+                         first_is_reference=False)
+    assert state.references == [q610(5.0), lost_lock_delays()[DROPPED]]
+    assert (second.reject_x, second.reject_y) == (False, False)
+    assert abs(pm.lags(second.intercept_x) - 5.0) < 0.01
+    assert second.intercept_y == pm.fit_polarization(lost_lock_delays(), DROPPED)[0]
+
+
+def test_rejected_record_never_becomes_the_reference():
+    # Block 4 starts at 5, whose X record reads -27.0 and fails qualification. Block 5 starts at a drop.
+    state = pm.FitState()
+    state.block(block_of(locked_delays(4.0), locked_delays(4.0)), 0, 3, 0, block=3)
+    delays = locked_delays()
+    delays[5] = q610(-27.0)
+    results = block_of(delays, locked_delays())
+    results[2 * 5] = record(delays[5], peak=300, next_highest=100)
+    held = state.block(results, 0, 5, 0, block=4)
+    assert held.reject_x and not held.reject_y
+    assert held.intercept_x == q610(4.0)
+
+    beat = state.block(block_of(lost_lock_delays(), locked_delays()), 0, DROPPED, 0, block=5,
+                       first_is_reference=False)
+    assert state.references[0] == q610(4.0)
+    assert not beat.reject_x
+    assert abs(pm.lags(beat.intercept_x) - 5.0) < 0.1
+
+
+def test_reference_follows_while_one_subcarrier_flaps():
+    state = pm.FitState()
+    rng = np.random.default_rng(20)
+    state.block(block_of(locked_delays(3.0), locked_delays(3.0)), 0, 0, 0, block=0)
+    for block in range(1, 60):
+        centre = 3.0 + 0.05 * block
+        delays = [q610(centre + rng.uniform(-0.3, 0.3)) for _ in range(pm.SUBCARRIERS)]
+        delays[DROPPED] = q610(rng.uniform(-32, 32))
+        previous = state.last
+        beat = state.block(block_of(delays, delays), 0, DROPPED, 0, block=block, first_is_reference=False)
+        assert state.references == [previous.intercept_x, previous.intercept_y]
+        assert abs(pm.lags(beat.intercept_x) - centre) < 0.3
+
+
+# Blocks in sequence
+
+def test_beat_reports_its_own_start():
+    # Back to back: block 1 starts 1,024 edges after block 0, and subcarrier 9 drops while block 0 runs,
+    # before block 0's beat leaves
+    starts = [100, 1124, 2148]
+    samples = lock_trace(2200, [(700, 9)])
+    blocks = [block_of(locked_delays(), locked_delays()) for _ in starts]
+    blocks[1] = block_of([q610(-20.0) if k == 9 else d for k, d in enumerate(locked_delays())], locked_delays())
+    beats = pm.run_blocks(blocks, samples, starts)
+    assert [b.start for b in beats] == [0, 9, 2]
+    assert [b.block for b in beats] == [0, 1, 2]
+    assert all(not b.reject_x and not b.reject_y for b in beats)
+    assert abs(pm.lags(beats[1].intercept_x) - 5.0) < 0.1
+
+
+def test_unlocked_start_without_a_drop_keeps_the_reference():
+    # Subcarrier 2 is unlocked from before block 0, so there is no drop after the reset
+    starts = [100, 1124, 2148]
+    samples = [ALL_LOCKED & ~(1 << 2)] * 2200
+    blocks = [block_of(locked_delays(), locked_delays()) for _ in starts]
+    blocks[2] = block_of([q610(-27.0) if k == 2 else d for k, d in enumerate(locked_delays())], locked_delays())
+    beats = pm.run_blocks(blocks, samples, starts)
+    assert [b.start for b in beats] == [0, 1, 2]
+    assert abs(pm.lags(beats[2].intercept_x) - 5.0) < 0.1
+
+
+def clean_blocks(count):
+    # Every stream at one integer lag per polarization, 3 in X and -2 in Y
+    return [block_of([q610(3.0)] * pm.SUBCARRIERS, [q610(-2.0)] * pm.SUBCARRIERS) for _ in range(count)]
+
+
+def assert_clean_fits(beats):
+    for beat in beats:
+        assert (beat.reject_x, beat.reject_y) == (False, False)
+        assert (beat.intercept_x, beat.intercept_y, beat.skew) == (q610(3.0), q610(-2.0), q610(5.0))
+        assert (beat.slope_x, beat.slope_y) == (0, 0)
+
+
+def test_nothing_locked_after_a_reset_still_fits():
+    # lock_status stays 0, so every block starts at an unlocked subcarrier and keeps the reference
+    starts = [100 + 1024 * n for n in range(16)]
+    samples = [0x0000] * (starts[-1] + 10)
+    assert all(not pm.takes_first_reference(n, samples[s - 1], []) for n, s in enumerate(starts))
+    beats = pm.run_blocks(clean_blocks(16), samples, starts, ratio=0)
+    assert [b.start for b in beats] == [n % pm.SUBCARRIERS for n in range(16)]
+    assert_clean_fits(beats)
+
+
+def test_start_subcarrier_dropping_before_every_block_still_fits():
+    # Subcarrier 7 falls for 150 cycles every 300, so it drops before every block start
+    starts = [400 + 1024 * n for n in range(12)]
+    samples = [ALL_LOCKED & ~(1 << 7) if edge % 300 >= 150 else ALL_LOCKED for edge in range(starts[-1] + 10)]
+    assert all(dropped == [7] for dropped in pm.drops_by_block(samples, starts))
+    beats = pm.run_blocks(clean_blocks(12), samples, starts, ratio=0)
+    assert [b.start for b in beats] == [7] * 12
+    assert_clean_fits(beats)
