.. ===========================================================================
.. route-06.rst
.. Histogram SRAM supply reinforced for the bump-fed drop
.. ===========================================================================

======================================================
route-06: histogram SRAM supply and the bump-fed drop
======================================================

Sign-off's drop check fed each rail along the whole length of its M9
straps until commit 94c617e, because the configuration named no feed
points. The physical datasheet assumes the chip's bumps instead, on a
50 um pitch for each rail with 16 um pads, and the analysis of run
review-01 showed that the grid of route-04 misses 3% when fed that way.
Run route-06 reinforces the supply of the histogram SRAMs, and sign-off now
feeds the drop at the bumps.

1. Cause
========

The workload gives 190.7 mW at TT (signoff-04), of which 131.3 mW is in the
SRAMs: the power of their typical views plus the specification's 3.5 mW
and 1.2 mW a macro, which the sign-off configuration adds. A
fakeregfile_128x64 then draws about 12.7 mA on 281 um2, some 45 A/mm2,
six times the core's mean. Its current rises through the M4 pins, the M5
straps over it (three on its 8.36 um width), the M6 straps and one via
stack in ten positions up to M8. Fed at the bumps, sign-off's own check of
route-05 read:

.. code-block:: text

   drop/VDD 2.9086 % (at most 3), 20.4 mV at g_copy[3].u_hist_copy.u_hist_sram.u_sram (210.514, 155.184)
   drop/VSS 3.7289 % (at most 3), 26.1 mV at g_copy[7].u_hist_copy.u_hist_sram.u_sram (239.404, 154.8)

2. Fix
======

Commit c3b2d8f gives each fakeregfile_128x64 a macro grid of its own with
M5 straps every 1.35 um, on the core's strap positions and midway between
them, joined to the SRAM's M4 supply pins and to the M6 straps, so six
straps cross it instead of three. Over the same macros every free M7 track
after a reserved one carries a via stack from M6 to M8, not one in ten, so
the stacks rose from 7,751 to 11,681. The M7 tracks reserved for the chip
stay clear. Commit 94c617e writes the bump feed points into
``signoff/mim_top.bumps.toml`` from the routed DEF (``make bump-sources``,
198 points for 20 VDD bumps and 120 for 12 VSS bumps), includes them in the
configuration, and makes ``make signoff`` fail when the layout no longer
gives the committed points. Both were seen to fail on a bad input: the
generator on a DEF whose VDD pins were marked as signal pins (``no M9
supply pins of VDD``), and the check on a committed file with one feed
point moved by 1 um (``signoff/mim_top.bumps.toml differs from the
layout's``).

3. Result
=========

The layout was built in a scratch folder and again in ``build/mim_top``
from commit c3b2d8f with the same figures. The following table compares it
with route-05 (flow timing, functional mode, and sign-off's drop fed at the
bumps).

==============================  ==========  ==========
Figure                          route-05    route-06
==============================  ==========  ==========
Drop VDD, bump-fed              2.91%       2.09%
Drop VSS, bump-fed              3.73%       2.50%
Global-route overflow           0           0
Setup WNS at SS                 +11.1 ps    +10.2 ps
Hold WNS at FF                  +7.8 ps     +7.1 ps
Router violations               0           0
Standard cells                  91,309      91,647
SLVT share                      22.4%       25.4%
==============================  ==========  ==========

On route-06 the worst drop is no longer at an SRAM: VDD at a standard cell
on the south edge (163.4, 1.35 um) and VSS near the north-east corner
(232.4, 172.3 um). Setup and hold lost under 1 ps each, and the SLVT share
rose by 3 points, with 2.6 points left to the specification's 28%. The
bump array's offset from the macro is the chip's, and only the offset of
the physical datasheet was solved on route-06. The whole sign-off run of
this layout is recorded in ``signoff-05.rst``.
