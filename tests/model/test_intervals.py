# =============================================================================
# test_intervals.py
# Interval ends, snapshot bank, overrun and error alarm
# =============================================================================

import unittest

from streams import first_cycle, llr_beat, paired
from mim_model import LIMIT_MAX, MimModel, Settings, Snapshot, Software

CLEAN = llr_beat([])
ODD = range(1, 16, 2)


def run(beats, cycles, delay=2, frames=(), gaps=(), software=None, **fields):
    llr, cb = paired(beats, delay=delay, frames=frames, gaps=gaps)
    fields.setdefault("acc_en", 1)
    settings = Settings(delay=delay, **fields)
    return MimModel(llr, cb, settings, software, cycles=cycles).run()


def every(step, last):
    return set(range(step, last + 1, step))


class CycleModeTest(unittest.TestCase):

    def test_even_delay(self):
        # Beats 0 to 39 reach the accumulators in cycles 143 to 182
        self.assertEqual(first_cycle(2), 143)
        result = run([CLEAN] * 40, 205, interval=20, software=Software(releases=every(20, 200)))
        self.assertEqual([end.cycle for end in result.ends], list(range(20, 201, 20)))
        self.assertEqual(result.done_cycles, list(range(21, 202, 20)))
        self.assertEqual([snap.beats for snap in result.snapshots], [0] * 7 + [17, 20, 3])
        self.assertEqual(result.snapshots[7].metric[3], 17 * 16 * 339)
        self.assertEqual(result.interval_count, 10)
        self.assertEqual(result.overrun, 0)

    def test_odd_delay(self):
        # D = 3 takes one cycle less: cycles 142 to 181
        result = run([CLEAN] * 40, 205, delay=3, interval=20, software=Software(releases=every(20, 200)))
        self.assertEqual([snap.beats for snap in result.snapshots], [0] * 7 + [18, 20, 2])

    def test_refill_after_reset(self):
        # Pairing takes u + 3 (even D) or u + 2 (odd D), so the first beat
        # past the 136 blanked cycles is u = 133 or u = 134
        for delay, counted in ((2, 8), (3, 7)):
            llr = [(1, CLEAN)] * 141
            cb = [(1, 0, 0)] * 141
            settings = Settings(delay=delay, acc_en=1, interval=300)
            snap = MimModel(llr, cb, settings, cycles=310).run().snapshots[0]
            with self.subTest(delay=delay):
                self.assertEqual(snap.beats, counted)

    def test_delay_clamp(self):
        self.assertEqual(Settings(delay=1).clamped().delay, 2)
        self.assertEqual(Settings(delay=200).clamped().delay, 128)
        self.assertEqual(Settings(delay=0x101).clamped().delay, 128)
        self.assertEqual(Settings(delay=77).clamped().delay, 77)

    def test_interval_sampled_at_start(self):
        # ACC_EN rises at 50. INTERVAL = 7 written in the cycle of the end at
        # 90 applies to the interval that starts there, INTERVAL = 3 written
        # at 100 waits for the next one
        software = Software(writes={50: {"acc_en": 1}, 90: {"interval": 7}, 100: {"interval": 3}})
        result = run([], 112, acc_en=0, interval=20, software=software)
        self.assertEqual([end.cycle for end in result.ends], [70, 90, 97, 104, 107, 110])

    def test_acc_en_fall_discards(self):
        software = Software(writes={30: {"acc_en": 0}, 35: {"acc_en": 1}})
        result = run([], 80, interval=20, software=software)
        self.assertEqual([end.cycle for end in result.ends], [20, 55, 75])

    def test_zero_interval_counts_as_one(self):
        result = run([], 5, interval=0)
        self.assertEqual([end.cycle for end in result.ends], [1, 2, 3, 4])


class FrameModeTest(unittest.TestCase):

    # D = 3: beat k reaches the accumulators in cycle 142 + k, and frame
    # starts on beats 4, 14, 24, 34 and 44 arrive in 146, 156, ... 186
    frames = (4, 14, 24, 34, 44)

    def test_two_frame_interval(self):
        result = run([CLEAN] * 60, 210, delay=3, frames=self.frames, frame_mode=1, interval=2,
                     software=Software(releases={170}))
        self.assertEqual([end.cycle for end in result.ends], [166, 186])
        self.assertEqual([snap.beats for snap in result.snapshots], [20, 20])
        self.assertEqual([snap.by_limit for snap in result.snapshots], [0, 0])
        self.assertEqual(result.done_cycles, [167, 187])
        self.assertEqual(result.overrun, 0)

    def test_lost_frame_marker(self):
        # The corrected-bit beat of beat 14 is not valid, so its frame start
        # is lost and the interval runs from 146 to the start at 176
        result = run([CLEAN] * 60, 210, delay=3, frames=self.frames, gaps=(14,),
                     frame_mode=1, interval=2)
        self.assertEqual([end.cycle for end in result.ends], [176])
        self.assertEqual(result.snapshots[0].beats, 29)

    def test_beats_before_first_frame_are_dropped(self):
        result = run([CLEAN] * 60, 210, delay=3, frames=self.frames, frame_mode=1, interval=1)
        self.assertEqual(result.ends[0].cycle, 156)
        self.assertEqual(result.snapshots[0].beats, 10)


class CycleLimitTest(unittest.TestCase):

    def test_limit_in_cycle_mode(self):
        result = run([CLEAN] * 40, 200, interval=100, cycle_limit=30,
                     software=Software(releases=every(30, 180)))
        self.assertEqual([end.cycle for end in result.ends], [30, 60, 90, 120, 150, 180])
        self.assertEqual([snap.by_limit for snap in result.snapshots], [1] * 6)
        self.assertEqual([snap.beats for snap in result.snapshots], [0, 0, 0, 0, 7, 30])

    def test_limit_with_frames_stopped(self):
        # One frame start at 147, then none: the limit ends every 50 cycles
        result = run([CLEAN] * 200, 400, frames=(4,), frame_mode=1, interval=1, cycle_limit=50,
                     software=Software(releases=every(1, 400)))
        self.assertEqual([end.cycle for end in result.ends], [197, 247, 297, 347, 397])
        self.assertEqual([snap.beats for snap in result.snapshots], [50, 50, 50, 46, 0])
        self.assertEqual({snap.by_limit for snap in result.snapshots}, {1})

    def test_limit_equal_to_interval(self):
        result = run([], 65, interval=30, cycle_limit=30, software=Software(releases={60}))
        self.assertEqual([(end.cycle, end.by_limit) for end in result.ends], [(30, 0), (60, 0)])

    def test_limit_clamp(self):
        self.assertEqual(Settings(cycle_limit=0).clamped().cycle_limit, 1)
        self.assertEqual(Settings(cycle_limit=0x1FFFFFFF).clamped().cycle_limit, LIMIT_MAX)
        self.assertEqual(Settings(cycle_limit=0xE0000005).clamped().cycle_limit, LIMIT_MAX)


class SnapshotBankTest(unittest.TestCase):

    def test_overrun_without_release(self):
        result = run([], 205, interval=20)
        self.assertEqual([snap.end_cycle for snap in result.snapshots], [20])
        self.assertEqual(result.overrun, 9)
        self.assertEqual(result.interval_count, 10)
        self.assertEqual(result.snap_valid, 1)

    def test_release_and_overrun_clear(self):
        # Releases at 100 and 120 fall in the cycle of an end and let it load
        software = Software(releases={50, 100, 120}, overrun_clears={130})
        result = run([], 205, interval=20, software=software)
        self.assertEqual([snap.end_cycle for snap in result.snapshots], [20, 60, 100, 120])
        self.assertEqual([end.loaded for end in result.ends], [1, 0, 1, 0, 1, 1, 0, 0, 0, 0])
        self.assertEqual(result.overrun, 4)

    def test_words(self):
        snap = Snapshot(end_cycle=0, metric=[0x0003FFFFFFF8] + [0] * 7, errors=[0] * 8,
                        beats=0x0001_0000_0002, total_errors=5, short_runs=[1, 2, 3, 4, 5, 6],
                        by_limit=0)
        words = snap.words()
        self.assertEqual((words[0x100], words[0x104]), (0xFFFFFFF8, 0x3))
        self.assertEqual((words[0x180], words[0x184]), (2, 1))
        self.assertEqual(words[0x188], 5)
        self.assertEqual([words[0x190 + 4 * i] for i in range(6)], [1, 2, 3, 4, 5, 6])


class ErrorAlarmTest(unittest.TestCase):

    def alarm(self, beats, software=None, **fields):
        fields.setdefault("err_alarm_en", 1)
        return run([llr_beat(ODD, ODD)] * beats, 210, interval=200, err_thresh=100,
                   software=software, **fields)

    def test_total_above_threshold(self):
        # 16 bit errors a beat: 10 beats give 160 > 100
        result = self.alarm(10)
        self.assertEqual(result.alarm, 1)
        self.assertEqual(result.alarm_sets, [(200, 0)])

    def test_total_below_threshold(self):
        self.assertEqual(self.alarm(6).alarm, 0)

    def test_disabled(self):
        self.assertEqual(self.alarm(10, err_alarm_en=0).alarm, 0)

    def test_clear(self):
        self.assertEqual(self.alarm(10, Software(alarm_clears={205: 1})).alarm, 0)

    def test_set_wins_over_clear(self):
        self.assertEqual(self.alarm(10, Software(alarm_clears={200: 3})).alarm, 1)


if __name__ == "__main__":
    unittest.main()
