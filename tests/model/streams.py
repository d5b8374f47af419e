# =============================================================================
# streams.py
# Beat builders for the model tests
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from mim_model import LANES, LEVELS, REFILL_CYCLES, pack_llr  # noqa: E402

# LLR +2.0 and -2.0 against a corrected 0 bit
GOOD = 16
BAD = -16

# Metric of a GOOD and of a BAD bit, worked from the chord table by hand:
# x = 16 is segment 9 at dx = 0, (2711 + 4) >> 3 = 339
# x = -16 is segment 7 at dx = 0, (49128 + 4) >> 3 = 6141
GOOD_METRIC = 339
BAD_METRIC = 6141


def llr_beat(x_errors=(), y_errors=()):
    codes = [[GOOD] * LEVELS for _ in range(LANES)]
    for lane in x_errors:
        codes[lane][0] = BAD
    for lane in y_errors:
        codes[lane][4] = BAD
    return pack_llr(codes)


def symbol_beats(errored, count):
    """Beats in which symbol position p = 16 * beat + lane is errored on X."""
    beats = []
    for index in range(count):
        lanes = [lane for lane in range(LANES) if 16 * index + lane in errored]
        beats.append(llr_beat(x_errors=lanes))
    return beats


def paired(beats, delay=2, frames=(), gaps=()):
    """Port streams that pair beat k with corrected-bit port cycle 136 + k.

    The corrected bits are all 0. frames holds beat indices with cb_frame,
    gaps holds beat indices whose corrected-bit beat is not valid.
    """
    first = REFILL_CYCLES - delay
    llr = [(0, 0)] * first + [(1, word) for word in beats]
    cb = [(0, 0, 0)] * REFILL_CYCLES
    cb += [(int(k not in gaps), int(k in frames), 0) for k in range(len(beats))]
    return llr, cb


def first_cycle(delay):
    """Accumulator cycle of beat 0 from paired()."""
    return REFILL_CYCLES + (6 if delay & 1 else 7)
