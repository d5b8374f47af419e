# =============================================================================
# test_threshold.py
# ERR_THRESH update of revisions 1.0 and 1.1
# =============================================================================

import unittest

from mim_model import ID_VALUES, ThresholdRegisters

OLD = 0x0000_0000_0100
NEW = 0x0001_0000_0000


def change(registers, value):
    registers.write_low(value & 0xFFFFFFFF)
    between = registers.in_force
    registers.write_high(value >> 32)
    return between


class RevisionOneOneTest(unittest.TestCase):

    def setUp(self):
        self.registers = ThresholdRegisters("1.1")
        change(self.registers, OLD)

    def test_no_mixed_threshold_between_writes(self):
        between = change(self.registers, NEW)
        self.assertEqual(between, OLD)
        self.assertEqual(self.registers.in_force, NEW)

    def test_low_read_shows_threshold_in_force(self):
        self.registers.write_low(0x1234)
        self.assertEqual(self.registers.read_low(), 0x100)
        self.registers.write_high(0)
        self.assertEqual(self.registers.read_low(), 0x1234)

    def test_partial_strobes_act_on_held_word(self):
        self.registers.write_low(0xAAAA_5555, 0b0011)
        self.registers.write_low(0x5678_0000, 0b1100)
        self.registers.write_high(0x0012, 0b0000)
        self.assertEqual(self.registers.in_force, 0x0000_5678_5555)
        self.registers.write_high(0xBE12, 0b0001)
        self.assertEqual(self.registers.in_force, 0x0012_5678_5555)

    def test_high_write_alone_changes_high_half(self):
        self.registers.write_high(0x0007)
        self.assertEqual(self.registers.in_force, 0x0007_0000_0100)

    def test_core_reset_between_writes(self):
        self.registers.write_low(0x10)
        self.registers.core_reset()
        self.registers.write_high(0)
        self.assertEqual(self.registers.in_force, 0x0000_FFFF_FFFF)

    def test_reversed_order_keeps_old_low_half(self):
        self.registers.write_high(NEW >> 32)
        self.registers.write_low(NEW & 0xFFFFFFFF)
        self.assertEqual(self.registers.in_force, 0x0001_0000_0100)

    def test_id(self):
        self.assertEqual(ID_VALUES["1.1"], 0x4D494D11)


class RevisionOneZeroTest(unittest.TestCase):

    def test_mixed_threshold_between_writes(self):
        registers = ThresholdRegisters("1.0")
        change(registers, OLD)
        between = change(registers, NEW)
        self.assertEqual(between, 0)
        self.assertEqual(registers.in_force, NEW)


if __name__ == "__main__":
    unittest.main()
