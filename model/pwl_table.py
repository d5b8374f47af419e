#!/usr/bin/env python3
# =============================================================================
# pwl_table.py
# Generates the bit-metric chord table
# =============================================================================
"""Print the 16-segment chord table of log2(1 + exp(-x)) used by the
bit-metric units, as the specification's table and as Verilog case items."""

import math
import sys

SEGMENTS = 16
WIDTH = 16          # LLR codes per segment (2.0 in units of 1/8)
FRACTION = 14       # coefficient units of 2^-14


def curve(code):
    return math.log2(1.0 + math.exp(-code / 8.0))


def table():
    rows = []
    for k in range(SEGMENTS):
        start = -128 + WIDTH * k
        slope = (curve(start + WIDTH) - curve(start)) / WIDTH
        gap = max(curve(start) + slope * d - curve(start + d) for d in range(WIDTH + 1))
        intercept = round((curve(start) - gap / 2) * 2 ** FRACTION)
        rows.append((k, start, intercept, round(slope * 2 ** FRACTION)))
    return rows


def main():
    form = sys.argv[1] if len(sys.argv) > 1 else "rst"
    rows = table()

    # Signed literals need a sign bit above the largest magnitude
    intercept_bits = max(abs(row[2]) for row in rows).bit_length() + 1
    slope_bits = max(abs(row[3]) for row in rows).bit_length() + 1

    for k, start, intercept, slope in rows:
        if form == "verilog":
            print(f"      4'd{k:<2}: begin intercept = {intercept_bits}'sd{intercept}; "
                  f"slope = -{slope_bits}'sd{-slope}; end")
        else:
            print(f"{k:<5} {start:<10} {intercept:<8} {slope}")


if __name__ == "__main__":
    main()
