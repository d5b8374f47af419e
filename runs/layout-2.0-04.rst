.. ===========================================================================
.. layout-2.0-04.rst
.. Grade layout of release 2.0
.. ===========================================================================

=====================================
layout-2.0-04: grade layout for 2.0
=====================================

This run is the layout of revision 2.0: the 2.0 RTL synthesized with the
leak price of 0.25, the spare stage with four clusters in each histogram
channel, and the rest of commit ffef5f7, on 8 threads. The final database
is f8f011b6b339. The stages gave the following figures, from the flow's
own timing (5% OCV, estimated parasitics until detailed routing).

============  ========  =========  ==========  ========  ======  ==========
Stage         WNS (ps)  Hold (ps)  SLVT share  Overflow  Cells   Violations
============  ========  =========  ==========  ========  ======  ==========
Placement     -127.5    +9.0       23.0%       --        87,171  --
Clock tree    +11.5     +5.0       --          --        --      --
Global route  +4.6      +6.2       25.2%       4         94,581  --
Detail route  +9.4      +5.0       --          --        --      --
Finish        +10.5     +8.0       25.0%       --        95,299  0
============  ========  =========  ==========  ========  ======  ==========

The SLVT share is the flow's count over every standard cell; the project's
cell check reads 25.4% of the 93,859 standard cells without the spares.
The placement's WNS of -127.5 ps is with the ideal clock of that stage,
before the tree; after the tree every endpoint met. The tree needed no
upsizing (worst slew 54.6 ps at SS). The spare stage placed 120 clusters,
one of them added in ``hist_channel_0``, with 1,200 spares and 240 tie
cells (1.28% of the final layout's 93,859 other cells), the worst register
24.19 um and the worst SRAM pin 17.94 um from a cluster; the spare check
passed all nine items. The only change against layout-2.0-03 is the extra
cluster, and it moved the repair's path: 2,479 buffers of the tree stage
were removed again by the later repair, and the SLVT share ended 1.9
points lower. Its whole sign-off is run signoff-10.
