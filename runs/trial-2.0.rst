.. ===========================================================================
.. trial-2.0.rst
.. Trial of the 1.4 RTL at the 666 ps of the 1.5 GHz grade
.. ===========================================================================

==========================================
trial-2.0: the 1.4 RTL at 666 ps
==========================================

The 1.4 sources (the 1.0 sources with the 1.1, 1.3 and 1.4 patches) were
synthesized and placed at the grade's 666 ps with scan flops, clock gates,
OCV and uncertainty in, before any layout of the grade, to give the budget
of the physical datasheet, section 12. The run used the grade's constraints
and its patched copy of the layout scripts of commit 0e9dedd's tree as it
stood, in ``build/mim_top-1500-trial`` (``make grade-place GRADE_TRIAL=1``),
on 8 threads, and went on through the tree and global routing
(``grade-groute``) to see what repair recovers.

1. Synthesis
============

Synthesis with the mapping figures of 1.x refused its netlist: ``SLVT
share 30.0% is over the 28% ceiling``. Three leak prices were then tried
side by side in scratch folders of the trial, and 0.16 was taken as the
lowest that leaves room for the layout's repair. The results are given in
the following table.

==========  ======  ==========  ======  ============================
Leak price  Cells   Area (um2)  SLVT    Estimate of synthesis
==========  ======  ==========  ======  ============================
0.10        83,904  25,502.7    30.0%   666 ps missed by 9 ps
0.16        84,911  25,626.3    20.9%   666 ps missed by 7 ps
0.25        85,605  25,766.9    16.4%   666 ps missed by 5 ps
0.40        85,517  25,762.4    11.0%   666 ps missed by 6 ps
==========  ======  ==========  ======  ============================

The estimate's latest path in every case is a monitor output
(``u_interval.mon_alarm`` or ``mon_interval_done`` to its port), which the
estimate times from the clock source rather than from the mean arrival of
the registers that the port budgets use (the constraints), so it does not
bind the layout. The first trial layout with the leak price of 0.16
stopped at the floorplan with ``starting utilization 63.42 % is outside
62.0 +- 1.0 %``, since the released outline is kept; the grade's floorplan
takes 2 points.

2. Placement
============

Placement gave the following summary, with an ideal clock.

::

   standard cells                88068
   SLVT share                     21.9 %
   utilization                    63.2 %
   worst setup slack             -38.1 ps
   total negative slack         -210.8 ps
   worst hold slack                8.9 ps

The worst path of each class is given in the following table.

============================  ========  ======  =====  =====
Class                         Slack ps  Levels  Logic  Wire
============================  ========  ======  =====  =====
Bit metric (step to metric)   -38.1     16      504.6  19.0
Level sums (group partial)    -5.5      12      482.7  3.8
Histogram fetch select        +18.5     13      533.0  12.5
Accumulator loop              +18.8     16      485.5  18.1
APB read multiplexer          +64.9     11      493.8  31.0
============================  ========  ======  =====  =====

Only 3 bit-metric paths were negative. The worst lies in
``g_lane[9].g_bit[5]``, whose ``step`` and ``metric`` registers were placed
58 um apart; the rest of the class was at +10 to +17 ps. At 709 ps the
1.0 layout's bit-metric paths had 18 to 22 levels and 575 to 611 ps of
logic at placement, so synthesis at 666 ps maps the chord shorter.

3. Tree and global routing
==========================

The results after the tree and after global routing are given in the
following table.

=============  ========  =========  ==========  ========  ==========
Stage          WNS (ps)  Hold (ps)  SLVT share  Overflow  Cells
=============  ========  =========  ==========  ========  ==========
Clock tree     +3.2      +5.1       26.3%       --        91,986
Global route   +1.5      +5.8       25.6%       7         94,826
=============  ========  =========  ==========  ========  ==========

The register leaves arrive at 372.4 to 397.5 ps at SS (mean 381.9 ps), and
the eight line-buffer SRAM clocks lead their mean by 84 to 135 ps. The
histogram SRAM pins, behind the RTL's gates and their buffers, lead it by
11 to 37 ps at SS and 6 to 19 ps at FF.

4. Result
=========

Every class closes with the flow's repair and no RTL change, floorplan
change or useful skew. The figure that the grade has to watch is the SLVT
share: repair took 4.7 points at the tree. The pins of the trial were
placed by the 1.x pin stage, and the project's drop-in check found 199 of
them moved from 1.4, since the pin placer follows the netlist; the grade's
pin stage therefore places the pins from a table of the 1.4 final layout.
