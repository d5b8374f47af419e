.. ===========================================================================
.. plan.rst
.. Jonesboro-MIM specification, floorplan and clocking
.. ===========================================================================

=====================================
Jonesboro-MIM monitor specification
=====================================

1. Design
=========

Jonesboro-MIM (``mim_top``) is the mutual-information and bit-error-rate
monitor of one line channel of a dual-channel 800G coherent DSP. It is
hardened once as an ASAP7 macro and placed twice on the chip. It taps one
sub-stream of log-likelihood ratios (LLRs) and the decoder's corrected bits,
forms a bit metric for generalized mutual information (GMI) per bit, counts
bit errors and error bursts, and never stalls, because it cannot
back-pressure the line.

The size follows the parameter ``LANES``, the number of DP-16QAM symbols per
cycle. ``LANES`` is 16. Each lane carries one symbol of 8 bits, bits 0 to 3
on the X polarization and bits 4 to 7 on the Y polarization. Bit ``j`` of a
symbol is called bit level ``j``.

The derived sizes are given in the following table.

=============================  ============================  ===============
Item                           Rule                          Value
=============================  ============================  ===============
LLR bus                        8 LLRs of 8 bits per lane     1024 bits
Corrected-bit bus              8 bits per lane               128 bits
Line-buffer SRAMs (64x256)     one per two lanes             8
Histogram copies (128x64)      one per four lanes per pol    8
Bit-metric units               one per bit                   128
Level accumulators (48 bits)   metric and errors per level   16
=============================  ============================  ===============

2. Ports
========

The ports are listed in the following table. Widths are given for 16 lanes.

======================  ====  =====  ========  ================================
Port                    Dir   Width  Clock     Description
======================  ====  =====  ========  ================================
``core_clk``            in    1      --        Core clock, 1.41 GHz
``core_rst_n``          in    1      async     Core reset, active low
``pclk``                in    1      --        APB clock, 250 MHz
``presetn``             in    1      async     APB reset, active low
``llr_valid``           in    1      core_clk  LLR beat valid
``llr_data``            in    1024   core_clk  LLRs, lane ``i`` bit ``j`` at
                                               ``[64i+8j+7 : 64i+8j]``
``cb_valid``            in    1      core_clk  Corrected-bit beat valid
``cb_frame``            in    1      core_clk  First beat of a frame
``cb_data``             in    128    core_clk  Corrected bits, lane ``i`` bit
                                               ``j`` at ``[8i+j]``
``mon_alarm``           out   1      core_clk  Alarm, registered
``mon_interval_done``   out   1      core_clk  One-cycle pulse per interval end
``apb_psel`` ...        in    --     pclk      APB4 requester signals
``apb_paddr``           in    12     pclk      Byte address
``apb_prdata``          out   32     pclk      Read data
``apb_pready``          out   1      pclk      Transfer done
``apb_pslverr``         out   1      pclk      Transfer error
``scan_en``             in    1      --        Scan shift enable
``scan_in``             in    17     --        Chains 0 to 15 on core_clk,
                                               16 on pclk
``scan_out``            out   17     --        Chain outputs
======================  ====  =====  ========  ================================

An LLR is 8-bit two's complement with 3 fraction bits (range -16.0 to
+15.875). A positive or zero LLR means a 0 bit, so the hard decision is the
sign bit ``L[7]``. Both buses are valid-only and carry one beat per cycle at
most.

3. Data path
============

3.1 Pairing of the two streams
------------------------------

The LLR beat of port cycle ``t`` is paired with the corrected-bit beat of
port cycle ``t + D``, where ``D`` is the programmed delay (register
``DELAY``). Every ``D`` from 2 to 128, odd and even, is legal. A written
value is clamped to that range.

A paired beat is valid when the delayed LLR valid and the corrected-bit
valid are both 1. Only valid beats are counted. An LLR beat whose partner is
not valid, and a corrected-bit beat whose partner is not valid, are dropped.

The line buffer writes one 2048-bit word every second cycle (two LLR beats)
and reads one in the other cycles, so its delay is always an odd number of
cycles plus a fixed part. The corrected-bit path has two pipeline stages
after the north input register, and the second is used only when ``D`` is
even. The latencies from the port to the bit-metric inputs are:

=======================  ===================  ===================
Path                     ``D`` even            ``D`` odd
=======================  ===================  ===================
LLR                      ``D + 3`` cycles     ``D + 2`` cycles
Corrected bits           3 cycles             2 cycles
Line-buffer words ``W``  ``D / 2``            ``(D - 1) / 2``
=======================  ===================  ===================

The bit-metric units take 2 cycles, and the level sums 2 more. The paired
beat of corrected-bit port cycle ``u`` therefore reaches the accumulators in
the accumulator cycle ``u + 7`` for even ``D`` and ``u + 6`` for odd ``D``.
Interval lengths in cycles are counted in accumulator cycles.

After a core reset, or when ``DELAY`` takes a new value, the line buffer
refills. Cycle 0 is the first core_clk cycle with the synchronized core
reset low. Every beat at the bit-metric inputs in cycles 0 to 135, and in
the 136 cycles from the cycle in which a new ``DELAY`` value reaches the
line buffer, is forced invalid, so no beat with a stale or duplicated LLR is
counted. A write of the current value has no effect.

3.2 Bit metric
--------------

For each bit, with LLR code ``L`` (integer, -128 to 127, in units of 1/8)
and corrected bit ``b``, the unit forms ``x = L`` when ``b = 0`` and
``x = -L`` when ``b = 1``, so ``x`` lies in -128 to 128 (units of 1/8).
The metric approximates ``log2(1 + exp(-x/8))`` by 16 chords.

With ``u = x + 128`` (0 to 256), the segment is ``k = min(u >> 4, 15)`` and
the offset is ``dx = u - 16k`` (0 to 15, and 16 for ``x = 128``). The result
is::

    v      = C[k] + S[k] * dx                (signed, units of 2^-14)
    metric = clamp((v + 4) >> 3, 0, 65535)   (unsigned, units of 2^-11)

The shift is arithmetic, so the result is rounded to nearest with ties
upward. The coefficients are given in the following table. Each ``C[k]`` is
the chord's value at the segment start, lowered by half of the chord's
largest gap to the curve, and ``S[k]`` is the chord's slope, both rounded to
the nearest unit of 2^-14. The generator is ``model/pwl_table.py``.

====  =========  =======  =====
k     start x    C[k]     S[k]
====  =========  =======  =====
0     -128       378194   -2955
1     -112       330920   -2955
2     -96        283645   -2955
3     -80        236371   -2954
4     -64        189099   -2951
5     -48        141838   -2931
6     -32        94688    -2794
7     -16        49128    -2118
8     0          15238    -836
9     16         2711     -161
10    32         385      -23
11    48         53       -3
12    64         7        0
13    80         1        0
14    96         0        0
15    112        0        0
====  =========  =======  =====

With this table the metric lies in 0 to 47,274, so the clamp never acts.
The bit error is ``L[7] XOR b``.

3.3 Level sums and accumulators
-------------------------------

Per bit level, the 16 metrics are summed into a 20-bit term and the 16 bit
errors into a 5-bit term. A 17th accumulator takes the total error count of
the beat (0 to 128). Every accumulator is 48 bits wide and adds its term
once per valid beat while ``CTRL.ACC_EN`` is 1.

3.4 Intervals
-------------

An interval is counted in accumulator cycles (``CTRL.FRAME_MODE = 0``) or in
frames (``CTRL.FRAME_MODE = 1``). A frame starts at a valid beat whose
corrected-bit beat had ``cb_frame`` high. ``INTERVAL`` holds the length
(0 counts as 1). ``INTERVAL``, ``CYCLE_LIMIT`` and ``FRAME_MODE`` are
sampled at the start of each interval, and ``ACC_EN`` acts at once.

- Cycle mode: an interval ends after ``INTERVAL`` accumulator cycles.
- Frame mode: an interval ends just before the beat that carries the
  ``INTERVAL``-th frame start counted since the interval began (the frame
  start that opens an interval is not counted).
- Both modes: an interval also ends after ``CYCLE_LIMIT`` accumulator cycles
  (reset value 2^28), and ``STATUS.SNAP_BY_LIMIT`` then marks the snapshot.
  It is 1 only when the ordinary end was not reached in the same cycle.
  It keeps its value until the next load.
  This bounds the largest accumulator value to 2^28 x 16 x 65535, below
  2^48.
- A frame start on the first beat of an interval is never counted, whatever
  ended the previous interval.

When ``CTRL.ACC_EN`` rises, the accumulators and all interval counters
start from zero in the next accumulator cycle, and the first interval
starts there. In frame mode the first interval starts at the first frame
start after that. Before it, beats are not counted and the cycle limit does
not apply, so with no frame marker no interval ever ends. If ``FRAME_MODE``
is cleared while the first interval waits for its frame start, a cycle-mode
interval starts in the next accumulator cycle. When ``ACC_EN`` falls,
counting stops and the partial interval is discarded.

At an interval end, every accumulator restarts with the current beat's term,
so no beat is lost and the beat belongs to the new interval.
``mon_interval_done`` is high for the one cycle after the accumulator cycle
of that beat. ``INTERVAL_COUNT`` counts every end, loaded or skipped, wraps
at 2^32 and is cleared only by the core reset. The beat counter is 29 bits
wide, because the cycle limit keeps every count below 2^29, so bits
[47:29] of ``SNAP_BEATS`` read 0.

3.5 Snapshot bank
-----------------

At an interval end the completed interval's 17 accumulators, its beat count,
and its six short-run counts are loaded into the snapshot bank, provided the
bank is free. ``STATUS.SNAP_VALID`` is then set, and the bank holds until
software writes ``SNAP_RELEASE``. An interval end that finds the bank held
is skipped and increments ``OVERRUN`` (saturating at 2^32 - 1). A multi-word
read of the bank therefore never mixes two intervals. A release written in
the same cycle as an interval end frees the bank first, so that end loads.
A write to ``OVERRUN`` in the cycle of a skipped end leaves 1.

3.6 Bursts
----------

A symbol of one polarization is errored when any of its four bit errors is
1. Symbols of valid beats are ordered by lane, then by beat. Invalid beats
are skipped and neither extend nor end a run. A run of errored symbols is
ended by the next correct symbol, and is attributed to the interval of that
symbol's beat. Runs are tracked while ``CTRL.ACC_EN`` or ``CTRL.HIST_EN`` is
1, and the open run is discarded when both are 0. When ``ACC_EN`` rises with
``HIST_EN`` at 0, tracking starts with the first beat of the first interval
(in frame mode, with the beat of the next accumulator cycle). A run open
before the first tracked beat is counted from that beat on.

- Runs of 1, 2 and 3 symbols are counted in six 32-bit short-run counters
  per interval (per polarization and length). Each counter adds the number
  of such runs that end in the beat, up to 8, 6 and 4.
- A run of 4 or more symbols goes to histogram bin ``min(length, 255)``
  while ``CTRL.HIST_EN`` is 1. The run length counter saturates at 255.
  Bins 0 to 3 are never used.
- The run goes to the copy of its polarization whose four-lane group holds
  the correct symbol that ends it (copy ``4p + lane / 4``). Two long runs
  that end in one beat are at least five symbols apart, so each copy gets at
  most one update per cycle.
- A long run whose bin exceeds ``BURST_THRESH`` raises the burst alarm while
  ``CTRL.BURST_ALARM_EN`` is 1. A tracked long run raises the burst alarm
  whether or not the histogram takes it.

3.7 Histogram copies
--------------------

Each copy holds 256 bins of 32 bits, two bins per 64-bit word: bin ``n``
lies in word ``n >> 1``, bits ``[31:0]`` for even ``n``. An update is a
read-modify-write over four cycles: address register, SRAM read, read-data
register, increment into the write register, then the masked write. Counts
saturate at 2^32 - 1.

A read returns stale data for any update to the same word whose write has
not yet reached the SRAM, which covers updates one, two and three cycles
apart. The copy keeps the whole word of the write register and of the last
two written updates, compares word addresses one cycle ahead, youngest
first, and selects that word in place of the SRAM data. The result of the
compare is registered, so the one-cycle loop through the write register
holds only a 4:1 select (SRAM data or one of the three kept words) and the
saturating increment. Repeat hits on one bin, or on the two bins of one
word, count exactly at any spacing, and nothing stalls.

A read and a write of the same word on one clock edge return undefined data
from the SRAM. The forwarding never uses such a read.

3.8 Readout and clear
---------------------

The histogram is read at ``HIST`` addresses. A read of bin ``n`` of
polarization ``p`` returns the sum of the four copies of ``p``, formed in 34
bits and saturated at 2^32 - 1. ``HIST_CLEAR`` writes zero to every word of
every copy in 128 cycles. Readout and clear are accepted only while
``STATUS.HIST_IDLE`` is 1, which needs ``CTRL.HIST_EN = 0``, no update in
flight and no clear running. A readout or clear at another time ends with
``apb_pslverr`` and changes nothing. For a ``HIST_CLEAR`` write that
reaches the register file in cycle C, ``STATUS.CLEAR_BUSY`` is 1 and
``HIST_IDLE`` is 0 in cycles C + 2 to C + 129. While a clear runs, the
copies take no update, so a long run that ends then is not counted even if
``HIST_EN`` has been set again. The burst units see ``HIST_EN`` as 0 during
a clear, so with ``ACC_EN`` at 0 an open run is dropped. Histogram contents
are undefined after power-up, and software writes ``HIST_CLEAR`` before
first use.

3.9 Alarm
---------

``mon_alarm`` is the OR of two sticky bits in ``ALARM``, cleared by writing
1 to them. An alarm set in the cycle of its clear wins. The error alarm is
judged at every interval end, also one skipped by an overrun, and the
``ALARM`` bit and ``mon_alarm`` rise two cycles after the accumulator cycle
of the end. The burst alarm bit and ``mon_alarm`` rise two cycles after the
accumulator cycle of the beat whose correct symbol ends the run.
The 48-bit ``ERR_THRESH`` is changed as one value in two writes, described
below.

- Error alarm: set at an interval end when the completed interval's total
  error count exceeds the 48-bit threshold in force (section 3.10) and
  ``CTRL.ERR_ALARM_EN`` is 1.
- Burst alarm: set when a long run's bin exceeds ``BURST_THRESH`` and
  ``CTRL.BURST_ALARM_EN`` is 1.

From revision 1.3, ``CTRL.ALARM_MASK`` holds ``mon_alarm`` low while the
link comes up, when errors are expected, without stopping the ``ALARM`` bits
from being set. In every core cycle, ``mon_alarm`` is the OR of the two
``ALARM`` bits of that cycle while ``ALARM_MASK`` is 0 in that cycle, and 0
while it is 1. The ``ALARM`` bits are set, held and cleared exactly as
above whatever the mask, and a read of ``ALARM`` returns them unmasked.

A write of ``CTRL`` that reaches the register file in core cycle C gives
``ALARM_MASK`` its new value from cycle C + 1, and ``mon_alarm`` follows in
that same cycle, since ``mon_alarm`` is registered from the next state of
the mask. An unmask with an ``ALARM`` bit already set therefore raises
``mon_alarm`` in cycle C + 1, with no new event. A mask written in the cycle
of an alarm event needs no order: the bit is set as usual, and
``mon_alarm`` shows it in each cycle in which the mask is 0. An APB reset
leaves the mask as it was.

A core reset returns ``ALARM_MASK`` and the ``ALARM`` bits to 0, but the
register file sees the reset one cycle before the interval unit. Let R be
the first core cycle of the reset at the register file. ``ALARM_MASK``
reads 0 from cycle R + 1 and the ``ALARM`` bits from R + 2. In cycle R + 1
``mon_alarm`` still takes the mask of cycle R, so a masked alarm does not
rise on the way into the reset, and from R + 2 ``mon_alarm`` is low until
an ``ALARM`` bit is set again after the reset. The rule of the paragraph
above holds in every other cycle.

3.10 Threshold update
---------------------

From revision 1.1 the error threshold has a threshold in force, which the
error alarm compares against, and a 32-bit held low word. The rules are
given in the following table.

==========================================  ==================================
Event                                       Effect
==========================================  ==================================
Write to ``ERR_THRESH_LO``                  The strobed bytes of the held
                                            word take the write data. The
                                            threshold in force is unchanged.
Write to ``ERR_THRESH_HI``                  The threshold in force becomes the
                                            held word in bits [31:0] and, in
                                            bits [47:32], the strobed bytes of
                                            the write data over the current
                                            bits [47:32], all in one core
                                            cycle (the commit). This happens
                                            on every accepted write, whatever
                                            its strobes.
Write to ``ERR_THRESH_HI`` with no write    The held word equals bits [31:0]
to ``ERR_THRESH_LO`` since the last         in force, so only bits [47:32]
commit or core reset                        change.
Read of ``ERR_THRESH_LO``                   Bits [31:0] of the threshold in
                                            force. The held word cannot be
                                            read.
Read of ``ERR_THRESH_HI``                   Bits [47:32] of the threshold in
                                            force.
Core reset                                  The threshold in force and the
                                            held word return to all ones, so
                                            a held word written before the
                                            reset is lost.
APB reset                                   Neither changes. A held word
                                            written before the reset stays
                                            held.
Interval end in the cycle of the commit     Judged against the whole old
                                            threshold. An end in any later
                                            cycle is judged against the whole
                                            new one.
APB reset during a write to                 The held word may or may not have
``ERR_THRESH_LO``                           taken the write, and a read cannot
                                            tell. Software writes
                                            ``ERR_THRESH_LO`` again before the
                                            next write to ``ERR_THRESH_HI``.
==========================================  ==================================

A write is accepted when it reaches the register file, so a write that
ends with ``apb_pslverr`` changes neither the held word nor the threshold.
The write to ``ERR_THRESH_HI`` reaches the register file in a core cycle C,
the commit cycle, and the new threshold is in force from cycle C + 1. An
interval that ends in cycle C or earlier is judged against the old
threshold, and one that ends in C + 1 or later against the new one, so the
outcome changes once and an interval end is never judged against a
threshold made of one old and one new half. The held word's reset value is
0xFFFFFFFF.

Software writes ``ERR_THRESH_LO`` first and ``ERR_THRESH_HI`` second. A
write to ``ERR_THRESH_LO`` takes effect only at the next write to
``ERR_THRESH_HI``, so a write of the low half alone changes nothing in
force, and a write to ``ERR_THRESH_HI`` with ``apb_pstrb`` at 0 commits a
new low half alone. Written in the other order, the new high half goes in
force with the old low half until the next write to ``ERR_THRESH_HI``.
Revision 1.0 wrote each half directly and relied on software clearing
``CTRL.ERR_ALARM_EN`` during the change.

4. Registers
============

The registers are 32 bits wide at the byte addresses below. Reserved bits
read 0. A write honours ``apb_pstrb``, and a clamp acts on the 32-bit value
after the strobes (0x101 written to ``DELAY`` gives 128). An access to an
unlisted or unaligned address ends with ``apb_pslverr``. Writes to
read-only registers, ``HIST`` included, are ignored, and reads of
``SNAP_RELEASE`` and ``HIST_CLEAR`` return 0; both end with OKAY.
``SNAP_RELEASE``, ``OVERRUN`` and ``HIST_CLEAR`` act on any write whatever
its strobes, and so does the commit of a write to ``ERR_THRESH_HI``.
``ERR_THRESH_LO`` is written and read differently (type W/R below): a write
goes to the held word, and a read returns bits [31:0] of the threshold in
force, which a write to ``ERR_THRESH_HI`` changes. ``ID`` holds 0x4D494D
("MIM") in bits [31:8], the major revision in bits [7:4] and the minor
revision in bits [3:0]. ``apb_pprot`` is ignored. Revision 1.0 reads
0x4D494D10, and revisions 1.1 and 1.2 read 0x4D494D11, since 1.2 adds spare
cells and no function. Revisions 1.3 and 1.4 read 0x4D494D13, since 1.4
adds clock gates and no function. Revisions 2.0 and 2.1, the 1.5 GHz grade,
also read 0x4D494D13: their register map is that of 1.4, 2.0 changes only
the core-reset window when both resets end close together, and 2.1 only
the start of run tracking when ``ACC_EN`` rises (section 3.6). The chip
tells the grades apart by its part number, and software cannot tell 2.1
from 2.0. Before revision 1.3, ``CTRL[5]`` is reserved.

==========  =================  ====  ===========  ==============================
Address     Name               Type  Reset        Fields
==========  =================  ====  ===========  ==============================
0x000       ID                 RO    0x4D494D13   Identification,
                                                  revision 1.3
0x004       CTRL               RW    0            [0] ACC_EN, [1] FRAME_MODE,
                                                  [2] HIST_EN, [3] ERR_ALARM_EN,
                                                  [4] BURST_ALARM_EN,
                                                  [5] ALARM_MASK
0x008       DELAY              RW    128          [7:0] D, clamped to 2..128
0x00C       INTERVAL           RW    0x00100000   [31:0] length, cycles or frames
0x010       CYCLE_LIMIT        RW    0x10000000   [28:0], clamped to 1..2^28
0x014       STATUS             RO    0x4          [0] SNAP_VALID,
                                                  [1] SNAP_BY_LIMIT,
                                                  [2] HIST_IDLE, [3] CLEAR_BUSY
0x018       SNAP_RELEASE       WO    --           Any write releases the bank
0x01C       OVERRUN            RW    0            [31:0] skipped ends; a write
                                                  clears
0x020       ALARM              W1C   0            [0] error, [1] burst
0x024       ERR_THRESH_LO      W/R   0xFFFFFFFF   Write: held word.
                                                  Read: threshold [31:0]
0x028       ERR_THRESH_HI      RW    0xFFFF       [15:0] threshold [47:32];
                                                  a write commits
0x02C       BURST_THRESH       RW    0xFF         [7:0] bin threshold
0x030       HIST_CLEAR         WO    --           Any write starts a clear
0x034       INTERVAL_COUNT     RO    0            [31:0] interval ends
0x100+8j    SNAP_METRIC[j]     RO    0            j = 0..7, low word then
                                                  high word [15:0]
0x140+8j    SNAP_ERRORS[j]     RO    0            j = 0..7, as above
0x180       SNAP_BEATS         RO    0            low, then high at 0x184
0x188       SNAP_TOTAL_ERRORS  RO    0            low, then high at 0x18C
0x190+4i    SNAP_SHORT[i]      RO    0            i = 3p + (length - 1)
0x800+4n    HIST_X[n]          RO    --           n = 0..255, X polarization
0xC00+4n    HIST_Y[n]          RO    --           n = 0..255, Y polarization
==========  =================  ====  ===========  ==============================

A register write that reaches the core in the cycle of an interval end is
applied after that cycle, so a new ``INTERVAL``, ``CYCLE_LIMIT`` or
``FRAME_MODE`` first governs the interval after the one that starts there. The snapshot registers
read 0 until the first load.

5. Clocks and resets
====================

The two clocks are asynchronous. Every flip-flop resets synchronously.
Each reset input drives only its own two-stage synchronizer, and its clock
must run while it is asserted. ``pclk`` must also run during a core reset,
since the APB side forms the core-reset window (below). ``pclk`` may stop
while no transfer is in progress and neither reset is asserted.

The synchronized reset is ORed into the enable of every clock gate in front
of registers, so the registers behind a closed gate still take their reset
values. The
accumulators' gate also opens at every interval end, with or without a
valid beat, so that the restart is applied. Pipeline valid flip-flops and
the flip-flops that drive SRAM write enables are not placed behind a clock
gate.

Each histogram copy's register file has a clock gate on each port in its
SRAM wrapper (``mim_hist_sram``, revision 1.4). The read gate passes a
clock edge to ``rclk`` only in a cycle in which the read enable is 1, and
the write gate passes one to ``wclk`` only in a cycle in which the write
enable is 1. The gate enables are the enables that the SRAM sees at
``ren_in`` and ``wen_in``, which are already held at 0 while ``scan_en`` is 1.
The SRAM ignores its clock while the port's enable is 0, so the gates
change no value at any port or register, and the read data hold their last
value between reads as before. The array has no reset, so these two gates
take no reset in their enables. Each gate's test enable is ``scan_en``, so
both gates are open throughout the shift, and the array then sees the free
clock with both enables at 0 and keeps its words. A read and a write in one
cycle open both gates on the same edge, and a read and a write of one word
in one cycle give undefined read data, as before, which the forwarding
never uses. What the register file sees in each mode is given in the
following table.

=================  =============================  =============================  ==================
Mode               ``rclk``                       ``wclk``                       Enables
=================  =============================  =============================  ==================
Functional         One edge in each cycle with a  One edge in each cycle with a  As requested
                   read                           write
Capture            As functional                  As functional                  As requested
Shift              Free ``core_clk``              Free ``core_clk``              Both 0
=================  =============================  =============================  ==================

The minimum length and the effect of each reset are given in the following
table.

=============  ==================================  ================================
Reset          Minimum length                      Effect
=============  ==================================  ================================
core_rst_n     32 core_clk and 4 pclk cycles,      Core registers, counters,
               whichever is longer                 snapshot bank, alarm and
                                                   pipelines to their reset
                                                   values. SRAM contents are
                                                   kept. Transfers in progress
                                                   end with apb_pslverr.
presetn        4 pclk and 8 core_clk cycles,       APB side to idle, apb_pready
               whichever is longer                 low. Core registers keep
                                                   their values.
=============  ==================================  ================================

While the APB side is in reset, ``apb_pready`` is 0 and no transfer is
accepted. A transfer that starts in the first cycles after ``presetn``
rises is held with ``apb_pready`` low until the APB side leaves reset, and
then completes normally. An APB reset abandons a transfer in progress, and
a write in it may or may not have taken effect.

While the core domain is in reset, and for 4 pclk cycles after
``core_rst_n`` rises, every APB transfer ends with ``apb_pslverr``. Counted
in pclk edges after the rise, a transfer whose access phase is sampled at
the fourth edge or earlier ends with ``apb_pslverr``, one sampled at the
sixth edge or later completes normally, and one sampled at the fifth edge
may do either, depending on where the rise falls against the crossing's
synchronizers. A
transfer whose acknowledge had reached the APB side before the core reset
was seen there completes normally, and a read returns the value it read.
The core-side read-data register is loaded only by a completed access and
is not cleared by the core reset.

The window is formed on the APB side. The core side's reset flag falls one
clock-to-output after the third ``core_clk`` edge after the rise, or after
the fourth where the first stage of the core reset synchronizer samples
the rise at its setup or hold time. Its pclk synchronizer passes the fall
at the second pclk edge after it, and a count of two pclk cycles then keeps
the window open. If the first pclk edge after the fall is the m-th after
the rise, transfers sampled at edges 1 to m + 3 end with ``apb_pslverr`` and
those from edge m + 4 on complete. The fall comes after the rise, so m is
at least 1 and the fourth edge always fails. The sixth completes when m is
at most 2, that is when the fall, with the setup time of the pclk
synchronizer, comes before the second pclk edge, which lies at least one
pclk period after the rise. With T the core period, P the pclk period and
t the clock-to-output and setup of about 60 ps at SS, the window holds for
3T + t < P, a core period up to 1.3 ns at 250 MHz. A late first stage adds
one core period (4T + t < P), so above 0.98 ns, when the rise also falls
within about t before a pclk edge, a transfer sampled at the sixth edge can
end with ``apb_pslverr``. The window therefore holds in every case for core
periods up to 0.98 ns at 250 MHz, and it has no lower bound of its own. It
is tested in simulation from 0.5 to 1.0 ns, which covers the 709 ps macro
and the 666 ps grade.

From revision 2.0 the count is not cleared by the APB reset. In revisions
1.0 to 1.4 the APB reset clears it, so when ``presetn`` rises close to
``core_rst_n`` the window can close at the flag alone, two edges early, and
a transfer held through both resets can complete at the third or fourth
edge (a write then takes effect). The reset-window test shows this from
``presetn`` rising 2.75 ns before ``core_rst_n`` to 7.75 ns after it at
every tested core period. A chip that uses a 1.x macro avoids it by
releasing ``presetn`` at least 2 pclk periods (8 ns) before ``core_rst_n``,
so that the APB side has left reset when the core reset ends, or at least
3 pclk periods (12 ns) after it, so that the APB side first samples a
transfer after the sixth edge, or by issuing no transfer before the sixth
pclk edge after the later of the two releases.
Every other transfer that meets a core reset ends with ``apb_pslverr``, and
a write in it may or may not have taken effect. The core side accepts a new
transfer only after it has seen the APB request low, and the APB side
starts one only after it has seen the acknowledge low, so neither side
starts from a state that the other's reset cleared.

6. Scan
=======

Scan is full, with 16 chains on ``core_clk`` (``scan_in[15:0]``) and one on
``pclk`` (``scan_in[16]``), each at most 1,000 flip-flops long, stitched by
location. No chain crosses a clock domain or ends on a synchronizer's first
stage. ASAP7's scan flip-flop has only an inverted output, so a chain may
invert. While ``scan_en`` is 1 the SRAMs' enables are held off and every
clock gate is open. Shift runs at 200 MHz on both clocks. ``scan_out`` is
defined only while ``scan_en`` is 1. In functional mode it shows the last
flip-flop of its chain, which may be a data register with no reset, so it
can be unknown after reset.
