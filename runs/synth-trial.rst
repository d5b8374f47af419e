.. ===========================================================================
.. synth-trial.rst
.. First synthesis of the complete RTL
.. ===========================================================================

============================================
synth-trial: first synthesis of the full RTL
============================================

The complete RTL (all 18 files of ``design.json``, as committed in
``39d6608``) was synthesized with ``LANES`` = 16 at the SS corner, 0.63 V
and 100 C, against the functional constraints at 709 ps, with ``make synth``
and 8 threads. It took 13 s. The netlist is ``build/mim_top/synth/mim_top.v``.

1. Results
==========

The figures of the netlist are given in the following table.

==================================  =====================================
Figure                              Value
==================================  =====================================
Cells                               80,544 (80,528 standard cells, 16 SRAMs)
Flip-flops                          14,257, every RTL register bit kept
Clock gates                         12, as placed in the RTL
Area                                25,233 um2 (10,892 cells, 14,341 SRAMs)
SLVT share                          24.5% of the standard cells
Setup, synthesis estimate           -1 ps after the layout's buffering
Setup, before repair                WNS -55 ps, TNS -2,440 ps
Failing endpoints, before repair    195
Accumulator loop (acc to acc)       +109 ps
Histogram loop (select to write)    +32 ps
==================================  =====================================

The share is reported by the synthesis script as follows.

.. code-block:: text

   flavour     cells    share
   LVT         60780    75.5%
   SLVT        19748    24.5%
   other           0     0.0%
   total       80528
   macros         16

The count lies 0.7% above the planned 80,000 cells, so ``LANES`` = 16 is
the nearest of 8, 12, 16 and 20, and the other sizes were not synthesized.
The standard-cell area is 10,892 um2 against the 12,000 um2 that the plan
assumed for the floorplan. Note that 16,138 of the cells are inverters. The
kit's flip-flops have only an inverted output, and the registers must store
the RTL's polarity for the equivalence check, so most flip-flops drive an
inverter.

2. Worst paths
==============

The 20 worst setup paths at SS are given in the following table, as timed by
synthesis with wire loads by fan-out and ideal clocks, before any repair.
Register names are those of the netlist, without the cell suffix.

===  ===========  ===================================================  ===================================================
#    Slack (ps)   Start point                                          End point
===  ===========  ===================================================  ===================================================
1    -55.2        ``g_lane[1].g_bit[0].u_bit_metric.segment[1]``       ``g_lane[1].g_bit[0].u_bit_metric.metric[14]``
2    -54.3        ``g_lane[1].g_bit[0].u_bit_metric.segment[1]``       ``g_lane[1].g_bit[0].u_bit_metric.metric[15]``
3    -51.9        ``g_lane[1].g_bit[0].u_bit_metric.segment[1]``       ``g_lane[1].g_bit[0].u_bit_metric.metric[13]``
4    -49.4        ``u_interval.running``                               ``g_acc[2].u_error_acc.acc[47]``
5    -48.2        ``u_interval.running``                               ``g_acc[5].u_metric_acc.acc[43]``
6    -45.2        ``u_interval.running``                               ``g_acc[5].u_metric_acc.acc[31]``
7    -44.0        ``g_lane[1].g_bit[0].u_bit_metric.segment[1]``       ``g_lane[1].g_bit[0].u_bit_metric.metric[12]``
8    -43.0        ``u_interval.running``                               ``g_acc[2].u_error_acc.acc[32]``
9    -41.6        ``u_interval.running``                               ``g_acc[2].u_metric_acc.acc[43]``
10   -40.5        ``u_interval.running``                               ``g_acc[2].u_error_acc.acc[34]``
11   -35.5        ``u_interval.running``                               ``g_acc[2].u_error_acc.acc[35]``
12   -35.1        ``u_interval.running``                               ``g_acc[0].u_metric_acc.acc[37]``
13   -32.9        ``u_interval.running``                               ``g_acc[5].u_metric_acc.acc[42]``
14   -30.9        ``u_interval.running``                               ``g_acc[2].u_metric_acc.acc[31]``
15   -30.4        ``g_lane[1].g_bit[0].u_bit_metric.segment[1]``       ``g_lane[1].g_bit[0].u_bit_metric.metric[9]``
16   -30.2        ``u_interval.running``                               ``g_acc[2].u_error_acc.acc[33]``
17   -29.7        ``u_interval.running``                               ``g_acc[5].u_metric_acc.acc[29]``
18   -29.0        ``u_interval.running``                               ``g_acc[0].u_metric_acc.acc[43]``
19   -28.6        ``u_interval.running``                               ``g_acc[2].u_error_acc.acc[24]``
20   -28.2        ``g_lane[14].g_bit[6].u_bit_metric.segment[1]``      ``g_lane[14].g_bit[6].u_bit_metric.metric[14]``
===  ===========  ===================================================  ===================================================

Every one of the 195 failing endpoints belongs to one of two groups: 93
bit-metric output registers, and 102 accumulator bits reached from
``u_interval.running``.

3. Causes and fixes
===================

The second stage of ``mim_bit_metric`` selects the intercept and slope from
the 16-entry table by ``segment``, multiplies the slope by ``step``,
subtracts and rounds, all in one cycle. The worst path runs through 26
gates with no long wire, so the cause is logic depth. Registering the selected
intercept and slope at the end of the first stage, in place of
``segment``, takes the table out of this cycle for 27 more flip-flops per
unit. A boundary after the product also serves.

In ``mim_accumulator`` the restart select (``base = restart ? 0 : acc``)
lies ahead of the 48-bit adder, so ``restart`` from ``mim_interval``
(``running`` and the interval-end compare) passes a buffer tree to the 816
bits of the 17 accumulators and then the whole carry chain. The loop from ``acc`` to ``acc`` itself has
109 ps to spare. Selecting after the adder (``restart ? addend : acc +
addend``) leaves only one multiplexer behind ``restart``, and computing the
restart a cycle ahead in ``mim_interval`` would start that tree at a
register.

The placed run ``place-02`` repaired both groups and met setup by 6 ps, so
these paths are margin rather than misses, but the bit-metric stage still
leads its worst paths.

4. Synthesis settings
=====================

The settings were chosen on the full RTL before its last commit, with the
APB units as they stood then. The results are given in the following table.

=====================================  ======  =======  ============  ===========
Settings                               Cells   SLVT     Estimate      WNS before
                                                        (ps)          repair (ps)
=====================================  ======  =======  ============  ===========
Leak price 0.1                         78,088  21.3%    +8            -478
Leak price 0.1, buffer trees of 8      77,987  21.5%    +17           -82
As above, high effort                  75,117  18.9%    +2            -196
As above, medium effort, 5% derate     79,859  24.0%    +5            -43
Final, with both resets named          80,544  24.5%    -1            -55
=====================================  ======  =======  ============  ===========

With the default leak price, a netlist with two units still missing had
33.3% SLVT, over the 28% ceiling, and a price of 0.3 gave 9.3% for 4% more
cells. The unbuffered nets of the first row (a NAND2 driving 32 write-mask pins
of a histogram SRAM) made its path report useless, hence the buffer
trees. High effort saves 4% of the cells but leaves 2 ps of estimated
margin, and the added 5% derate was kept for the placement's sake.

5. Checks and open points
=========================

The early sign-off run on this netlist passed the lock, constrained and sdc
checks in both modes. It failed the exceptions check, because the two
false paths on the scan ports in the functional mode match no path until
the chains are stitched, and it judges no taps on a netlist. On the placed
and stitched design of ``place-02`` the same run passed all five of its
checks (lock, placement, exceptions, constrained and sdc), with 14
exceptions matching paths.

The netlist was proved equal to the RTL in 26 s, in the functional mode
with ``scan_en`` at 0 and the SRAMs compared at their pins. The proof lets
an x of the RTL take any value, because the snapshot read of ``mim_regs``
(line 150) can index past the last of its 42 words.

The following was not done or not checked:

- Hold is not timed by synthesis.
- Glitches on the clock, reset and crossing paths were not checked by the
  equivalence proof.
- The SLVT share of the placed and routed design was not measured. The
  layout's repair may change it and must keep it under 28%.
- The loop timings above are pre-layout. The requirement on the
  accumulator and histogram loops must be shown on the routed layout.
- ``LANES`` = 8, 12 and 20 were not synthesized.
