.. ===========================================================================
.. interface.rst
.. Port and register behaviour of mim_top
.. ===========================================================================

=================================
Jonesboro-MIM interface datasheet
=================================

``mim_top`` takes one LLR beat and one corrected-bit beat per ``core_clk``
cycle, pairs them after a programmed delay, and sums bit metrics, bit errors
and error runs over intervals. Software reads the results through an APB4
port on ``pclk``, and two outputs on ``core_clk`` flag interval ends and
alarms. The port list, register map and reset lengths are those of the
Jonesboro-MIM monitor specification (sections 2, 4 and 5). The reference
model (``model/mim_model.py``) computes every result named here, cycle by
cycle.

This datasheet describes revision 2.1. Revision 1.4 gates the clocks of
the histogram SRAMs' ports by their own enables (specification section 5)
and changes nothing that is seen at the ports or registers, so 1.3 and 1.4
behave alike. Revision 2.0 keeps the core-reset window through an APB reset
(section 5.5), and revision 2.1 starts run tracking with the first beat of
the first interval when ``ACC_EN`` rises (specification section 3.6).
Revisions 1.3 to 2.1 read the same ``ID``. The faults that earlier
revisions keep are listed as errata in the integration datasheet.

1. Streaming inputs
===================

1.1 Beats
---------

Both buses are valid-only. A beat is taken in every ``core_clk`` cycle in
which its valid is 1, and its data is ignored in other cycles. Nothing pushes
back on either bus, and a valid beat can arrive in every cycle on both.
``cb_frame`` is looked at only when ``cb_valid`` is 1.

1.2 Pairing and latency
-----------------------

The LLR beat of port cycle ``t`` is paired with the corrected-bit beat of
port cycle ``u = t + D``, where ``D`` is the value of ``DELAY``. A pair
counts only when both beats are valid. An unpaired beat of either bus is
dropped, and so is a frame start that it carries.

Results are defined in accumulator cycles, and the pair of port cycle ``u``
belongs to accumulator cycle ``a``. The following table gives ``a`` and the
other cycles that a testbench checks.

=====================================  ==============  ==============
Quantity                               ``D`` even      ``D`` odd
=====================================  ==============  ==============
Accumulator cycle of the pair of u     ``u + 7``       ``u + 6``
Last pair forced invalid after reset   ``u = 132``     ``u = 133``
``mon_interval_done`` for an end at a  ``a + 1``       ``a + 1``
=====================================  ==============  ==============

An interval end at accumulator cycle ``a`` means that the pair of that cycle
is the first of the new interval. Interval lengths in cycles count every
accumulator cycle, with or without a valid pair.

1.3 Refill
----------

After a core reset the line buffer refills. Pairs are formed at the
bit-metric inputs four cycles before their accumulator cycle, and every pair
formed in cycles 0 to 135 is forced invalid, so no pair is counted before
accumulator cycle 140. Cycle 0 is the first ``core_clk`` cycle with the
synchronized core reset low, two synchronizer stages after ``core_rst_n``
rises. The same refill of 136 cycles follows a change of ``DELAY``
(section 5.3).

A testbench that sends pairs across the end of the refill takes cycle 0 from
the reset synchronizer. The cycle in which a write of ``CTRL.ACC_EN`` took
effect cannot be seen at the ports, but in cycle mode the first
``mon_interval_done`` pulse follows it by ``INTERVAL + 1`` cycles, which
aligns the model.

2. Outputs on core_clk
======================

The two outputs are registered. Their behaviour is given in the following
table.

=====================  =======================================================
Output                 Behaviour
=====================  =======================================================
``mon_interval_done``  High for one cycle after every interval end, including
                       ends that find the snapshot bank held. Low in reset.
``mon_alarm``          OR of the two ``ALARM`` bits while
                       ``CTRL.ALARM_MASK`` is 0, and 0 while it is 1. Rises
                       with the bit that an event sets (below), or with
                       the write that clears the mask while a bit is
                       set, and falls after the write that clears the last
                       set bit or sets the mask. Low in reset from the
                       second core cycle after the register file sees it
                       (specification section 3.9).
=====================  =======================================================

An ``ALARM`` bit and ``mon_alarm`` rise two cycles after the accumulator
cycle of the event: for the error alarm the cycle of the interval end, and
for the burst alarm the cycle of the beat whose correct symbol ends the run
(specification section 3.9).

3. Register access
==================

3.1 Transfers
-------------

The APB4 port honours ``apb_pstrb`` on writes and ignores ``apb_pprot``.
Every transfer crosses into the ``core_clk`` domain through a four-phase
request and acknowledge handshake, so ``apb_pready`` is held low for a number
of ``pclk`` cycles that depends on the crossing. The steps that make up that
time are listed in the following table. The counts are estimates and are to
be confirmed against the RTL.

======================================  ========  ==========================
Step                                    Clock     Estimate
======================================  ========  ==========================
Request registered in the access phase  pclk      1 cycle
Request synchronizer                    core_clk  2 to 3 cycles
Register access                         core_clk  a few cycles, more for a
                                                  histogram read
Acknowledge synchronizer                pclk      2 to 3 cycles
``apb_pready`` registered               pclk      1 cycle
Return to zero before the next request  both      up to about 3 pclk cycles
======================================  ========  ==========================

At 250 MHz and 1.41 GHz this gives an access phase of about 5 to 8 ``pclk``
cycles, and a transfer that follows the previous one at once can wait up to
about 3 more. The count changes with the phase of the two clocks, with the
register (a histogram read sums four copies), and with the clock ratio. A
testbench must accept any number of wait states up to a timeout well above
this range.

3.2 Responses
-------------

A transfer ends with ``apb_pslverr`` in the cases listed in the following
table, and changes nothing except where noted.

=========================================  ===================================
Case                                       Note
=========================================  ===================================
Address not in the register map, or        Specification section 4
``apb_paddr[1:0]`` not 0
Histogram read or ``HIST_CLEAR`` while     Specification section 3.8
``STATUS.HIST_IDLE`` is 0
Core domain in reset, or within 4 pclk     A write that met the start of
cycles after ``core_rst_n`` rises          the reset may have taken effect
                                           (section 5.5)
=========================================  ===================================

Reads of ``SNAP_RELEASE`` and ``HIST_CLEAR`` return 0, and writes to
read-only registers, ``HIST`` included at any time, are ignored. Both end
with OKAY.

3.3 Register map
----------------

The register map, fields, reset values and clamps are given in section 4 of
the specification, for revisions 1.3 to 2.1 (``ID`` reads 0x4D494D13, and
``CTRL[5]`` is ``ALARM_MASK``). A written
``DELAY`` or ``CYCLE_LIMIT`` is clamped as a whole word, so 0x101 written to
``DELAY`` gives 128. ``ERR_THRESH`` is changed as one 48-bit value by a write
to ``ERR_THRESH_LO``, which only loads the held word, and a write to
``ERR_THRESH_HI``, which commits both halves (specification section 3.10). A
read of ``ERR_THRESH_LO`` returns the low half in force, so it does not show
a held word that is not yet committed. The snapshot registers
hold one interval from load to release, so their words can be read in any
order.

4. Results
==========

The snapshot bank holds the sums of one interval, counted over its valid
pairs while ``CTRL.ACC_EN`` is 1. The meaning of each result is given in the
following table, where ``B`` is ``SNAP_BEATS``.

=========================  =====================================================
Result                     Meaning
=========================  =====================================================
``SNAP_METRIC[j]``         Sum of the 16 bit metrics of level ``j``, in units of
                           2^-11 bit. The GMI of level ``j`` is
                           1 - SNAP_METRIC[j] / (2^11 x 16 x B) bit.
``SNAP_ERRORS[j]``         Bit errors of level ``j``. The BER of level ``j`` is
                           SNAP_ERRORS[j] / (16 x B).
``SNAP_TOTAL_ERRORS``      Bit errors of all levels. The BER is
                           SNAP_TOTAL_ERRORS / (128 x B).
``SNAP_BEATS``             Valid pairs in the interval.
``SNAP_SHORT[i]``          Runs of ``length`` errored symbols of polarization
                           ``p`` that ended in the interval, i = 3p + length - 1.
``STATUS.SNAP_BY_LIMIT``   1 when ``CYCLE_LIMIT`` ended the interval before its
                           ordinary end.
``INTERVAL_COUNT``         Interval ends since reset, loaded or skipped.
``OVERRUN``                Ends skipped because the bank was held, saturating.
``HIST_X[n]``,             Long runs of ``n`` symbols (4 to 254) since the last
``HIST_Y[n]``              clear, and of 255 or more in bin 255. Bins 0 to 3
                           read 0 after a clear.
``ALARM[0]``               An interval end found the total error count above
                           the threshold in force with ``CTRL.ERR_ALARM_EN``
                           set.
``ALARM[1]``               A long run fell in a bin above ``BURST_THRESH`` with
                           ``CTRL.BURST_ALARM_EN`` set.
=========================  =====================================================

The bit metric is a chord approximation of log2(1 + exp(-x)) and stays within
0.071 bit of the curve for every LLR code. Each interval of a snapshot is
bounded by ``CYCLE_LIMIT``, so no 48-bit sum and no 32-bit short-run count
can wrap.

When no ``OVERRUN`` write and no saturation occur, ``INTERVAL_COUNT`` equals
the number of loads plus ``OVERRUN``, which a testbench can check without
knowing when each release reached the core. An end that is skipped still
sets the error alarm.

The histogram SRAMs are not cleared by either reset, and their contents after
power-up are undefined. Software writes ``HIST_CLEAR`` before the first use.

5. Requests that meet
=====================

5.1 Histogram
-------------

The outcome when histogram requests meet on one bin, word or copy is given
in the following table.

============================================  ================================
Case                                          Outcome
============================================  ================================
Repeat hits on one bin, at any spacing        Every hit counts. Nothing
                                              stalls.
Hits on the two bins of one word, at any      Every hit counts in its own
spacing                                       half.
Two long runs ending in one beat              They end at least five symbols
                                              apart, so they reach different
                                              copies.
Readout or clear against updates              Cannot meet. Both need
                                              ``HIST_IDLE`` and otherwise end
                                              with ``apb_pslverr``.
Readout or second clear during a clear        Ends with ``apb_pslverr``.
``HIST_EN`` set while a clear runs            No update until the clear ends.
                                              Runs that end meanwhile are not
                                              counted.
``HIST_EN`` falls while long runs are in      Runs that ended before the write
flight                                        took effect are counted, and
                                              ``HIST_IDLE`` rises only after
                                              their writes. Later runs are not
                                              counted. Order free.
============================================  ================================

When ``HIST_EN`` falls, the first run that is no longer counted cannot be
told from the ports. A testbench either keeps long runs away from the fall
by a margin of the transfer time, or accepts each run near it counted or
not, and then checks the bins against the model's bins for that choice.
Open runs stay tracked while ``ACC_EN`` is 1, and are dropped when both
enables are 0.

5.2 Intervals and snapshots
---------------------------

Register writes reach the core in a cycle that software cannot choose. The
outcomes at an interval end are given in the following table.

============================================  ================================
Case                                          Outcome
============================================  ================================
``CTRL``, ``INTERVAL`` or ``CYCLE_LIMIT``     Applied after that cycle, so
written in the cycle of an interval end       a new ``INTERVAL``,
                                              ``CYCLE_LIMIT`` or
                                              ``FRAME_MODE`` first governs
                                              the interval after the one
                                              that starts there.
``INTERVAL`` or ``CYCLE_LIMIT`` written       Takes effect from the next
during an interval                            interval.
``CTRL.ACC_EN`` cleared near an end           Order free. The end is taken
                                              first or the partial interval
                                              is discarded.
``BURST_THRESH`` written near a long run      Order free. The old or the new
                                              value is compared.
``ERR_THRESH_HI`` written near an interval    Order free. The whole old or
end                                           the whole new threshold is
                                              compared, never a mix of
                                              halves, and the outcome
                                              changes once. An end before
                                              the access phase of the write
                                              starts uses the old one, and
                                              an end after ``apb_pready``
                                              rises uses the new one.
``ERR_THRESH_LO`` written near an interval    No effect on the alarm. Only
end                                           the held word changes.
``SNAP_RELEASE`` in the cycle of an end       The bank is freed first, and the
                                              end loads.
``SNAP_RELEASE`` near an end                  Order free. The end loads, or it
                                              is skipped and ``OVERRUN``
                                              counts it.
Snapshot read across an interval end          The bank does not change until
                                              released, so no read tears.
``OVERRUN`` written in the cycle of an        ``OVERRUN`` reads 1.
overrun
``ALARM`` cleared in the cycle of a new       The set wins, and the bit
alarm event                                   stays 1.
============================================  ================================

At the ports, a write to ``CTRL``, ``INTERVAL`` or ``CYCLE_LIMIT`` near an interval
end therefore applies to the interval that starts there or to the one after
it. A testbench checks that each interval used one value throughout.

Inside the core, the commit of ``ERR_THRESH`` is one register write, and the
cycles in which it takes effect are given once, in section 3.10 of the
specification. Software can change the threshold with ``CTRL.ERR_ALARM_EN``
set, provided that it writes ``ERR_THRESH_LO`` before ``ERR_THRESH_HI``.

5.3 Delay change
----------------

A change of ``DELAY`` while traffic runs takes effect in a cycle that
software cannot choose. Pairs formed with the old delay before that cycle
are counted as usual. For the next 136 cycles every pair is forced invalid,
so no pair with a stale or repeated LLR is counted. During the refill,
cycle-mode intervals keep counting cycles, frame starts are lost, and runs
of errored symbols are neither extended nor ended. A run open before the
change therefore continues after it. A write of the current value starts
no refill.

5.4 Alarm mask
--------------

``CTRL.ALARM_MASK`` takes its new value in the core cycle after the write
reaches the register file, and ``mon_alarm`` follows in that same cycle
(specification section 3.9). That cycle falls between the access phase of
the write and the rise of ``apb_pready``, so a testbench accepts either
value of ``mon_alarm`` during the transfer and checks the new rule from the
rise of ``apb_pready`` on. The outcome where a mask write meets another
event is given in the following table.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Alarm event in the cycle of a mask write    The ``ALARM`` bit is set as
                                            usual. ``mon_alarm`` shows it
                                            only in cycles in which the mask
                                            is 0.
Unmask with an ``ALARM`` bit set            ``mon_alarm`` rises with the
                                            mask's fall, with no new event.
Mask set with an ``ALARM`` bit set          ``mon_alarm`` falls with the
                                            mask's rise. The bit stays set
                                            and reads back 1.
W1C write of ``ALARM`` and a mask write     Cannot meet. The register file
                                            takes one access at a time.
Interval end in the cycle of a mask write   The error alarm is judged as
                                            usual. The mask does not take
                                            part in it.
Core reset in the cycle of a mask write,    The mask and the ``ALARM`` bits
or during a write of ``CTRL``               return to 0 and ``mon_alarm`` is
                                            low from the second core cycle
                                            of the reset. A masked
                                            ``mon_alarm`` does not rise on
                                            the way in. The write ends with
                                            ``apb_pslverr`` unless its
                                            acknowledge had reached the APB
                                            side (section 5.5).
APB reset during a write of ``CTRL``        The write may or may not have
                                            taken effect. The mask is
                                            otherwise kept.
``CTRL`` written with ``apb_pstrb[0]`` 0    The mask and the other ``CTRL``
                                            bits keep their values.
==========================================  ==================================

5.5 Resets and transfers
------------------------

The outcome when a reset meets an APB transfer is given in the following
table. The minimum reset lengths are those of section 5 of the
specification.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Core reset before the acknowledge of a      ``apb_pslverr``. A write may or
transfer reaches the APB side               may not have taken effect.
Core reset after the acknowledge reached    Completes normally. A read
the APB side                                returns the value it read.
Transfer during a core reset, or with its   ``apb_pslverr``.
access phase at or before the fourth pclk
edge after ``core_rst_n`` rises
Access phase at the fifth pclk edge after   Either outcome.
the rise
Access phase at the sixth edge or later     Completes normally.
APB reset during a transfer                 The transfer is abandoned. A
                                            write may or may not have taken
                                            effect in the core.
Transfer during an APB reset                Not accepted. ``apb_pready``
                                            stays 0.
Transfer starting in the first cycles       Held with ``apb_pready`` low
after ``presetn`` rises                     until the APB side leaves reset,
                                            then completes normally.
Both resets together                        As for each alone. A transfer
                                            is held until the APB side
                                            leaves reset, and ends with
                                            ``apb_pslverr`` until 4 pclk
                                            cycles after ``core_rst_n``
                                            rises.
==========================================  ==================================

The pclk edges of the table hold for every ``core_clk`` period up to
0.98 ns with ``pclk`` at 250 MHz, as derived in section 5 of the
specification, and are tested in simulation from 0.5 to 1.0 ns. Revisions 1.0
to 1.4 meet the row of both resets only when ``presetn`` rises at least
8 ns before ``core_rst_n`` or at least 12 ns after it, because their APB
reset shortens the window. Revisions 2.0 and 2.1 meet it at any spacing.

An APB reset leaves every core register, count and snapshot as it was, the
held word of ``ERR_THRESH`` included. A core reset returns them to their
reset values but keeps the histogram SRAM contents. A core reset between the
writes of ``ERR_THRESH_LO`` and ``ERR_THRESH_HI`` therefore discards the held
word, and the write of ``ERR_THRESH_HI`` after it commits 0xFFFFFFFF as the
low half. An APB reset during a write to ``ERR_THRESH_LO`` leaves the held
word with or without that write, and no read shows which, so software writes
``ERR_THRESH_LO`` again before it commits. Neither side starts a transfer from a state that the other reset
cleared, so a transfer that follows a reset never completes with data from
before it.
