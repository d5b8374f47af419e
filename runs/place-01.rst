.. ===========================================================================
.. place-01.rst
.. First full-size placement and its static drop
.. ===========================================================================

================================================
place-01: first full-size placement, grid short
================================================

The first placement of the full netlist (80,544 cells, 14,257 flip-flops,
16 SRAMs) met setup at the slow corner by 3.4 ps, left no global-route
overflow and passed the floorplan check. The early static drop analysis of
the placed grid failed on both rails.

1. Cause
========

The first grid had M8 straps every 16.2 um, over one M6 strap in three, and
M9 straps every 16 um. Two M6 straps in three then reached M8 only through
the thin M5 straps, and a bump pad covered one M9 strap of its net, which
carried the bump's 8.2 mA along 25 um of 1.6 um metal. The worst drop lay
along the north edge, farthest from the bump rows:

.. code-block:: text

   Worstcase IR drop: 2.93e-02 V
   Percentage drop  : 4.18 %
   g_pol\[0\].u_burst.short2_count\[15\]$_SDFFE_PP0P_,VDD,M1,45.0090,174.6900,0.670746

The first analysis also dropped the bumps whose pads overhang the die edge,
which left the north strip 50 um from the nearest VDD bump. Such a bump
lies on the macro and feeds it over the part of its pad that lies on the
die, so it is now counted.

2. Fix
======

M8 straps now run over every M6 strap of their net (pitch 5.4 um), with via
stacks on all of them, and M9 straps every 8 um, so two straps of each net
lie under every pad. M8 and M9 carry nothing else, so the wider mesh costs
no signal track. The results are given in the following table.

===============================  =========  =========  ===========
Grid                             VDD drop   VSS drop   Via stacks
===============================  =========  =========  ===========
M8 16.2, M9 16, bumps on die     4.18%      3.30%      2,600
M8 16.2, M9 16, edge bumps       3.06%      3.30%      2,600
M8 5.4, M9 8, edge bumps         0.92%      1.45%      7,751
===============================  =========  =========  ===========

The drop is an estimate: it spreads 2.3 W/mm2 over the core by cell area,
takes the SRAM powers of the plan, and models the bumps, not a chip. The
sign-off ``ir`` check was not run.
