.. ===========================================================================
.. layout-2.0-02.rst
.. First complete layout of the 1.5 GHz grade
.. ===========================================================================

============================================
layout-2.0-02: first complete grade layout
============================================

The second full layout of revision 2.0 used commit 0e9dedd: the 2.0 RTL
synthesized with the leak price of 0.16, the 1.4 pins from the table, the
driver upsizing of the clock tree and the spare-cell stage, on 8 threads.
Floorplan to GDS took about 3 minutes after synthesis. The stages gave the
following figures, from the flow's own timing (5% OCV, estimated
parasitics until detailed routing).

============  ========  =========  ==========  ========  ======  ==========
Stage         WNS (ps)  Hold (ps)  SLVT share  Overflow  Cells   Violations
============  ========  =========  ==========  ========  ======  ==========
Placement     --        --         26.6%       --        87,426  --
Clock tree    +11.1     +5.2       --          --        --      --
Global route  +0.7      +3.2       27.8%       3         96,683  --
Detail route  +2.8      +3.8       --          --        --      --
Finish        +10.1     +7.2       27.5%       --        97,487  0
============  ========  =========  ==========  ========  ======  ==========

The tree needed no upsizing (worst slew 54.1 ps at SS). The spare stage
placed 120 clusters, 1,200 spare and 240 tie cells, 1.30% of the cells,
with the worst register 23.23 um and the worst SRAM pin 17.41 um from a
cluster. The pins matched 1.4 in the drop-in check at the pin stage.

Sign-off's slack and electrical checks passed on this layout (36 of 36
and 13 of 13 items). Its SLVT share of 27.5% leaves half a point under the
28% cap, because the placement's repair took the share from the 20.9% of
synthesis to 26.6%. Run layout-2.0-03 therefore raised the leak price.
