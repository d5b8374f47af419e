.. ===========================================================================
.. place-02.rst
.. Full-size placement on the final grid
.. ===========================================================================

=========================================
place-02: full-size placement, final grid
=========================================

The full netlist (80,544 cells) was placed on the floorplan and grid of
``doc/physical.rst`` with 8 threads. Every stage ran, the floorplan check
passed, and the early sign-off run passed its lock, tap, SDC and constraint
checks. The results are given in the following table.

=============================  ======================
Figure                         Value
=============================  ======================
Standard cells after repair    82,254 (11,659 um2)
Utilization                    61.7% (cells, taps, SRAMs)
Lane groups, placed            49.7 to 52.4%
Worst setup slack, SS          +6.0 ps
Total negative slack           0 ps
Worst hold slack, ideal clock  -8.1 ps
Global-route overflow          1 track (M6)
Static drop, VDD and VSS       0.92% and 1.45%
=============================  ======================

1. Worst paths
==============

The slack is thin on three groups of paths, as given in the following
table. Thirty registers lie within 21 ps of the clock: 25 bit-metric output
registers and 5 level-sum registers. None of the worst paths starts or ends
at an SRAM pin.

======================================  ==========  =====  ==========  =========
Path                                    Slack (ps)  Gates  Logic (ps)  Wire (ps)
======================================  ==========  =====  ==========  =========
Bit metric to level sum, first stage    +6.0        14     513         68
Bit metric, second stage                +8.6        19     560         18
Level sum, second stage                 +11.2       12     502         80
======================================  ==========  =====  ==========  =========

The worst of each group runs from ``g_lane[9].g_bit[1]`` (``metric[3]``) to
``g_level[1]`` (``group_metric[52]``), from ``segment[0]`` to ``metric[15]``
in ``g_lane[13].g_bit[2]``, and from ``group_metric[0]`` to
``metric_sum[12]`` in ``g_level[1]``.

Wire here is the delay that the wires' load and resistance add, from the
layout tool's path breakdown. The bit-metric second stage holds the
multiply, add, rounding and saturation of ``v = C[k] + S[k] dx`` in one
cycle, 15 to 24 gates deep, so its cause is logic depth. The two level-sum
stages are logic depth with a long wire: the first runs 33.5 um from lane 9
in group 2 to the partial sum of its bit level, and the second gathers the
four group sums over 65.7 um, for 68 and 80 ps of wire. These are for the
RTL: a cycle boundary inside the metric (after the product, before the
rounding and saturation) takes the second group out of the way, and a
register on each group's partial sum, placed in its group, would leave the
long wire alone in a stage of its own.

2. Lane group regions
=====================

A region for each lane group, holding the flops of its bit-metric units,
its SRAM read registers and its share of the level sums' group partial sums,
was tried as a way to keep them in the group. The placer takes any region as
a fence that other cells may not enter, and stopped:

.. code-block:: text

   [ERROR GPL-0301] Utilization 123.645 % exceeds 100% in region top-level.

The floorplan therefore has no regions. Without them, 75% of the bit-metric
flops, 70% of the group partial sums and 78% of the line-buffer flops lie in
the box of their own group, and the rest sit next to it.

3. Not judged
=============

Clocks are ideal, so skew, the early SRAM branch and hold are open until the
clock-tree stage. Routing was not run, and the drop was not checked by the
sign-off ``ir`` check.
