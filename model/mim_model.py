#!/usr/bin/env python3
# =============================================================================
# mim_model.py
# Cycle-level reference model of mim_top
# =============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field

from pwl_table import table

# -----------------------------------------------------------------------------
# Sizes and register limits
# -----------------------------------------------------------------------------

LANES = 16
LEVELS = 8
GROUPS = LANES // 4
COPIES = 2 * GROUPS
BINS = 256

COUNT_MAX = (1 << 32) - 1
ACC_MASK = (1 << 48) - 1
RUN_MAX = 255
LONG_RUN = 4

DELAY_MIN = 2
DELAY_MAX = 128
LIMIT_MAX = 1 << 28
REFILL_CYCLES = 136
CLEAR_CYCLES = 128

# Bit metric and level sums, between the pairing point and the accumulators
METRIC_STAGES = 4

# -----------------------------------------------------------------------------
# Bit metric
# -----------------------------------------------------------------------------

CHORDS = [(intercept, slope) for _, _, intercept, slope in table()]


def bit_metric(llr, cbit):
    x = -llr if cbit else llr
    u = x + 128
    k = min(u >> 4, 15)
    dx = u - 16 * k
    intercept, slope = CHORDS[k]
    value = intercept + slope * dx
    return min(max((value + 4) >> 3, 0), 0xFFFF)


def signed8(code):
    return code - 256 if code & 0x80 else code


# Indexed by corrected bit, then by the raw LLR byte
METRIC = [[bit_metric(signed8(code), cbit) for code in range(256)] for cbit in (0, 1)]

# -----------------------------------------------------------------------------
# Bus packing
# -----------------------------------------------------------------------------


def pack_llr(codes):
    word = 0
    for lane in range(LANES):
        for level in range(LEVELS):
            word |= (codes[lane][level] & 0xFF) << (64 * lane + 8 * level)
    return word


def pack_cb(bits):
    word = 0
    for lane in range(LANES):
        for level in range(LEVELS):
            word |= (bits[lane][level] & 1) << (8 * lane + level)
    return word


def readout_sum(counts):
    # Formed in 34 bits, so four full copies cannot wrap before the clamp
    total = sum(counts) & ((1 << 34) - 1)
    return min(total, COUNT_MAX)


# -----------------------------------------------------------------------------
# Register setting and software actions
# -----------------------------------------------------------------------------


@dataclass
class Settings:
    delay: int = 128
    acc_en: int = 0
    frame_mode: int = 0
    hist_en: int = 0
    err_alarm_en: int = 0
    burst_alarm_en: int = 0
    alarm_mask: int = 0
    interval: int = 0x00100000
    cycle_limit: int = 0x10000000
    err_thresh: int = ACC_MASK
    burst_thresh: int = 0xFF

    # The clamps act on the whole written word, so 0x101 in DELAY gives 128
    def clamped(self):
        return Settings(
            delay=min(max(self.delay & COUNT_MAX, DELAY_MIN), DELAY_MAX),
            acc_en=self.acc_en & 1,
            frame_mode=self.frame_mode & 1,
            hist_en=self.hist_en & 1,
            err_alarm_en=self.err_alarm_en & 1,
            burst_alarm_en=self.burst_alarm_en & 1,
            alarm_mask=self.alarm_mask & 1,
            interval=self.interval & COUNT_MAX,
            cycle_limit=min(max(self.cycle_limit & COUNT_MAX, 1), LIMIT_MAX),
            err_thresh=self.err_thresh & ACC_MASK,
            burst_thresh=self.burst_thresh & 0xFF,
        )


# Revision 1.1 changes ERR_THRESH as one value: a write of the low half goes
# to a held word, and a write of the high half commits both. Revision 1.0
# wrote each half in place. A core reset returns both to all ones.
# Revision 1.2 adds spare cells only and keeps the 1.1 ID. Revision 1.3
# adds CTRL.ALARM_MASK.
ID_VALUES = {"1.0": 0x4D494D10, "1.1": 0x4D494D11, "1.2": 0x4D494D11, "1.3": 0x4D494D13}


def strobe_merge(old, data, strobes, width):
    mask = 0
    for byte in range(4):
        if strobes >> byte & 1:
            mask |= 0xFF << (8 * byte)
    mask &= (1 << width) - 1
    return (old & ~mask) | (data & mask)


class ThresholdRegisters:

    def __init__(self, revision="1.1"):
        if revision not in ID_VALUES:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.core_reset()

    def core_reset(self):
        self.in_force = ACC_MASK
        self.held = 0xFFFFFFFF

    def write_low(self, data, strobes=0xF):
        if self.revision == "1.0":
            low = strobe_merge(self.in_force & 0xFFFFFFFF, data, strobes, 32)
            self.in_force = (self.in_force & ~0xFFFFFFFF) | low
        else:
            self.held = strobe_merge(self.held, data, strobes, 32)

    def write_high(self, data, strobes=0xF):
        high = strobe_merge(self.in_force >> 32, data, strobes, 16)
        low = self.in_force & 0xFFFFFFFF if self.revision == "1.0" else self.held
        self.in_force = (high << 32) | low

    def read_low(self):
        return self.in_force & 0xFFFFFFFF

    def read_high(self):
        return self.in_force >> 32


# Every cycle below is an accumulator cycle. A write listed at cycle c is
# seen by the core from cycle c on. DELAY is fixed for the whole run.
@dataclass
class Software:
    writes: dict = field(default_factory=dict)
    releases: set = field(default_factory=set)
    overrun_clears: set = field(default_factory=set)
    alarm_clears: dict = field(default_factory=dict)
    hist_clears: set = field(default_factory=set)


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------


@dataclass
class Snapshot:
    end_cycle: int
    metric: list
    errors: list
    beats: int
    total_errors: int
    short_runs: list
    by_limit: int

    def words(self):
        regs = {}
        for level in range(LEVELS):
            regs[0x100 + 8 * level] = self.metric[level] & COUNT_MAX
            regs[0x104 + 8 * level] = self.metric[level] >> 32
            regs[0x140 + 8 * level] = self.errors[level] & COUNT_MAX
            regs[0x144 + 8 * level] = self.errors[level] >> 32
        regs[0x180] = self.beats & COUNT_MAX
        regs[0x184] = self.beats >> 32
        regs[0x188] = self.total_errors & COUNT_MAX
        regs[0x18C] = self.total_errors >> 32
        for index in range(6):
            regs[0x190 + 4 * index] = self.short_runs[index]
        return regs


@dataclass
class IntervalEnd:
    cycle: int
    by_limit: int
    loaded: int
    total_errors: int


@dataclass
class Result:
    ends: list
    snapshots: list
    snap_valid: int
    overrun: int
    interval_count: int
    alarm: int
    alarm_sets: list
    alarm_bits: list
    mon_alarm: list
    bins: list
    updates: list
    valid_beats: int
    hist_en: int
    slverr_cycles: list

    @property
    def bank(self):
        return self.snapshots[-1] if self.snapshots else None

    @property
    def done_cycles(self):
        return [end.cycle + 1 for end in self.ends]

    def hist_read(self, pol, bin_index):
        if self.hist_en:
            return None
        return readout_sum([self.bins[4 * pol + group][bin_index] for group in range(GROUPS)])


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------


class Beat:
    __slots__ = ("valid", "frame", "metric", "errors", "total_errors", "symbol_error")

    def __init__(self):
        self.valid = 0
        self.frame = 0
        self.metric = [0] * LEVELS
        self.errors = [0] * LEVELS
        self.total_errors = 0
        self.symbol_error = [[0] * LANES, [0] * LANES]


def make_beat(llr_word, cb_word, frame):
    beat = Beat()
    beat.valid = 1
    beat.frame = frame
    llr_bytes = llr_word.to_bytes(8 * LANES, "little")
    for lane in range(LANES):
        cb_byte = (cb_word >> (8 * lane)) & 0xFF
        for level in range(LEVELS):
            code = llr_bytes[8 * lane + level]
            cbit = (cb_byte >> level) & 1
            error = (code >> 7) ^ cbit
            beat.metric[level] += METRIC[cbit][code]
            beat.errors[level] += error
            if error:
                beat.symbol_error[level >> 2][lane] = 1
    beat.total_errors = sum(beat.errors)
    return beat


class MimModel:
    """Runs port streams through the monitor, one accumulator cycle per step.

    llr[t] is (valid, data) and cb[u] is (valid, frame, data) at port cycle t
    or u. Cycle 0 is the first core cycle with the synchronized reset low, and
    beats paired at the bit-metric inputs before cycle 136 are not valid.
    """

    def __init__(self, llr, cb, settings=None, software=None, cycles=None, bins=None):
        self.llr = llr
        self.cb = cb
        self.settings = (settings or Settings()).clamped()
        self.software = software or Software()
        self.delay = self.settings.delay
        self.latency = 6 if self.delay & 1 else 7
        if cycles is None:
            cycles = max(len(llr) + self.delay, len(cb)) + self.latency + 1
        self.cycles = cycles
        self.bins = [list(row) for row in bins] if bins else [[0] * BINS for _ in range(COPIES)]

    # Pairing at the accumulator stage

    def beat_at(self, cycle):
        u = cycle - self.latency
        t = u - self.delay
        if cycle - METRIC_STAGES < REFILL_CYCLES:
            return None
        if t < 0 or u >= len(self.cb) or t >= len(self.llr):
            return None
        llr_valid, llr_word = self.llr[t]
        cb_valid, cb_frame, cb_word = self.cb[u]
        if not (llr_valid and cb_valid):
            return None
        return make_beat(llr_word, cb_word, cb_frame)

    def run(self):
        regs = self.settings
        sw = self.software

        state = "idle"
        start = 0
        length = 1
        limit = LIMIT_MAX
        mode = 0
        frames = 0
        acc = [0] * 17
        beats = 0
        shorts = [0] * 6

        run_length = [0, 0]
        bank_valid = 0
        snapshots = []
        ends = []
        overrun = 0
        interval_count = 0
        alarm = 0
        alarm_sets = []
        alarm_bits = []
        mon_alarm = []
        updates = []
        slverr = []
        clear_end = 0
        valid_beats = 0
        previous_acc_en = 0

        for cycle in range(self.cycles):
            if cycle in sw.writes:
                values = vars(regs).copy()
                values.update(sw.writes[cycle])
                values["delay"] = self.delay
                regs = Settings(**values).clamped()

            beat = self.beat_at(cycle)
            if beat:
                valid_beats += 1

            # Software actions

            if cycle in sw.releases:
                bank_valid = 0
            if cycle in sw.overrun_clears:
                overrun = 0
            if cycle in sw.alarm_clears:
                alarm &= ~sw.alarm_clears[cycle] & 0x3
            clearing = cycle < clear_end
            if cycle in sw.hist_clears:
                if regs.hist_en or clearing:
                    slverr.append(cycle)
                else:
                    self.bins = [[0] * BINS for _ in range(COPIES)]
                    clear_end = cycle + CLEAR_CYCLES
                    clearing = True

            # Runs of errored symbols

            beat_shorts = [0] * 6
            if not (regs.acc_en or regs.hist_en):
                run_length = [0, 0]
            elif beat:
                for pol in range(2):
                    for lane in range(LANES):
                        if beat.symbol_error[pol][lane]:
                            run_length[pol] = min(run_length[pol] + 1, RUN_MAX)
                            continue
                        ended = run_length[pol]
                        run_length[pol] = 0
                        if ended == 0:
                            continue
                        if ended < LONG_RUN:
                            beat_shorts[3 * pol + ended - 1] += 1
                            continue
                        bin_index = min(ended, BINS - 1)
                        # A clear owns the copies, so runs ending during it are lost
                        if regs.hist_en and not clearing:
                            copy = 4 * pol + lane // 4
                            self.bins[copy][bin_index] = min(self.bins[copy][bin_index] + 1, COUNT_MAX)
                            updates.append((cycle, copy, bin_index))
                        if regs.burst_alarm_en and bin_index > regs.burst_thresh:
                            alarm |= 2
                            alarm_sets.append((cycle, 1))

            # Interval control

            if not regs.acc_en:
                state = "idle"
            elif not previous_acc_en:
                mode = regs.frame_mode
                state = "wait" if mode else "start"
            previous_acc_en = regs.acc_en

            if state == "wait" and beat and beat.frame:
                state = "start"

            if state == "run":
                elapsed = cycle - start
                if mode:
                    ordinary = bool(beat and beat.frame and frames + 1 >= length)
                else:
                    ordinary = elapsed >= length
                by_limit = int(elapsed >= limit and not ordinary)
                if ordinary or by_limit:
                    interval_count = (interval_count + 1) & COUNT_MAX
                    if regs.err_alarm_en and acc[16] > regs.err_thresh:
                        alarm |= 1
                        alarm_sets.append((cycle, 0))
                    loaded = int(not bank_valid)
                    if loaded:
                        bank_valid = 1
                        snapshots.append(Snapshot(
                            end_cycle=cycle,
                            metric=acc[0:8],
                            errors=acc[8:16],
                            beats=beats,
                            total_errors=acc[16],
                            short_runs=list(shorts),
                            by_limit=by_limit,
                        ))
                    else:
                        overrun = min(overrun + 1, COUNT_MAX)
                    ends.append(IntervalEnd(cycle, by_limit, loaded, acc[16]))
                    state = "start"
                elif mode and beat and beat.frame:
                    frames += 1

            if state == "start":
                state = "run"
                start = cycle
                mode = regs.frame_mode
                length = max(regs.interval, 1)
                limit = regs.cycle_limit
                frames = 0
                acc = [0] * 17
                beats = 0
                shorts = [0] * 6

            if state == "run":
                if beat:
                    for level in range(LEVELS):
                        acc[level] = (acc[level] + beat.metric[level]) & ACC_MASK
                        acc[8 + level] = (acc[8 + level] + beat.errors[level]) & ACC_MASK
                    acc[16] = (acc[16] + beat.total_errors) & ACC_MASK
                    beats += 1
                for index in range(6):
                    shorts[index] = (shorts[index] + beat_shorts[index]) & COUNT_MAX

            # Alarm output

            # ALARM and the mask as they stand in this cycle. The port shows
            # an error alarm two cycles after the accumulator cycle of its end.
            alarm_bits.append(alarm)
            mon_alarm.append(int(alarm != 0 and not regs.alarm_mask))

        return Result(
            ends=ends,
            snapshots=snapshots,
            snap_valid=bank_valid,
            overrun=overrun,
            interval_count=interval_count,
            alarm=alarm,
            alarm_sets=alarm_sets,
            alarm_bits=alarm_bits,
            mon_alarm=mon_alarm,
            bins=self.bins,
            updates=updates,
            valid_beats=valid_beats,
            hist_en=regs.hist_en,
            slverr_cycles=slverr,
        )


# -----------------------------------------------------------------------------
# Seeded random stream
# -----------------------------------------------------------------------------


def random_streams(rng, cycles, sigma, valid_rate):
    llr = []
    sent = []
    for _ in range(cycles):
        bits = [[rng.getrandbits(1) for _ in range(LEVELS)] for _ in range(LANES)]
        codes = []
        for lane in range(LANES):
            row = []
            for level in range(LEVELS):
                mean = 2.0 / (sigma * sigma) * (1 - 2 * bits[lane][level])
                spread = 2.0 / sigma
                value = round(8 * rng.gauss(mean, spread))
                row.append(min(max(value, -128), 127))
            codes.append(row)
        llr.append((int(rng.random() < valid_rate), pack_llr(codes)))
        sent.append(pack_cb(bits))
    return llr, sent


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a seeded random stream through the model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--delay", type=int, default=37)
    parser.add_argument("--interval", type=int, default=500)
    parser.add_argument("--frame-period", type=int, default=0,
                        help="cb_frame every N port cycles, and count intervals in frames")
    parser.add_argument("--sigma", type=float, default=0.6, help="noise deviation of the channel")
    parser.add_argument("--valid-rate", type=float, default=0.9)
    parser.add_argument("--release-every", type=int, default=700)
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    delay = min(max(args.delay, DELAY_MIN), DELAY_MAX)
    llr, sent = random_streams(rng, args.cycles, args.sigma, args.valid_rate)

    cb = []
    for u in range(args.cycles + delay):
        t = u - delay
        if t < 0 or t >= args.cycles:
            cb.append((0, 0, 0))
            continue
        frame = int(args.frame_period > 0 and u % args.frame_period == 0)
        cb.append((int(rng.random() < args.valid_rate), frame, sent[t]))

    settings = Settings(delay=delay, acc_en=1, hist_en=1, frame_mode=int(args.frame_period > 0),
                        interval=args.interval, err_alarm_en=1, burst_alarm_en=1,
                        err_thresh=1000, burst_thresh=8)
    releases = set(range(args.release_every, 2 * args.cycles, args.release_every))

    # Counting stops at the end so that the histogram can be read
    model = MimModel(llr, cb, settings)
    model.software = Software(writes={model.cycles - 1: {"hist_en": 0}}, releases=releases)
    result = model.run()

    print(f"seed {args.seed}, {args.cycles} port cycles, D = {delay}, "
          f"{'frame' if args.frame_period else 'cycle'} mode, interval {args.interval}")
    print(f"valid beats {result.valid_beats}, interval ends {result.interval_count}, "
          f"loaded {len(result.snapshots)}, overrun {result.overrun}")
    for snap in result.snapshots:
        gmi = sum(1 - snap.metric[level] / 2048 / (LANES * snap.beats) for level in range(LEVELS)) if snap.beats else 0
        ber = snap.total_errors / (LEVELS * LANES * snap.beats) if snap.beats else 0
        print(f"  end {snap.end_cycle:6d}  beats {snap.beats:5d}  GMI {gmi:6.3f} bit/symbol  "
              f"BER {ber:.4f}  short {snap.short_runs}  limit {snap.by_limit}")
    long_runs = len(result.updates)
    used = sorted({bin_index for _, _, bin_index in result.updates})
    print(f"long runs {long_runs}, bins used {used}")
    print(f"alarm {result.alarm:#x}, mon_interval_done at {result.done_cycles[:8]}")
    for pol, name in enumerate("XY"):
        total = sum(result.hist_read(pol, n) or 0 for n in range(BINS))
        print(f"histogram {name} total {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
