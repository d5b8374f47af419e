# =============================================================================
# test_alarm_mask.py
# CTRL.ALARM_MASK of revision 1.3
# =============================================================================

import unittest

from streams import llr_beat, paired
from mim_model import ID_VALUES, MimModel, Settings, Software

ODD = range(1, 16, 2)
CYCLES = 260

# Lane 4 correct and every other lane errored on X: from beat 1 on, every
# beat ends a run of 15 at lane 4
LONG_RUNS = [llr_beat([lane for lane in range(16) if lane != 4])] * 3


def error_alarm(software=None, **fields):
    # 16 bit errors a beat: 10 beats give 160 > 100 at the end in cycle 200
    llr, cb = paired([llr_beat(ODD, ODD)] * 10)
    settings = Settings(delay=2, acc_en=1, err_alarm_en=1, interval=200, err_thresh=100, **fields)
    return MimModel(llr, cb, settings, software, cycles=CYCLES).run()


def burst_alarm(software=None, **fields):
    llr, cb = paired(LONG_RUNS)
    settings = Settings(delay=2, acc_en=1, burst_alarm_en=1, burst_thresh=8, interval=1000, **fields)
    return MimModel(llr, cb, settings, software, cycles=CYCLES).run()


def ones(values):
    return [cycle for cycle, value in enumerate(values) if value]


class MaskTest(unittest.TestCase):

    def test_unmasked_output_follows_bits(self):
        result = error_alarm()
        self.assertEqual(result.alarm_sets, [(200, 0)])
        self.assertEqual(ones(result.mon_alarm), list(range(200, CYCLES)))
        self.assertEqual(ones(result.alarm_bits), list(range(200, CYCLES)))

    def test_mask_holds_output_low(self):
        result = error_alarm(alarm_mask=1)
        self.assertEqual(result.alarm_sets, [(200, 0)])
        self.assertEqual(result.alarm, 1)
        self.assertEqual(ones(result.mon_alarm), [])

    def test_mask_set_with_bit_set(self):
        result = error_alarm(Software(writes={230: {"alarm_mask": 1}}))
        self.assertEqual(ones(result.mon_alarm), list(range(200, 230)))
        self.assertEqual(result.alarm, 1)

    def test_unmask_with_bit_set(self):
        # No event after the end at 200, yet the output rises with the unmask
        result = error_alarm(Software(writes={230: {"alarm_mask": 0}}), alarm_mask=1)
        self.assertEqual(result.alarm_sets, [(200, 0)])
        self.assertEqual(ones(result.mon_alarm), list(range(230, CYCLES)))

    def test_clear_while_masked(self):
        software = Software(writes={240: {"alarm_mask": 0}}, alarm_clears={220: 1})
        result = error_alarm(software, alarm_mask=1)
        self.assertEqual(ones(result.alarm_bits), list(range(200, 220)))
        self.assertEqual(ones(result.mon_alarm), [])

    def test_mask_clamp(self):
        self.assertEqual(Settings(alarm_mask=3).clamped().alarm_mask, 1)

    def test_id(self):
        self.assertEqual(ID_VALUES["1.2"], 0x4D494D11)
        self.assertEqual(ID_VALUES["1.3"], 0x4D494D13)


class MaskWriteAtEventTest(unittest.TestCase):

    def setUp(self):
        self.burst_cycle = burst_alarm().alarm_sets[0][0]

    def test_burst_event_found(self):
        result = burst_alarm()
        self.assertEqual(ones(result.mon_alarm), list(range(self.burst_cycle, CYCLES)))

    def test_mask_in_cycle_of_error_alarm(self):
        result = error_alarm(Software(writes={200: {"alarm_mask": 1}}))
        self.assertEqual(result.alarm_sets, [(200, 0)])
        self.assertEqual(ones(result.mon_alarm), [])

    def test_unmask_in_cycle_of_error_alarm(self):
        result = error_alarm(Software(writes={200: {"alarm_mask": 0}}), alarm_mask=1)
        self.assertEqual(ones(result.mon_alarm), list(range(200, CYCLES)))

    def test_mask_in_cycle_of_burst_alarm(self):
        result = burst_alarm(Software(writes={self.burst_cycle: {"alarm_mask": 1}}))
        self.assertEqual(result.alarm_sets[0], (self.burst_cycle, 1))
        self.assertEqual(ones(result.mon_alarm), [])

    def test_unmask_in_cycle_of_burst_alarm(self):
        result = burst_alarm(Software(writes={self.burst_cycle: {"alarm_mask": 0}}), alarm_mask=1)
        self.assertEqual(ones(result.mon_alarm), list(range(self.burst_cycle, CYCLES)))

    def test_interval_end_judged_without_mask(self):
        # The mask takes no part in the judgement of the end
        result = error_alarm(Software(writes={200: {"alarm_mask": 1}, 201: {"alarm_mask": 0}}))
        self.assertEqual(result.alarm_sets, [(200, 0)])
        self.assertEqual(ones(result.mon_alarm), list(range(201, CYCLES)))


class BitsUnchangedTest(unittest.TestCase):

    def test_bits_equal_with_and_without_mask(self):
        toggles = {150: {"alarm_mask": 1}, 200: {"alarm_mask": 0}, 201: {"alarm_mask": 1},
                   225: {"alarm_mask": 0}, 240: {"alarm_mask": 1}}
        for run in (error_alarm, burst_alarm):
            with self.subTest(alarm=run.__name__):
                plain = run(Software(alarm_clears={230: 3}))
                masked = run(Software(writes=toggles, alarm_clears={230: 3}))
                self.assertEqual(masked.alarm_bits, plain.alarm_bits)
                self.assertEqual(masked.alarm_sets, plain.alarm_sets)
                self.assertEqual(masked.alarm, plain.alarm)
                expected = [int(bits != 0 and not (150 <= cycle < 200 or 201 <= cycle < 225 or cycle >= 240))
                            for cycle, bits in enumerate(plain.alarm_bits)]
                self.assertEqual(masked.mon_alarm, expected)


if __name__ == "__main__":
    unittest.main()
