.. ===========================================================================
.. layout-2.1-03.rst
.. Grade layout of release 2.1
.. ===========================================================================

====================================
layout-2.1-03: grade layout for 2.1
====================================

This run is the layout of revision 2.1: the RTL and synthesis of
layout-2.1-02 and the flow with ``flow/rev-2.1-flow.patch`` (commit
0f05c04), on 8 threads. Placement and the clock tree were not run again,
since their inputs were unchanged. The final database is 16dd98fa86dd. The
stages gave the following figures, from the flow's own timing.

============  ========  =========  ==========  ========  ======  ==========
Stage         WNS (ps)  Hold (ps)  SLVT share  Overflow  Cells   Violations
============  ========  =========  ==========  ========  ======  ==========
Placement     -28.5     +9.0       23.2%       --        87,251  --
Clock tree    +2.0      +5.1       25.2%       --        91,719  --
Global route  +16.5     +5.7       24.4%       4         95,296  --
Detail route  +17.9     +5.5       --          --        --      0
Finish        +17.6     +7.4       24.2%       --        96,062  0
============  ========  =========  ==========  ========  ======  ==========

The global-route repair met the one failing endpoint by sizing and
buffering alone:

::

   [INFO RSZ-0051] Resized 8303 instances: 6647 up, 0 up match, 1656 down, 0 VT

The SLVT share fell from 25.2% to 24.4% there, where layout-2.1-02 had
risen to 28.5%, and setup ended 6.0 ps better than in layout-2.1-02. The
placement's WNS is with the ideal clock of that stage. Synthesis gave
84,235 cells, 17.0% of them SLVT. The picture ``runs/layout-2.1.png``
(``make grade-picture``) shows this layout before fill. Its whole sign-off
is run signoff-12.
