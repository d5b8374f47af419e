.. ===========================================================================
.. bench-1.3.rst
.. Testbench of revision 1.3 and its results
.. ===========================================================================

=============================================
bench-1.3: testbench of revision 1.3
=============================================

Revision 1.3 of ``mim_top`` adds ``CTRL[5]`` ``ALARM_MASK``, which holds
``mon_alarm`` low without stopping the ``ALARM`` bits from being set, and
``ID`` reads 0x4D494D13 (the Jonesboro-MIM monitor specification, sections
3.9 and 4). The testbench of the revision is ``eco/rev-1.3-tb.patch`` at
commit 7a0df3d. ``make metal-src`` applies it to the copy of the frozen
sources after the 1.1 patches and the RTL patch of commit 1affc6f. Every
expected value was taken from the specification and the interface
datasheet, and the patched RTL was only run. The reference model gained
the mask in commit 4bb82b1, where 73 model tests pass.

1. Existing checks
==================

The checks of revision 1.1 were brought to the revision as listed in the
following table. No check was removed or widened.

==============================  ============================================
Check                           Change
==============================  ============================================
``ID`` in every run             Reads 0x4D494D13. Every run also reads it
                                once at its end, so that the seven runs
                                that did not read it now do.
hist_ctrl run, reserved bits    0xFFFFFFE0 written to ``CTRL`` reads back
of ``CTRL``                     0x20, since bit 5 is now a field. Bits 6 to
                                31 still read 0, and the mask is then
                                cleared.
``mon_alarm`` in every cycle    Expected as the OR of the ``ALARM`` bits
                                while the mask of the cycle is 0, and 0
                                while it is 1.
``ctrl_write`` of the bench     Writes the mask that the model holds with
                                the other five bits.
==============================  ============================================

While the mask is 1, ``mon_alarm`` is checked in every cycle, including
the cycles after a burst or an ``ALARM`` clear where the model does not
know the bits. A CTRL write that changes the mask leaves ``mon_alarm``
free from its call to the cycle in which ``apb_pready`` rises (the
interface datasheet, section 5.4). The samples of that window must fit
one switch cycle, with the old mask before it and the new one from it on.

2. The mask test
================

The mask test runs after the alarm and thresh tests as
``+test=alarm,thresh,mask``, because the design check allows a bench 12
runs. Intervals are 160 cycles long with one bit error in every beat, and
the threshold is 100, so that every end sets ``ALARM[0]``. The steps are
given in the following table.

===================================  =========================================
Step                                 Checked
===================================  =========================================
Reset and read-back                  ``CTRL`` reads 0 after reset, and 0x20
                                     after the mask is set.
Strobes                              0 written with pstrb 1110 and 0000 keeps
                                     the mask. 0xFFFFFF00 with pstrb 0001
                                     clears it, 0xFFFFFF20 with pstrb 1110
                                     keeps it clear, 0x0000FF20 with pstrb
                                     0011 sets it, and 0x000000C0 with pstrb
                                     0001 clears it.
Error alarm under the mask           ``ALARM`` reads 1 and ``mon_alarm`` stays
                                     low. A W1C clear reads 0, and the next
                                     end sets the bit again.
Unmask and mask with the bit set     ``mon_alarm`` rises with the unmask, made
                                     with no end during the write, and falls
                                     with the mask. ``ALARM`` still reads 1.
Mask write across an interval end,   48 trials, described below.
set and then cleared at the event
Core reset in mid-traffic, mask      Read of ``CTRL`` in the first pclk cycle
and ``ALARM[0]`` set                 after the rise ends with ``apb_pslverr``.
                                     The reset values follow, ``CTRL`` 0,
                                     ``ALARM`` 0 and ``mon_alarm`` low.
Core reset with the mask set         A mask write in the first pclk cycle
                                     after the rise ends with
                                     ``apb_pslverr``, and ``CTRL`` reads 0.
``mon_alarm`` through both resets    Low in every cycle from the fall of
                                     ``core_rst_n`` to 10 cycles after its
                                     rise.
APB reset alone, counting, mask and  ``mon_alarm`` stays low. A read of
``ALARM[0]`` set                     ``CTRL`` in the first pclk cycle after
                                     ``presetn`` rises completes normally
                                     with the mask set, and ``ALARM`` reads 1.
Second APB reset                     An unmask in the first pclk cycle after
                                     it completes normally, and ``mon_alarm``
                                     rises.
Burst alarm under the mask           A run of 20 over ``BURST_THRESH`` 8 sets
                                     ``ALARM[1]`` with ``mon_alarm`` low, and
                                     the unmask raises it.
Mask write across a long run, set    48 trials, described below.
and then cleared at the event
===================================  =========================================

In each error trial the bit is cleared just after an end, and the mask
write starts 30 cycles before the next end plus an offset of 0 to 23
cycles. After the end ``ALARM`` must read the bit set, whatever the mask,
and the write back to the old mask follows. Each burst trial plans a run of
12 that ends 73 cycles after the plan starts, with the write started in the
same way. The write's own window is judged as given in section 1.

3. Results on revision 1.3
==========================

All 12 runs passed with ``tb/run_bench.sh`` in the patched copy and in the
sign-off of the revision 1.3 configuration, which printed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 44 s

The mask test printed the lines below. In the 123 mask changes whose switch
is pinned to one cycle, the mask takes effect 9 or 10 cycles after the
start of the access phase and 12 or 13 cycles before ``apb_pready`` rises,
as the commit of ``ERR_THRESH_HI`` did in bench-1.1.

.. code-block:: text

   INFO mask: error alarm, ALARM_MASK 1 written at it: 24 trials, event during the write in 24, mask switched at or before the event in 15, after it in 9
   INFO mask: error alarm, ALARM_MASK 0 written at it: 24 trials, event during the write in 23, mask switched at or before the event in 14, after it in 10
   INFO mask: burst alarm, ALARM_MASK 1 written at it: 24 trials, event during the write in 23, mask switched at or before the event in 1, after it in 1
   INFO mask: burst alarm, ALARM_MASK 0 written at it: 24 trials, event during the write in 24, mask switched at or before the event in 1, after it in 0
   INFO mask: 208 mask changes judged, switch pinned in 123, 9 to 10 cycles after the access phase started, 12 to 13 before apb_pready rose

The error trials meet both sides of the bit's rise in both directions, so
the sweep passes the cycle in which the write and the end meet. The burst
trials seldom pin the side, because the bench allows the burst bit a
window of 13 cycles.

The cycles of each run are given in the following table, with the 1.2
bench for comparison. Its cycles are the same on the 1.1 RTL (bench-1.1)
and on the 1.3 RTL.

===========================  ==============  ==============
Run                          1.2 cycles      1.3 cycles
===========================  ==============  ==============
workload                     44,470          44,509
hist_repeat                  26,597          26,636
delay                        35,482          35,522
short_runs                   11,618          11,657
snapshot                     20,611          20,650
saturation                   9,779           9,818
reset_core                   32,690          32,729
reset_apb                    12,927          12,966
reset_both                   14,140          14,179
frames                       25,547          35,076
alarm,thresh (1.3: ,mask)    57,626          93,011
hist_ctrl                    71,223          71,313
===========================  ==============  ==============

The final read of ``ID`` adds 39 cycles to every run, and the read-back
of bit 5 adds 51 more to hist_ctrl. The alarm run stays
within the bench's history of 131,072 cycles and its watchdog of 90 us
(126,939 cycles at 0.709 ns). The sign-off's bench check gave
``rtl_simulation_s`` 5.62 for all runs, against 40 s.

4. The 1.2 bench on the 1.3 RTL
===============================

Revision 1.2 runs the 1.1 bench. That bench was run unchanged on a copy
with the 1.1 patches and the 1.3 RTL patch of commit 1affc6f. Five runs
failed and seven passed, as given in the following table.

=========================  ======  ==============================================
Run                        Errors  Failing checks
=========================  ======  ==============================================
workload                   1       ``ID`` reads 0x4D494D13
reset_core                 51      50 reads after core resets return OKAY with
                                   0x4D494D13, and the ``ID`` read of the reset
                                   values
reset_both                 2       A read after the core reset and the ``ID``
                                   read, as above
alarm,thresh               2       ``ID`` in each test's reset values
hist_ctrl                  2       ``CTRL`` reserved bits read 0x20, and ``ID``
                                   after a write
=========================  ======  ==============================================

The runs hist_repeat, delay, short_runs, snapshot, saturation, reset_apb
and frames read no ``ID`` and write no ``CTRL[5]``, and passed. No check of
``mon_alarm`` failed, because the 1.1 bench never sets the mask except in
the reserved-bit write of hist_ctrl, where no alarm is set. The count of
reset_core was taken from a scratch copy that prints every error, since
the bench shows only its first 40. Lines from the logs:

.. code-block:: text

   ERROR cycle 115: ID (0x000) reads 0x4d494d13, expected 0x4d494d11
   ERROR cycle 5875: first read after a core reset returned OKAY with 0x4d494d13
   ERROR cycle 54050: CTRL reserved bits (0x004) reads 0x00000020, expected 0x00000000

An earlier state of the 1.3 bench, with the mask test as a run of its
own, was run on the 1.1 RTL for the workload, mask and hist_ctrl runs. All
three failed, the mask test on the read-back of bit 5 and on ``mon_alarm``
high under the mask:

.. code-block:: text

   ERROR cycle 826: CTRL after ALARM_MASK set (0x004) reads 0x00000000, expected 0x00000020
   ERROR cycle 2263: mon_alarm is 1 in cycle 2251, expected 0 (ALARM 01, ALARM_MASK 1)

On the earlier 1.3 RTL, before commit 1affc6f, the check through the core
reset failed, with ``mon_alarm`` high for one cycle on the way into a
reset made with the mask and ``ALARM[0]`` set:

.. code-block:: text

   ERROR cycle 76130: mon_alarm is 1 in cycle 4 of a core reset, ALARM_MASK 1 before it

5. Mutants
==========

``signoff/mim_top-eco3-regs.toml`` includes the revision 1.3 configuration
and keeps every module but ``mim_regs``, ``mim_interval`` and the top free
of mutants. It was run as ``make metal-mutants-registers`` does, with
``--only lock,mutants`` and 4 cores. The scores are given in the following
table.

=============  ================  ================  ==========
Draw           Before            After             Bar
=============  ================  ================  ==========
All modules    30 of 30 (100%)   30 of 30 (100%)   26 of 30
Control logic  19 of 20 (95%)    20 of 20 (100%)   14 of 20
=============  ================  ================  ==========

The first draw was made with the bench of commit 7dc8294 on the RTL before
commit 1affc6f, and the second with the bench of commit 7a0df3d on the
current RTL. The survivor was mutant 99, the flag for a ``CYCLE_LIMIT`` of 1 stuck at
0 in the interval unit. No run had used that limit with traffic. A case
was added to the frames run from the specification, section 3.4: with
``CYCLE_LIMIT`` 1 and ``INTERVAL`` 300 in cycle mode, and ``INTERVAL`` 3 in
frame mode, every cycle ends an interval by the limit, and at least two
snapshots must load with ``STATUS.SNAP_BY_LIMIT`` set. Every beat is valid
there, and the intervals skipped before the last release are dropped from
the bench's records, because an old interval without beats would match a
new one. The mutant now hangs the frames run, which the check counts as
caught. Six mutants of the draw fall in the alarm logic (1, 17, 26, 29,
95 and 96). The saturation run caught 26 and 95 first, and the
alarm,thresh,mask run the other four. None fell on ``CTRL[5]`` itself.

A review draw with ``--seed 2``, on the RTL before commit 1affc6f,
caught 30 of 30 and 17 of 20. Its three
survivors lie in the interval control of release 1.0 (the flag for an
``INTERVAL`` of 1, the reset value of the running flag and the gate enable
of the accumulators at a restart). They were not followed up, and the
last may have no effect at the ports, since the gate then only opens more
often. Release 1.4.1 follows them up (``bench-1.4.1.rst``).

6. Not checked
==============

- The core cycle in which the mask changes cannot be seen at the ports.
  The sweep shows one switch within each write and both sides of the
  error bit's rise, but not the exact cycle of a write that meets the end.
- The burst trials keep the bench's window of 13 cycles for the burst bit,
  so their switch is seldom pinned against the event.
- Cycle R + 1 of the specification, section 3.9, is checked only as
  ``mon_alarm`` staying low through a reset made with the mask set. A reset
  without the mask is checked from its eighth cycle on.
- A core reset during a write of ``CTRL``, and an APB reset during one, are
  not tried with the mask. The 1.1 cases of ``CTRL`` around a core reset
  still run.
- The coverage and gate simulation checks were not run on this bench.
- The runs used the design's clocks only (0.709 ns and 4.0 ns).
