.. ===========================================================================
.. layout-2.1-01.rst
.. First grade layout of revision 2.1
.. ===========================================================================

==========================================
layout-2.1-01: first layout of 2.1
==========================================

This run laid out the first 2.1 RTL (``eco/rev-2.1-rtl.patch`` of commit
84e5c5f, the burst unit's open run kept on every beat and used once
``acc_en`` or the last ``hist_en`` shows its beat tracked) with the 2.0
flow, on 8 threads. The final database is 0406c86344d7. The stages gave the
following figures, from the flow's own timing (5% OCV, estimated parasitics
until detailed routing).

============  ========  =========  ==========  ========  ======  ==========
Stage         WNS (ps)  Hold (ps)  SLVT share  Overflow  Cells   Violations
============  ========  =========  ==========  ========  ======  ==========
Placement     -29.4     +8.9       21.9%       --        87,321  --
Clock tree    +14.1     +5.2       27.1%       --        91,675  --
Global route  +5.4      +6.6       26.6%       1         95,824  --
Detail route  +6.5      +4.5       --          --        --      0
Finish        +9.9      +7.9       26.2%       --        96,963  0
============  ========  =========  ==========  ========  ======  ==========

Synthesis gave 83,981 cells. The layout closed, and its whole sign-off was
started as signoff-11, but it was stopped in its timing step: a review of
the RTL change (``doc/design_review.rst``, section 7, finding B1) showed
that one ``CTRL`` write that clears ``ACC_EN`` and sets ``HIST_EN`` dropped
the open run, which 2.0 had kept. The patch was changed (commit c13e2d5),
and this layout and signoff-11 were not used further.
