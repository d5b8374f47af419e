# =============================================================================
# test_bursts.py
# Short-run counts, long-run bins and copies
# =============================================================================

import unittest

from streams import first_cycle, llr_beat, paired, symbol_beats
from mim_model import MimModel, Settings, Software

EVERY_LANE = range(16)


def histogram_run(beats, cycles=None, gaps=(), **fields):
    llr, cb = paired(beats, gaps=gaps)
    settings = Settings(delay=2, **fields)
    model = MimModel(llr, cb, settings, cycles=cycles)
    model.software = Software(writes={model.cycles - 1: {"hist_en": 0}})
    return model.run()


def nonzero_bins(result):
    return {(copy, index): count
            for copy, row in enumerate(result.bins)
            for index, count in enumerate(row) if count}


class RunOfFifteenTest(unittest.TestCase):

    def setUp(self):
        # Lane 4 correct and every other lane errored on X and Y, ten beats
        errored = [lane for lane in EVERY_LANE if lane != 4]
        beats = [llr_beat(errored, errored)] * 10
        self.result = histogram_run(beats, cycles=210, acc_en=1, hist_en=1, interval=200)

    def test_bins(self):
        # Beat 0 ends a run of 4 (lanes 0 to 3), beats 1 to 9 each end one of
        # 15 (lanes 5 to 15, then 0 to 3), always at lane 4: copy 1 and copy 5
        self.assertEqual(nonzero_bins(self.result), {
            (1, 4): 1, (1, 15): 9,
            (5, 4): 1, (5, 15): 9,
        })
        self.assertEqual(self.result.hist_read(0, 15), 9)
        self.assertEqual(self.result.hist_read(1, 4), 1)

    def test_back_to_back(self):
        start = first_cycle(2)
        hits = [cycle for cycle, copy, index in self.result.updates if copy == 1 and index == 15]
        self.assertEqual(hits, list(range(start + 1, start + 10)))

    def test_snapshot(self):
        snap = self.result.snapshots[0]
        self.assertEqual(snap.end_cycle, 200)
        self.assertEqual(snap.beats, 10)
        # Level 0 and 4: 15 * 6141 + 339 = 92454 a beat
        self.assertEqual(snap.metric, [924540, 54240, 54240, 54240, 924540, 54240, 54240, 54240])
        self.assertEqual(snap.errors, [150, 0, 0, 0, 150, 0, 0, 0])
        self.assertEqual(snap.total_errors, 300)
        self.assertEqual(snap.short_runs, [0] * 6)


class ShortRunTest(unittest.TestCase):

    def snapshot(self, beats):
        return histogram_run(beats, cycles=210, acc_en=1, interval=200).snapshots[0]

    def test_alternating_single_errors(self):
        # Odd lanes errored: beat 0 ends 7 runs (lanes 2 to 14), later beats
        # also end the lane-15 run at lane 0, so 7 + 9 * 8 = 79 per polarization
        odd = range(1, 16, 2)
        snap = self.snapshot([llr_beat(odd, odd)] * 10)
        self.assertEqual(snap.short_runs, [79, 0, 0, 79, 0, 0])
        self.assertEqual(snap.metric[0], 10 * (8 * 6141 + 8 * 339))
        self.assertEqual(snap.total_errors, 160)

    def test_six_runs_of_two_in_one_beat(self):
        # Lanes 14 and 15 of beat 0 end at lane 0 of beat 1, then 3, 6, 9, 12, 15
        beats = [llr_beat([14, 15]), llr_beat([1, 2, 4, 5, 7, 8, 10, 11, 13, 14])]
        self.assertEqual(self.snapshot(beats).short_runs, [0, 6, 0, 0, 0, 0])

    def test_runs_of_three(self):
        # Beat 1 ends four runs of 3 (lanes 0, 4, 8, 12) and beat 2 one more
        beats = [
            llr_beat([13, 14, 15]),
            llr_beat([1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15]),
            llr_beat([]),
        ]
        self.assertEqual(self.snapshot(beats).short_runs, [0, 0, 5, 0, 0, 0])


class FirstIntervalTest(unittest.TestCase):

    # Steady traffic with the same lanes errored in every beat, and ACC_EN
    # seen from the cycle of beat 50, so the first interval holds beats 50
    # to 89 and ends at cycle START + 40
    START = first_cycle(2) + 50

    def snapshot(self, lanes, hist_first=False):
        llr, cb = paired([llr_beat(lanes, lanes)] * 120)
        writes = {self.START: {"acc_en": 1}}
        if hist_first:
            writes[self.START - 20] = {"hist_en": 1}
        result = MimModel(llr, cb, Settings(delay=2, interval=40), Software(writes=writes)).run()
        snap = result.snapshots[0]
        self.assertEqual(snap.end_cycle, self.START + 40)
        self.assertEqual(snap.beats, 40)
        return snap

    def test_single_errors(self):
        # 40 runs at lane 3, and 39 from lane 15 to lane 0 of the next beat.
        # The lane-15 run of beat 49 lies wholly before tracking starts.
        snap = self.snapshot([3, 15])
        self.assertEqual(snap.short_runs, [79, 0, 0, 79, 0, 0])
        self.assertEqual(snap.errors, [80, 0, 0, 0, 80, 0, 0, 0])
        self.assertEqual(snap.total_errors, 160)

    def test_single_errors_tracked_before(self):
        # HIST_EN tracks the lane-15 run of beat 49, which ends in beat 50
        self.assertEqual(self.snapshot([3, 15], hist_first=True).short_runs, [80, 0, 0, 80, 0, 0])

    def test_runs_of_three(self):
        # Lanes 14 and 15 and lane 0 of the next beat: 39 runs of 3 end at
        # lane 1 of beats 51 to 89, and of the run ending in beat 50 only its
        # lane-0 symbol is tracked, so it counts as a run of 1
        snap = self.snapshot([0, 14, 15])
        self.assertEqual(snap.short_runs, [1, 0, 39, 1, 0, 39])
        self.assertEqual(snap.total_errors, 240)

    def test_runs_of_three_tracked_before(self):
        self.assertEqual(self.snapshot([0, 14, 15], hist_first=True).short_runs, [0, 0, 40, 0, 0, 40])


class LongRunTest(unittest.TestCase):

    def long_run(self, length):
        beats = symbol_beats(set(range(length)), length // 16 + 2)
        return nonzero_bins(histogram_run(beats, hist_en=1))

    def test_lengths(self):
        # Run from lane 0 of beat 0, ended by symbol position = length
        #   length  ends at        copy  bin
        #   4       beat 0 lane 4   1     4
        #   254     beat 15 lane 14 3     254
        #   255     beat 15 lane 15 3     255
        #   256     beat 16 lane 0  0     255
        #   272     beat 17 lane 0  0     255
        expected = {4: (1, 4), 254: (3, 254), 255: (3, 255), 256: (0, 255), 272: (0, 255)}
        for length, where in expected.items():
            with self.subTest(length=length):
                self.assertEqual(self.long_run(length), {where: 1})

    def test_three_is_short(self):
        self.assertEqual(self.long_run(3), {})

    def test_y_copies(self):
        beats = [llr_beat([], [9, 10, 11, 12, 13]), llr_beat([])]
        self.assertEqual(nonzero_bins(histogram_run(beats, hist_en=1)), {(7, 5): 1})

    def test_invalid_beat_is_skipped(self):
        # Beat 1 is correct but not valid, so lanes 12 to 15 and 0 to 2 form
        # one run of 7 that ends at lane 3 of beat 2
        beats = [llr_beat(range(12, 16)), llr_beat([]), llr_beat([0, 1, 2])]
        self.assertEqual(nonzero_bins(histogram_run(beats, gaps=(1,), hist_en=1)), {(0, 7): 1})

    def test_open_run_dropped_when_both_enables_low(self):
        beats = [llr_beat(range(12, 16)), llr_beat([]), llr_beat([0, 1, 2])]
        llr, cb = paired(beats, gaps=(1,))
        gap = first_cycle(2) + 1
        writes = {gap: {"hist_en": 0}, gap + 1: {"hist_en": 1}, gap + 5: {"hist_en": 0}}
        result = MimModel(llr, cb, Settings(delay=2, hist_en=1), Software(writes=writes)).run()
        self.assertEqual(result.updates, [])


class BurstAlarmTest(unittest.TestCase):

    def alarm(self, threshold):
        beats = [llr_beat([0, 1, 2, 3]), llr_beat([])]
        return histogram_run(beats, acc_en=1, burst_alarm_en=1, burst_thresh=threshold)

    def test_bin_above_threshold(self):
        result = self.alarm(3)
        self.assertEqual(result.alarm, 2)
        self.assertEqual(result.alarm_sets, [(first_cycle(2), 1)])
        self.assertEqual(result.updates, [])

    def test_bin_at_threshold(self):
        self.assertEqual(self.alarm(4).alarm, 0)


if __name__ == "__main__":
    unittest.main()
