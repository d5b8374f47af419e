# =============================================================================
# test_histogram.py
# Readout sums, bin saturation and clear
# =============================================================================

import unittest

from streams import first_cycle, llr_beat, paired
from mim_model import BINS, COPIES, COUNT_MAX, MimModel, Settings, Software, readout_sum

FULL = 0xFFFFFFFF


def preloaded(cells):
    bins = [[0] * BINS for _ in range(COPIES)]
    for (copy, index), count in cells.items():
        bins[copy][index] = count
    return bins


def idle_run(bins, beats=(), software=None, **fields):
    llr, cb = paired(list(beats))
    model = MimModel(llr, cb, Settings(delay=2, **fields), software, bins=bins)
    return model.run()


class ReadoutTest(unittest.TestCase):

    def test_sum_saturates(self):
        # 3,000,000,000 + 1,400,000,000 = 4,400,000,000 needs 33 bits; a
        # 32-bit sum would wrap to 105,032,704
        result = idle_run(preloaded({(0, 7): 3000000000, (1, 7): 1400000000}))
        self.assertEqual(result.hist_read(0, 7), FULL)
        self.assertNotEqual(result.hist_read(0, 7), 105032704)

    def test_sum_below_limit(self):
        result = idle_run(preloaded({(2, 7): 2000000000, (3, 7): 1400000000}))
        self.assertEqual(result.hist_read(0, 7), 3400000000)

    def test_four_full_copies(self):
        self.assertEqual(readout_sum([FULL] * 4), FULL)

    def test_polarizations(self):
        # X reads copies 0 to 3 and Y copies 4 to 7, one bin each
        result = idle_run(preloaded({(0, 9): 1, (3, 9): 2, (4, 9): 10, (7, 9): 20, (5, 8): 100}))
        self.assertEqual(result.hist_read(0, 9), 3)
        self.assertEqual(result.hist_read(1, 9), 30)
        self.assertEqual(result.hist_read(1, 8), 100)
        self.assertEqual(result.hist_read(0, 8), 0)

    def test_refused_while_counting(self):
        result = idle_run(preloaded({(0, 7): 5}), hist_en=1)
        self.assertIsNone(result.hist_read(0, 7))


class BinTest(unittest.TestCase):

    def test_count_saturates(self):
        # Two runs of 15 end at lane 4, copy 1 bin 15, from 0xFFFFFFFE
        errored = [lane for lane in range(16) if lane != 4]
        beats = [llr_beat(errored)] * 3
        llr, cb = paired(beats)
        model = MimModel(llr, cb, Settings(delay=2, hist_en=1), bins=preloaded({(1, 15): FULL - 1}))
        model.software = Software(writes={model.cycles - 1: {"hist_en": 0}})
        result = model.run()
        self.assertEqual(len([hit for hit in result.updates if hit[1:] == (1, 15)]), 2)
        self.assertEqual(result.bins[1][15], COUNT_MAX)
        self.assertEqual(result.hist_read(0, 15), FULL)


class ClearTest(unittest.TestCase):

    def test_clear_when_stopped(self):
        result = idle_run(preloaded({(0, 7): 5, (6, 200): 9}), software=Software(hist_clears={3}))
        self.assertEqual(sum(map(sum, result.bins)), 0)
        self.assertEqual(result.slverr_cycles, [])

    def test_no_update_while_clearing(self):
        # The clear at 141 runs to 268. Runs of 15 end at lane 4 in cycles 144
        # to 282 with HIST_EN set again at 142, so only 269 to 282 count
        errored = [lane for lane in range(16) if lane != 4]
        llr, cb = paired([llr_beat(errored)] * 140)
        software = Software(hist_clears={141}, writes={142: {"hist_en": 1}, 290: {"hist_en": 0}})
        result = MimModel(llr, cb, Settings(delay=2), software, bins=preloaded({(1, 15): 7})).run()
        self.assertEqual(result.bins[1], [0] * 15 + [14] + [0] * 240)

    def test_clear_while_clearing(self):
        result = idle_run(preloaded({}), software=Software(hist_clears={3, 130, 131}))
        self.assertEqual(result.slverr_cycles, [130])

    def test_clear_refused_while_counting(self):
        cycle = first_cycle(2)
        result = idle_run(preloaded({(0, 7): 5}), software=Software(hist_clears={cycle}), hist_en=1)
        self.assertEqual(result.bins[0][7], 5)
        self.assertEqual(result.slverr_cycles, [cycle])


if __name__ == "__main__":
    unittest.main()
