# =============================================================================
# test_metric.py
# Bit metric against hand-worked chord values
# =============================================================================

import math
import unittest

import streams  # noqa: F401
from mim_model import bit_metric


class MetricTest(unittest.TestCase):

    # x = L for a corrected 0 bit, x = -L for a 1 bit
    def metric_at(self, x):
        if x == 128:
            return bit_metric(-128, 1)
        return bit_metric(x, 0)

    def test_named_points(self):
        # x   segment  dx  v                         metric
        # -128   0      0  378194                    (378194 + 4) >> 3 = 47274
        # -1     7     15  49128 - 15 * 2118 = 17358  (17358 + 4) >> 3 = 2170
        # 0      8      0  15238                     (15238 + 4) >> 3 = 1905
        # 1      8      1  15238 - 836 = 14402       (14402 + 4) >> 3 = 1800
        # 128   15     16  0 + 16 * 0 = 0            0
        expected = {-128: 47274, -1: 2170, 0: 1905, 1: 1800, 128: 0}
        for x, value in expected.items():
            with self.subTest(x=x):
                self.assertEqual(self.metric_at(x), value)

    def test_both_signs_of_the_bit(self):
        self.assertEqual(bit_metric(5, 0), bit_metric(-5, 1))
        self.assertEqual(bit_metric(-128, 0), 47274)
        self.assertEqual(bit_metric(127, 1), bit_metric(-127, 0))

    def test_segment_edges(self):
        # First and last code of each segment, (C[k] + S[k] * dx + 4) >> 3
        edges = {
            -128: 47274, -113: 41734,
            -112: 41365, -97: 35824,
            -96: 35456, -81: 29915,
            -80: 29546, -65: 24008,
            -64: 23637, -49: 18104,
            -48: 17730, -33: 12234,
            -32: 11836, -17: 6597,
            -16: 6141, -1: 2170,
            0: 1905, 15: 337,
            16: 339, 31: 37,
            32: 48, 47: 5,
            48: 7, 63: 1,
            64: 1, 79: 1,
            80: 0, 95: 0,
            96: 0, 111: 0,
            112: 0, 127: 0,
        }
        for x, value in edges.items():
            with self.subTest(x=x):
                self.assertEqual(self.metric_at(x), value)

    def test_rounding_ties_up(self):
        # x = 19: segment 9, dx = 3, v = 2711 - 3 * 161 = 2228, v / 8 = 278.5 -> 279
        # x = 20: segment 9, dx = 4, v = 2067, v / 8 = 258.375 -> 258
        # x = 35: segment 10, dx = 3, v = 385 - 3 * 23 = 316, v / 8 = 39.5 -> 40
        self.assertEqual(self.metric_at(19), 279)
        self.assertEqual(self.metric_at(20), 258)
        self.assertEqual(self.metric_at(35), 40)

    def test_error_against_curve(self):
        # Chords of 2.0 in LLR stay within 0.071 bit of the curve
        for x in range(-128, 129):
            exact = math.log2(1 + math.exp(-x / 8)) * 2048
            with self.subTest(x=x):
                self.assertLess(abs(self.metric_at(x) - exact), 0.071 * 2048)

    def test_range(self):
        values = [bit_metric(code, cbit) for code in range(-128, 128) for cbit in (0, 1)]
        self.assertEqual(max(values), 47274)
        self.assertEqual(min(values), 0)


if __name__ == "__main__":
    unittest.main()
