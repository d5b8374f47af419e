.. ===========================================================================
.. layout-2.0-03.rst
.. Grade layout with the leak price of 0.25, which failed the spare check
.. ===========================================================================

=======================================================
layout-2.0-03: leak price 0.25, short histogram channel
=======================================================

Run layout-2.0-02 left half a point under the 28% SLVT cap, because the
placement's repair took the share from 20.9% to 26.6%. This run raised the
leak price of synthesis from 0.16 to 0.25 (commit ffef5f7 later took it
as the grade's figure); it was first built in a folder of its own
(``GRADE_VARIANT=-leak25``) and then in the grade's folder, and both gave
the final database 4f4c4a6bee17. The stages gave the following figures,
against those of layout-2.0-02.

====================  =============  =============
Figure                layout-2.0-02  layout-2.0-03
====================  =============  =============
SLVT, synthesis       20.9%          16.9%
SLVT, placement       26.6%          23.0%
Setup WNS, routed     +2.8 ps        +13.0 ps
Setup WNS, finished   +10.1 ps       +13.0 ps
Hold WNS, finished    +7.2 ps        +7.3 ps
Overflow, global      3              18
SLVT, finished        27.5%          26.9%
Cells, finished       97,487         95,215
Router violations     0              0
====================  =============  =============

The project's spare check then failed one item:

::

   FAIL  histogram channels           clusters inside each region, at least 4:
         hist_channel_0 3, hist_channel_1 4, hist_channel_2 5, hist_channel_3 4

The spare stage placed clusters on a grid of tiles and by reach, as the 1.2
ECO did, but nothing in it asked for four clusters in each histogram
channel, which 1.2 met by the placement of its tiles alone. The stage now
adds clusters on a channel's centre line until it holds four, and stops
with an error if it cannot (commit 0f6ba48). The check also failed its
``names`` item once the spares' start was taken as the clock-tree DEF,
because later repair removes buffers of that layout; its start is now the
final layout without its spares (``scripts/spare_start.py``).
