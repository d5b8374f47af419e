.. ===========================================================================
.. review-01.rst
.. Bump-fed static drop of route-04 at the workload power
.. ===========================================================================

===========================================================
review-01: bump-fed static drop of route-04, workload power
===========================================================

The grid was sized for 2.3 W/mm2, and the sign-off workload draws 190.2 mW
at TT, 1.94 times that current. Sign-off passed its ir check at 2.05% on
VDD and 2.10% on VSS (signoff-02), but it feeds each net over its M9 pin
shapes along their whole length, as its note says:

.. code-block:: text

   static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over
   its 31 pin shapes on M9

The chip feeds the macro from bumps, so the spread from each bump through
M9 and M8 is not in that figure. This run solved the routed grid of
route-04 (commit 4907f70) as the bumps feed it.

1. Method
=========

The final DEF of route-04 was read in OpenROAD on one thread, pinned to one
core. Each instance took its power from the ir input of signoff-02
(190.19 mW over 90,050 instances, each SRAM with its view's power plus the
specification's full-rate figure). A later sign-off run has since emptied
that folder, and the release run of signoff-03 holds the same power for
every instance. The layers took the kit's resistances
that sign-off applies (M8 and M9 0.401 ohm a square, V6 and V7 8.2 ohm a
cut). Each rail was fed from the bumps of the physical datasheet, section
3.1, written as voltage sources in the same way as the placed solve (VDD at
x, y = 25 + 50k um, VSS at 50 + 50k um, 16 um pads, 20 and 12 bumps on the
die), and solved with ``analyze_power_grid``. The script stayed in the
build folder and is not committed. The solve of the routed grid took about
a minute a rail. The report lines were:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 2.20e-02 V
   Percentage drop  : 3.14 %
   Net              : VSS
   Worstcase IR drop: 2.64e-02 V
   Percentage drop  : 3.77 %

Both worst points are histogram SRAMs (copy 6 on VDD, copy 7 on VSS). The
worst standard cell drops 16.0 mV on VDD and 20.4 mV on VSS.

2. Bump offset
==============

The bump array's offset from the die is the chip's. The array was moved
in steps of 12.5 um, as given in the following table (offset of the array
from that of section 1).

==============  =========  =========  ============
Offset (um)     VDD        VSS        Worst place
==============  =========  =========  ============
0, 0            3.14%      3.77%      copy 7
12.5, 0         3.14%      2.83%      copy 3
0, 12.5         3.32%      3.72%      copy 7
12.5, 12.5      3.33%      2.82%      copy 3
25, 0           3.85%      2.84%      copy 7
0, 25           2.83%      3.91%      copy 7
25, 25          3.49%      3.01%      copy 7
37.5, 37.5      2.90%      3.25%      copy 6
==============  =========  =========  ============

Every offset tried misses 3% on at least one rail, by up to 6.4 mV.

3. Trials
=========

Three changes were tried on the routed database, each in memory and not
written back, as given below. M8 and M9 wider keeps the pitches and widens
the straps of both nets (M8 1.6 to 2.4 um, M9 1.6 to 3.2 um). M5 doubled
adds one M5 strap of each net between the existing ones over every
fakeregfile_128x64, joined to the SRAM's M4 pins and to the M6 straps.
Stacks adds a via stack on every free M7 track after a reserved one over
every fakeregfile_128x64 (all, 3,993 stacks), or on every second such track
(half, 1,766 stacks).

================================  ========  ========  =========  =========
Change                            VDD 0, 0  VSS 0, 0  VDD worst  VSS worst
================================  ========  ========  =========  =========
None                              3.14%     3.77%     3.85%      3.91%
M8 and M9 wider                   2.72%     3.15%     --         --
M5 doubled                        2.46%     3.34%     --         --
Stacks, all                       2.57%     3.07%     --         --
Stacks, half                      2.68%     3.20%     --         --
M8 and M9 wider, stacks all       2.12%     2.46%     --         --
M8 and M9 wider, stacks half      2.23%     2.59%     --         --
M8 and M9 wider, M5 doubled       2.14%     2.73%     --         --
M5 doubled, stacks half           1.90%     2.71%     --         --
M5 doubled, stacks all            1.87%     2.56%     2.75%      2.77%
M8 and M9 wider, M5 doubled,      1.75%     2.11%     --         --
stacks half
M8 and M9 wider, M5 doubled,      1.75%     1.97%     2.03%      2.07%
stacks all
================================  ========  ========  =========  =========

The worst columns take the highest of the offsets 0, 0, then 25, 0, then
0, 25, then 25, 25, which hold the worst of section 2. With the SRAMs
reinforced, the worst point moves to copy 7 or to the south edge. The
local change alone (M5 doubled and stacks on every such track) keeps both
rails under 3% at these offsets with 1.6 mV to spare. Widening M8 and M9
as well leaves 6.5 mV, but it closes most of the room between the M8
straps and two thirds of that between the M9 straps, which the
abstract offers to the chip.

4. Not checked
==============

The trials change the routed database only for the solve. No DRC, routing or
timing was run on them, and the new M5 straps, stacks and pads ignore the
signal wires that they would meet and the M5 track grid. The M9-fed case was
not solved with this set-up, so the difference to sign-off's figure assumes
that the two set-ups agree in everything but the feed. They take the same
power and resistances and find the same worst SRAM on VDD. A bump whose
centre lies off the die is not counted, even where its pad reaches the die.
The SRAM power rests on typical-only views, so every figure here is an
estimate. No check was added to the project.
