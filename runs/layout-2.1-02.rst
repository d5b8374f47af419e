.. ===========================================================================
.. layout-2.1-02.rst
.. Grade layout of the final 2.1 RTL, over the SLVT share
.. ===========================================================================

================================================
layout-2.1-02: final 2.1 RTL, SLVT share at 28.3%
================================================

This run laid out the final 2.1 RTL (commit c13e2d5, the handover term
added) with the 2.0 flow, on 8 threads. The final database is
fa1081cc3823. The stages gave the following figures, from the flow's own
timing.

============  ========  =========  ==========  ========  ======  ==========
Stage         WNS (ps)  Hold (ps)  SLVT share  Overflow  Cells   Violations
============  ========  =========  ==========  ========  ======  ==========
Placement     -28.5     +9.0       23.2%       --        87,251  --
Clock tree    +2.0      +5.1       25.2%       --        91,719  --
Global route  +10.3     +5.7       28.5%       3         95,233  --
Detail route  +12.6     +5.2       --          --        --      0
Finish        +11.6     +8.1       28.3%       --        95,998  0
============  ========  =========  ==========  ========  ======  ==========

Timing closed, but the SLVT share ended over the specification's 28%. The
clock-tree repair left +2.0 ps, against +14.1 ps in layout-2.1-01, and the
global-route stage began 3.3 ps short at one endpoint
(``g_lane[13].g_bit[6].u_bit_metric.metric[15]``). For that one endpoint
the setup repair sized every cell again, for slack and area together:

::

   [INFO RSZ-0051] Resized 13298 instances: 2735 up, 0 up match, 1311 down, 9252 VT

which took the share from 25.2% to 28.5%. In layout-2.1-01 the same step
had taken it from 27.1% down to 26.6%, so the swing comes from that step
and not from the RTL. The fix is to let the global-route repair size and
buffer but swap no threshold (``flow/rev-2.1-flow.patch``), while the
clock-tree repair, which does most of the work from placement, keeps its
swaps. No sign-off was run on this layout.
