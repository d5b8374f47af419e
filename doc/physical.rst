.. ===========================================================================
.. physical.rst
.. Floorplan, clocking and power grid of mim_top
.. ===========================================================================

========================================
Jonesboro-MIM physical design datasheet
========================================

``mim_top`` is one flat ASAP7 macro with 16 SRAMs: eight fakeram7_64x256 in
the line buffer and eight fakeregfile_128x64 in the histogram copies. Data
flows from the LLR pins on the south edge through the line buffer and the
bit-metric units in four lane groups to the sums, accumulators and histograms
in an upper band, with the corrected bits entering at the north edge. The
floorplan follows that flow. The layout scripts (``flow/``) derive the sizes
below from the synthesized netlist of release 1.0 (78,989 cells, 14,259
flip-flops). Revision 1.1 is an ECO on the routed 1.0 layout (section 8),
and revision 1.2 adds spare cells to the routed 1.1 layout (section 9).
Both keep every figure of sections 1 to 7 unless that section says
otherwise.

1. Outline
==========

The die is a rectangle of 1.4:1 with its long edges north and south. The core
is sized for 62% starting utilization, counted as the standard cells after
synthesis and the scan swap plus the macros, over the core area. The inputs
and the resulting outline are given in the following table.

==================================  ======================================
Item                                Value
==================================  ======================================
Standard cells, DFFHQN as SDFH      11,734 um2
Line-buffer SRAMs                   8 x 33.25 x 46.80 = 12,449 um2
Histogram SRAMs                     8 x 8.36 x 33.60 = 2,247 um2
Core area for 62%                   42,628 um2
Core margin                         1.08 um (four rows) on every side
Core                                244.67 x 174.15 um
Die                                 246.83 x 176.31 um, 1.400:1
Starting utilization                62.03%
==================================  ======================================

With a margin ``m`` and a die aspect ``a``, the core height ``h`` solves
``a h^2 + 2(a - 1) m h = A``, where ``A`` is the core area. The height is
rounded to the 0.27 um row and the width to the 0.054 um site, with the width
taken from the aspect of the die. The check holds the aspect to 0.5% and the
starting utilization to 0.5 points.

The chip has placed the released outline, so the floorplan settings hold it
as fixed figures, a die of 246.834 by 176.31 um (the 246.83 um of the table
is rounded), instead of deriving it from each netlist. The floorplan stops
when a netlist fills the fixed core to a starting utilization outside
62 +- 0.5%, since the outline would then need to be derived again. A
netlist with 5% more area is refused (59.59% for a die 10 um wider, tried
on the 1.0 netlist), and the 1.0 layout rebuilds from the fixed figures to
the same stage DEFs, final database, netlist and SPEF as before.

2. Floorplan
============

2.1 Placement grid
------------------

Every macro origin lies on a 2.16 um grid from the die corner, the least
common multiple of the 0.27 um row and the 0.048 um M4 track pitch. Macro
edges then fall on row boundaries and every SRAM pin lies on an M4 track. The
SRAMs are found by name: ``u_sram`` under ``u_line_buffer`` for the
fakeram7_64x256, indexed by the last generate index of the name, and
``u_sram`` under ``g_copy[c]`` for the fakeregfile_128x64.

2.2 Bands
---------

The core is divided from south to north into the bands of the following
table. Heights run from the core edge or the halo of the macros.

==================  ===================  ===================================
Band                y (um)               Contents
==================  ===================  ===================================
Capture             1.08 to 17.28        LLR input and pairing registers
Lane groups         19.44 to 133.20      Line buffer, bit metrics, partial
                                         level sums
Upper               135.36 to 175.23     Level sums, accumulators, interval,
                                         bursts, histograms, APB, corrected
                                         bits
==================  ===================  ===================================

The capture band must be at least 15 um. The lane groups start at the first
grid point above 15 um plus the 2.16 um halo, which gives a band of 16.2 um.

2.3 Lane groups
---------------

The lane groups are four columns of 61.17 um, lanes 0 to 3 at the west. Each
group holds the two SRAMs of its lanes (SRAM ``s`` serves lanes ``2s`` and
``2s + 1``) stacked at its west side, mirrored so that their pins face the
logic channel to the east. The group sizes are given in the following table.

================================  =========================================
Item                              Value
================================  =========================================
Group width                       244.67 / 4 = 61.17 um
SRAM column                       2.16 + 33.25 + 2.16 um (halos)
Logic channel                     61.17 - 37.57 = 23.60 um of rows
Lower SRAM                        y 19.44 to 66.24
Upper SRAM                        y 86.40 to 133.20
SRAM spacing (logic row)          20.16 um, 15.84 um of rows
Group logic before growth         1,544 to 1,547 um2
Free row area of a group          3,383 um2
Local utilization                 45.8% at most (limit 60%)
================================  =========================================

The group logic is the bit-metric flip-flops of the group's lanes, the read
registers of its SRAMs and the fan-in cones of both, counted at their scan
areas. The floorplan widens the logic row while a group is over 60%, as long
as the histogram row still fits. Here the row is held at 20.16 um by the
histogram row: the upper SRAM must end two halos below it.

2.4 Upper band
--------------

The eight histogram SRAMs stand at the east end of the upper band, 3.4 um
below the core top, in four pairs. Pair ``k`` holds copy ``k`` of the first
polarization, mirrored, and copy ``k + 4`` of the second, not mirrored, so
both face one channel of 20.52 um, which leaves 16.2 um of rows between the
halos. The readout's first stage takes slot ``k`` from copy ``k`` or copy
``k + 4``, by the polarization read, so the select and its 32-bit count
register sit in the channel and only the count leaves it. Rows narrower than 14 um beside a macro get
no tap and are dropped, so the channel cannot be narrower than 18.32 um. A
pair is 37.24 um wide and the pairs stand 2.16 um apart, so the row spans
x 88.13 to 243.58. The west 88 um of the band holds the APB slave, bridge and
registers next to their pins and, east of them, the final level sums and the
accumulators. The corrected-bit registers are placed along the north edge by
their pins.

2.5 Halos and keep-outs
-----------------------

Every SRAM has a halo of 2.16 um on all sides in which no row is made. Along
its pin edge a soft placement blockage 4.32 um deep also keeps the global
placer off the pin escapes. The blockage is soft because it covers the end
caps of the rows beside the halo.

Above a histogram SRAM the only horizontal routing layer is M6, with about
seven tracks in a gcell row between straps. Each pair's channel is therefore
an inclusive placement region that holds every cell on the signal nets of
its two SRAMs (nets of at most eight pins) and the readout's count register
of its slot. Other cells may share the channel. Without the regions, copy
pipelines were placed behind or below their SRAMs and their pin nets crossed
the macros on M6 (run route-05).

2.6 Ports
---------

Ports are placed by edge and lane from their names, as given in the
following table. The north and south buses take the middle 60% of each lane's
sixteenth of the edge.

==========================================  =====  ======================
Ports                                       Edge   Layer and order
==========================================  =====  ======================
``llr_data``                                south  M5, lane 0 at the west
``llr_valid``                               south  M5, centre
``cb_data``                                 north  M5, lane 0 at the west
``core_clk``, ``core_rst_n``                north  M5, centre
``cb_valid``, ``cb_frame``                  north  M5, east of the centre
``scan_in[k]``, ``scan_out[k]``, k < 16     west   M4, at chain k's stripe
``scan_in[16]``, ``scan_out[16]``           west   M4, upper band
``scan_en``, ``mon_*``                      west   M4, upper band
``pclk``, ``presetn``, ``apb_*``            west   M4, upper band
==========================================  =====  ======================

2.7 Reserved M7 tracks and routing layers
-----------------------------------------

Signals route on M2 to M7, clocks on M4 to M7, and M8 and M9 carry power
only. One M7 track in three is kept free over the whole die for the chip's
buses: the tracks at x = 0.016 + 0.064 k um with k a multiple of 3 carry an
obstruction one wire wide (32 nm) over the full die height, 1,292 of the
3,875 tracks. No power shape touches them.

The global router counts each obstruction as a blocked track. With them it
sees 788,795 M7 resources, against 1,188,023 without, so two thirds of the
layer. The layer adjustments therefore add only the margin for detailed
routing, as given in the following table.

=========  ==========  =========================================
Layer      Adjustment  Reason
=========  ==========  =========================================
M2 to M4   0.25        cell pins and SRAM pin escapes
M5, M6     0.20        power straps, already blockages
M7         0.10        a third obstructed, free of cell pins
=========  ==========  =========================================

3. Power grid
=============

3.1 Requirement
---------------

The static drop must be at most 3% of the 0.7 V supply (21 mV) on each rail
at the power of the sign-off workload. The chip feeds each rail from bumps
on a 50 um pitch, VSS offset from VDD by half a pitch in both directions,
and each bump feeds the M9 straps of its net under its whole 16 um pad. A
bump whose centre lies on the die feeds over the part of its pad that lies
on the die. The drop is solved on the placed grid before routing (``make
ir``) and by sign-off on the routed layout. No workload power exists before
routing, so the placed solve spreads 2.3 W/mm2 over the cells by area and
gives the SRAMs the specification's 3.5 mW (fakeram7_64x256) and 1.2 mW
(fakeregfile_128x64). The bump array's offset from the die is the chip's,
and the integration notes must state the pitch and pad assumed here.

Sign-off feeds each rail at these bumps. ``make bump-sources`` writes the
feed points into ``signoff/mim_top.bumps.toml`` from the routed DEF: one
point every 4 um along each M9 strap of the net under each pad, clipped to
the die. The bumps and points of route-06 are given in the following table,
counted from the lower-left corner of the die.

=====  ====================  =====  =========  ============  ===========
Rail   Bump centres (um)     Bumps  Pad (um)   Straps a pad  Feed points
=====  ====================  =====  =========  ============  ===========
VDD    (25 + 50i, 25 + 50j)  20     16 x 16    2, or 3 at    198
                                               x = 175 um
VSS    (50 + 50i, 50 + 50j)  12     16 x 16    2             120
=====  ====================  =====  =========  ============  ===========

The points lie on the routed straps, so ``make signoff`` fails when the
layout no longer gives the committed file, and ``make bump-sources`` must
then be run again.

3.2 Structure
-------------

The grid was sized for 2.3 W/mm2 over the core, which is 98 mW or 140 mA a
rail on the core of run route-04 (commit 4907f70). Its layers are given in
the following table. Straps come in VSS and VDD pairs, evenly interleaved,
so each net has one strap per pitch. The sheet resistance of a net is that
of the layer (0.401 ohm a square on M8 and M9, 0.38 on M6, 0.463 on M5)
times the pitch over the width.

=====  ==========  ==========  ==========  ==============  ====================
Layer  Direction   Width (um)  Pitch (um)  Sheet (ohm/sq)  Role
=====  ==========  ==========  ==========  ==============  ====================
M1     rail        0.018       0.54        --              cell rails
M2     rail        0.018       0.54        --              cell rails, vias to
                                                           M5
M4     --          --          --          --              SRAM supply pins
M5     vertical    0.12        5.4         20.8            rails to M6, joins
                                                           the SRAM M4 pins
M5     vertical    0.12        2.7         10.4            over each
                                                           fakeregfile_128x64
M6     horizontal  0.288       5.4         7.1             collects M5
M8     horizontal  1.6         5.4         1.35            covers each M6
                                                           strap of its net
M9     vertical    1.6         8.0         2.0             top mesh and block
                                                           pins
=====  ==========  ==========  ==========  ==============  ====================

A fakeregfile_128x64 draws 45.4 A/mm2 on the workload (section 3.3), seven
times the core's mean, through a footprint only 8.36 um wide. Each one
therefore has a macro grid of its own, whose M5 straps come every quarter
pitch (1.35 um), on the core's strap positions and midway between them.
Three straps of each net cross the macro instead of one or two, and each
joins the SRAM's M4 supply pins and the M6 straps. The macro grid takes the
place of the core's straps over the macro. Its offset counts from the
macro's edge, so it is computed for each instance (``flow/pdn.tcl``) to
keep the straps on the core's positions.

M6 reaches M8 through via stacks of one V6 and one V7 cut with a 32 x 70 nm
M7 pad, on the first free track after a reserved one. Stacks sit on one
such track in ten (every 1.92 um) along each M6 strap, and on every such
track (every 0.192 um) over a fakeregfile_128x64. Route-06 has 11,681
stacks (5,809 on VDD, 5,872 on VSS), against 7,751 on route-04. M7 routes
lose one free track in twenty where they cross an M8 strap, one in two
where they do so over a fakeregfile_128x64, and nothing elsewhere. The
reserved tracks stay clear. A stack is 16.4 ohm at the kit's 8.2 ohm a
cut. An M5 to M6 crossing has two V5 cuts and an SRAM pin to M5 crossing
two V4 cuts, 5.9 ohm each at 11.8 ohm a cut. The M8 to M9 vias use a cut
pitch of 0.114 um, 196 cuts a crossing.

3.3 Power and current
---------------------

The sign-off workload gives 190.3 mW at TT (run signoff-05, route-06,
commit c3b2d8f), which is 271.9 mA a rail and 6.38 A/mm2 over the core,
1.94 times the current that sized the grid. Its parts are given in
the following table.

=====================  ==========  =========  ============  =========
Load                   Power (mW)  Current    Area (um2)    Density
                                   (mA)                     (A/mm2)
=====================  ==========  =========  ============  =========
Standard cells         59.0        84.3       27,914 rows   3.0
8 fakeram7_64x256      8 x 7.50    85.7       8 x 1,556     6.9
8 fakeregfile_128x64   8 x 8.92    102.0      8 x 281       45.4
Total                  190.3       271.9      42,610 core   6.38
=====================  ==========  =========  ============  =========

The sign-off limits (``[power]`` of ``signoff/mim_top.limits.toml``) add the
specification's full-rate access power to each SRAM instance, on top of the
power that its timing view gives on the workload. Each fakeram7_64x256
therefore carries 4.00 mW from the view and 3.5 mW from the specification,
and each fakeregfile_128x64 7.72 mW from the view and 1.2 mW from the
specification. The static drop is solved with these sums, 131.3 mW for the
16 SRAMs, of which 93.7 mW come from the views. The views are typical-only,
so every figure of sections 3.3 to 3.5 that rests on the workload power is
an estimate.

A histogram SRAM draws 7.4 times its budget current, and the eight of them
draw 38% of the rail current on 5% of the core, along the north edge.

3.4 Derived drop
----------------

The drop has two parts: the spread from each bump through the M9 and M8
mesh, and the vertical path from M8 down to the cell rails and SRAM pins.

A bump serves 2,500 um2 of core, which carries 15.9 mA at the average
density, against 8.2 mA at the budget. With the M9 and M8 sheets of
section 3.2 the mesh is about 1.65 ohm a square. For a pad of equivalent
radius ``a`` = 9.0 um in a cell of equivalent radius ``R`` = 28.2 um drawing
a uniform density ``J``, the spread drops
``rho J / 2 x (R^2 ln(R / a) - (R^2 - a^2) / 2)``. That is 2.9 mV at the
average density and 5.7 mV for a cell that holds two histogram SRAMs
(31 mA). Two edges add to it. The VDD bumps of the row at y = 175 um keep
only 9.3 um of their pads on the die, and the VSS column at x = 250 um lies
off the 246.83 um die, so the north-east corner of VSS is fed from the bump
at (200, 150) um, about 40 um away.

The vertical path over a fakeregfile_128x64 is read from sign-off's segment
currents at copy 6, where the 12.74 mA of VDD pass through the vias of the
following table. The loss is that of a via at the mean current.

===============  ================  ========  ==============  ===============
Via              route-04 count,   route-06  route-06 mean,  Loss at the
                 mean (mA)         count     max (mA)        mean (mV),
                                                             route-04 and
                                                             route-06
===============  ================  ========  ==============  ===============
M5 to M6         14, 0.89          21        0.61, 0.86      5.3, 3.6
Via stack        42, 0.27          308       0.035, 0.062    4.5, 0.6
SRAM pin to M5   44, 0.29          132       0.097, 0.27     1.7, 0.6
Total            --                --        --              11.5, 4.7
===============  ================  ========  ==============  ===============

The route-04 figures come from signoff-02 and the route-06 figures from
signoff-05. The denser M5 and stacks take 6.8 mV out of the path, and the
M5 to M6 crossings now carry most of what is left. The worst SRAM now
drops 11.0 mV on VDD (copy 6) and 17.0 mV on VSS (copy 7), and the worst
point of each rail has moved to the die edges.

The solved drops are given in the following table. Every routed figure is
sign-off's own check at the workload power, so it is an estimate. The
placed solve was not repeated on the grid of route-06.

===============================  ====  =======  =====  ==============  ==========  =======
Solve                            Rail  Worst    Share  Place           Run         Commit
===============================  ====  =======  =====  ==============  ==========  =======
Placed grid, budget, bumps       VDD   6.2 mV   0.89%  --              route-04    4907f70
Placed grid, budget, bumps       VSS   9.7 mV   1.38%  --              route-04    4907f70
Routed route-05, M9 fed          VDD   14.4 mV  2.05%  --              signoff-04  b1c2355
Routed route-05, M9 fed          VSS   14.7 mV  2.10%  --              signoff-04  b1c2355
Routed route-05, bumps           VDD   20.4 mV  2.91%  copy 3          route-06    b1c2355
Routed route-05, bumps           VSS   26.1 mV  3.73%  copy 7          route-06    b1c2355
Routed route-06, bumps           VDD   14.6 mV  2.09%  (163.4, 1.35)   signoff-05  c3b2d8f
Routed route-06, bumps           VSS   17.5 mV  2.50%  (232.3, 172.3)  signoff-05  c3b2d8f
===============================  ====  =======  =====  ==============  ==========  =======

The route-05 rows fed at the bumps were solved by sign-off's check with the
feed points of commit 94c617e, during run route-06. On route-06 the worst
VDD point is a port buffer of the capture band at the south edge, about
24 um south of the bump row at y = 25 um, and the worst VSS point is the
receiver buffer of the SRAM clock branch of histogram copy 7
(``sram_clk_receiver7538``) in the north-east corner.

The drop moves with the bump array's offset from the die. On route-04,
over eight offsets in steps of 12.5 um, the worse rail read 3.14% to 3.91%
(run review-01). The other offsets were not solved on route-06, where only
the offset of section 3.1 was.

3.5 Headroom
------------

The headroom of route-06 to 3% (21 mV), fed at the bumps (signoff-05), is
given in the following table. It rests on the workload power, so it is an
estimate.

======  ===============  ==========================  ==================
Rail    Worst point      Worst histogram SRAM        Other bump offsets
======  ===============  ==========================  ==================
VDD     6.4 mV           10.0 mV (copy 6)            not solved
VSS     3.5 mV           4.0 mV (copy 7)             not solved
======  ===============  ==========================  ==================

The grid meets 3% at the workload power fed from the bumps, with the least
room on VSS in the north-east corner, where the missing bump column leaves
the longest spread. An offset that moves a bump row or column off the die
can take most of the 3.5 mV. The placed solve still takes the budget
power, so it cannot show such a miss before routing.

4. Clocking
===========

``core_clk`` enters at the centre of the north edge (x = 121.9 um) and
``pclk`` on the west edge beside the APB ports. Placement uses ideal clocks,
and the tree is built in the clock-tree stage to these rules:

- One balanced ``core_clk`` tree of about 14,000 registers, the 12 clock
  gates and the 24 SRAM clock pins, with registers on port paths within 30 ps
  of the mean arrival.
- All 24 SRAM clock pins (``clk`` of each fakeram7_64x256, ``rclk`` and
  ``wclk`` of each fakeregfile_128x64) on a branch that arrives early by a
  designed amount, so that their 50 ps hold at FF needs no delay chains.
- Clock slew of at most 60 ps at the slow corner, measured at every pin of
  the tree, since a tree built to that slew at the typical corner exceeds it
  at the slow one.
- A separate small ``pclk`` tree in the west of the upper band.

The tree builder uses buffers only (no inverters), so every tree net has the
polarity of the port and the SRAM branch can start from any of them. Clock
wires are estimated on M5 and routed on M4 to M7.

4.1 Tree depth
--------------

The ``core_clk`` tree of run route-06 (commit c3b2d8f) has 618 cells: 606
buffers and the 12 clock gates. The registers sit 12 to 14 stages below the
port and the SRAM clock pins 11. The stages, counted from the port on the
routed layout, are given in the following table.

=========  =====  ==========================================================
Stages     Cells  Role
=========  =====  ==========================================================
1, 2       2      Trunk, two BUFx12f from the north-edge port toward the die
                  centre, the root 39 um south of the port
3 to 11    159    Branches, fanout 2 to 4, BUFx4 to BUFx24 with some BUFx2
                  and hold cells, and the clock gates at stages 6, 10
                  and 11
12 to 14   457    Leaf buffers, mostly BUFx10 and BUFx6f, with the last
                  branch buffers and one clock gate at stage 12
=========  =====  ==========================================================

Of the 14,167 registers, 1,909 see 12 stages, 11,366 see 13 and 892 see
14. About 14,200 sinks in leaf clusters of about 33 give some 430 leaf
nets, which a tree of fanout 2 to 4 reaches in nine to eleven branch
levels. The slew aim of 48 ps at SS limits the load of each buffer, so the
leaf clusters and the branch fanout stay small. The two trunk stages reach
the first split at 70 ps at SS. A clock gate stands in for one buffer
level.

Most buffer stages take 26 to 31 ps at SS and the leaf stage about 41 ps.
One HB1xp67 and three HB3xp67 at stages 6 and 7 and 25 buffers of BUFx2 to
BUFx5 at stages 7 to 9 stand on short branches, where the tree builder
used them to balance the arrivals. A hold cell takes 48 to 59 ps. The SRAM
branch taps the nets below stage 9 and adds a driver and a receiver
buffer, so the SRAM clock pins arrive 11 stages down, 30 ps before the
register mean at SS. The ``pclk`` tree is a BUFx24 root and five BUFx24
leaf buffers for 92 registers.

Route-04 had the same 618 cells in a different shape: three trunk stages
that took 111 ps, eight branch levels, and registers at 12 or 13 stages.
On route-06 most registers lie one level deeper, and the register skew at
SS rose from 22.9 to 41.4 ps (run clock-tree-02). Which change of the
placement added the level was not traced.

A shallower tree was tried on the route-04 floorplan (run route-t6, the
files of commit cf44c92 with a BUFx24 root buffer and a clock buffer
distance of 100 um instead of 50). It cut the registers to 8 or 9 stages
and their mean insertion at SS from 387.9 to 299.4 ps (289.3 to 314.9 ps),
with the SRAM clock pins at 239.6 ps, and the routed setup and hold slack
held (+11.8 and +7.5 ps against +11.2 and +7.3 ps). It was not kept,
because the global route ended with 4 tracks of overflow on 4 edges
against 2, the SLVT share rose from 20.9% to 25.5%, and the SRAM clock pins
spread over 52 ps against 35 ps. It had 89,025 cells against 90,034.

4.2 Insertion delay
-------------------

``make clock-report`` reads the final DEF and SPEF in the functional mode,
one corner a session with that corner's Liberty alone, and follows both trees
from their ports. It fails when an SRAM clock pin is missing or off the
``core_clk`` tree, a register hangs on neither tree or is timed on a clock
other than its tree's, a tree driver has no extracted parasitics, or an
arrival cannot be read. The insertion delay is the arrival of the rising edge
from the clock port, with the constraints' BUFx4 driver on the port. It is
given without derates, and its extremes also with the 5% OCV of the
constraints (early and late).

The following table was generated by ``make clock-report`` (run
clock-tree-02) on the layout of run route-06, commit c3b2d8f. Times are in
ps.

======  ==================  ======  ======  =====  =====  =====  =====  =====
Corner  Sinks               Pins    Stages  Min    Mean   Max    Early  Late
======  ==================  ======  ======  =====  =====  =====  =====  =====
SS      core_clk registers  14,167  12-14   386.4  400.5  427.8  354.7  449.2
\       SRAM clock pins     24      11      341.8  357.5  370.2  315.4  388.8
\       pclk registers      92      2       66.3   66.8   67.5   59.3   70.9
TT      core_clk registers  14,167  12-14   286.3  297.8  317.2  263.2  333.0
\       SRAM clock pins     24      11      251.4  265.6  276.3  231.9  290.1
\       pclk registers      92      2       50.0   50.5   51.2   44.9   53.7
FF      core_clk registers  14,167  12-14   228.5  239.3  254.4  210.4  267.1
\       SRAM clock pins     24      11      199.3  213.1  223.3  184.3  234.4
\       pclk registers      92      2       40.7   41.2   41.9   36.8   43.9
======  ==================  ======  ======  =====  =====  =====  =====  =====

The register skew without derates is 41.4 ps at SS, 30.9 ps at TT and 25.9
ps at FF. The SRAM clock pins arrive 30.3 ps (SS), 21.5 ps (TT) and 16.0 ps
(FF) ahead of the register mean at their latest.

Revision 1.4 puts a port clock gate and a pin buffer between the branch
and each histogram SRAM clock pin (section 11), so those 16 pins lag the
branch by the gate and the buffer and arrive up to 11.5 ps after the
register mean at SS and 5.4 ps at FF. The early branch is then judged at
the gates' clock pins, which lead the mean by at least 54 ps at SS and 25
ps at FF, and hold at the SRAM inputs behind the gates is met by the hold
cells of section 11.4. The project's clock check (``check-clocks``) judges
every SRAM clock pin that a gate drives through its buffer at that gate.

5. Scan
=======

Every DFFHQN flip-flop is replaced by the SDFH of the same drive and Vt after
the floorplan, with SE on ``scan_en``. After the first global placement the
flip-flops are stitched by location. The ``core_clk`` flip-flops are split
into 16 horizontal stripes of equal count, south to north; chain ``k`` runs
east along the lower half of stripe ``k`` and back west along the upper half,
so both of its ports sit on the west edge. The ``pclk`` flip-flops form chain
16. A synchronizer's first stage that would end a chain changes place with the
flip-flop before it. The chains are listed in the following table.

=========  ==========  =========  =============================
Chains     Clock       Length     Ports
=========  ==========  =========  =============================
0 to 14    core_clk    886        ``scan_in[k]``, ``scan_out[k]``
15         core_clk    877        ``scan_in[15]``, ``scan_out[15]``
16         pclk        92         ``scan_in[16]``, ``scan_out[16]``
=========  ==========  =========  =============================

Each stage shifts from QN to SI, so every flip-flop inverts the data. The
chain order is written to ``build/mim_top/scan/chains.txt`` for the scan
shift simulation. The RTL ties ``scan_out`` low; the tie goes, and a buffer
after the last flip-flop drives the port. A chain may be at most 1,000
flip-flops long.

6. Layout stages
================

Each stage is one script under ``flow/`` that reads the database of the
stage before it and writes its own database and DEF to
``build/mim_top/layout/``. Make reruns a stage only when the content of one
of its inputs changes. The stages are given in the following table.

===============  ==============  ==============================================
Target           Database        Work and reports
===============  ==============  ==============================================
``floorplan``    1_floorplan     outline, SRAMs, keep-outs, rows, taps
                                 (``floorplan.rpt``)
``reserve``      2_reserve       reserved M7 tracks (``reserve.rpt``)
``pdn``          3_pdn           power grid, via stacks, grid check
``pins``         4_pins          ports (``pins.rpt``)
``scan``         5_scan          scan flip-flop swap (``scan_swap.rpt``)
``place``        6_place         placement, stitching, repair, timing,
                                 regions, congestion (``place_*``)
``cts``          7_cts           clock trees, early SRAM branch, repair at SS
                                 and FF, slew and arrival reports (``cts_*``)
``groute``       8_groute        global route with the M7 reservation, repair
                                 on its parasitics (``groute_*``)
``droute``       9_droute        detailed route (``droute_*``)
``scan_hold``    9_scan_hold     hold repair of the shift mode on extracted
                                 parasitics, rerouted (``scan_hold_*``)
``eco``          10_eco          functional setup and hold repair on
                                 extracted parasitics, rerouted (``eco_*``)
``finish``       11_finish       fill, final DEF, netlist, SDC, SPEF and GDS
                                 in ``build/mim_top/final/``
``ir``           --              static drop (``ir.rpt``)
``picture``      --              ``build/mim_top/reports/place.png``
===============  ==============  ==============================================

A layout session holds the constraints of one mode, so the shift mode's
hold repair has a routed stage of its own ahead of the functional ECO. The
functional ECO then times every buffer that it added, aims 10 ps past zero
setup, and its hold repair keeps that margin. ``make route-gate`` fails on a
router violation, a wiring fault or negative slack at SS or FF in either
mode, unless ``signoff/pending`` lists it, and ``make loops`` writes the loop
timing report of the accumulators and histogram copies.

``make check-floorplan`` holds the placed DEF and ``flow/settings.tcl`` to
the outline, utilization, halo, keep-out, pin, M7 and scan rules above, and
exits non-zero on any miss.

7. Hand-off views
=================

The chip receives the macro as the views of the following table, written to
``build/mim_top/final/``. The finish stage writes the layout, netlist and
parasitics, and ``make views`` adds the abstract, the timing views of both
modes and the constraints of both modes from the finished database.

===========  ========================  =======================================
View         File                      Contents
===========  ========================  =======================================
Layout       ``mim_top.gds``           The full layout with the library's
                                       cell layouts, the SRAMs as empty cells.
Abstract     ``mim_top.lef``           Outline, pins, supply pins and
                                       obstructions of the block.
Timing       ``mim_top_func_ss.lib``   Functional mode at SS (0.63 V, 100 C).
\            ``mim_top_func_tt.lib``   Functional mode at TT (0.7 V, 25 C).
\            ``mim_top_func_ff.lib``   Functional mode at FF (0.77 V, 0 C).
\            ``mim_top_shift_ss.lib``  Scan shift at SS.
\            ``mim_top_shift_tt.lib``  Scan shift at TT.
\            ``mim_top_shift_ff.lib``  Scan shift at FF.
Netlist      ``mim_top.v``             The routed netlist without fill and
                                       tap cells.
Parasitics   ``mim_top.spef``          The parasitics extracted from the
                                       routed layout, for every corner.
Constraints  ``mim_top.func.sdc``      Functional constraints as the layout
                                       was timed.
\            ``mim_top.shift.sdc``     Shift constraints as the layout was
                                       timed.
===========  ========================  =======================================

7.1 Abstract
------------

Signal pins are the port shapes on the die edge, on M5 at the north and
south edges and on M4 at the west edge (section 2.6). VDD and VSS are pins
on their M9 straps, and the M8 straps are obstructions, so M8 and M9 are
free between the straps. M1 to M6 are obstructed over the whole block.

M7 is obstructed over the whole block except at the reserved tracks of
section 2.7. At each of them the obstruction is cut over the full height to
a slot of 96 nm centred on the track, which is the 32 nm wire with one
32 nm spacing on either side. The block's own M7 wires run on the two tracks
between reserved ones at exactly that spacing from the reserved track, so
the slot is what the block leaves free, and a minimum-width wire of the chip
on the track meets spacing against them. A slot only one wire wide would
leave no spacing at its edges and could not be routed. The M7 obstruction
carries a design rule width of 32 nm, so the chip's router applies the
minimum spacing at the slot edges and not the 72 nm that the width of the
pieces would call for. The slot of the first track is clipped to 64 nm by
the west edge.

``make views`` reads the abstract back in OpenROAD and fails unless every
signal pin lies on an edge and the open M7 tracks match the reservation:
as many as ``reserve.rpt`` counts, each on a reserved track of the final
DEF, 96 nm wide and three tracks apart (``views_lef.rpt``).

7.2 Timing views
----------------

Each timing view is the timing model of the finished database with the
final SPEF and the constraints of one mode. Every view is written in a
session of its own, with one mode and only one corner's cell libraries,
because with several corners loaded the fast view takes the slow
clock-to-output. The SRAMs have typical views only and serve every corner
with their 10% derate, and the kit has one set of extraction rules, so one
SPEF serves every corner. The constraints are run-time copies in
``build/mim_top/views/`` without ``set_driving_cell``, because the model
would add the input driver into every arc from the clock port. The area of
the cell is the die area, since the chip places the macro by its outline.

The functional views hold the arcs of the functional ports at 709 ps
(``core_clk``) and 4 ns (``pclk``), and ``scan_en`` is held at 0. The shift
views hold ``scan_in`` setup and hold and ``scan_out`` clock-to-output
against the chain's clock at 200 MHz, and ``scan_en`` setup and hold
against both clocks. The shift copy leaves ``scan_en`` free, because a port
held by case analysis gets no arcs. Every other pin of a shift view is the
same with ``scan_en`` held at 1 or left free.

The views carry no arcs for the ports that a mode makes false, which are
given in the following table. Each such pin keeps its direction,
capacitance and slew limit, and an output also its maximum capacitance.

=====  ====================================================  =====
Mode   Ports without arcs                                    Pins
=====  ====================================================  =====
func   ``scan_in``, ``scan_out``                             34
shift  ``llr_*``, ``cb_*``, APB inputs, ``mon_*``,           1,245
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
=====  ====================================================  =====

The model keeps the exceptions given with ``-from`` and drops those given
with ``-through`` or ``-to``. The crossing bounds do not reach a port, so
dropping them changes no arc. The false paths to outputs do, and the model
gives those outputs clock-to-output arcs. Each view session therefore finds
the false ports of its mode with the ``get_ports`` queries of the mode's
``set_false_path`` lines and removes every timing group of those pins. A
query that matches no port, a false port without a pin in the model, or a
false path of another form that ends at a port stops the view. The chip
needs no false paths of its own for these ports.

The setup and hold checks include the block's 5% OCV and no clock
uncertainty. The clock-to-output arcs carry no derate, so the chip's timer
must derate the macro's cell delays by the block's 5%
(``set_timing_derate -early 0.95 -late 1.05 -cell_delay``). Without it the
clock-to-output at SS reads about 5% early for the latest change and as much
late for the earliest, some 26 ps at the latest functional output of
route-06 (``mon_interval_done``, 555 ps with the derate). No check derate
may be applied to the macro.

7.3 Reset inputs
----------------

``core_rst_n`` and ``presetn`` are asynchronous. Each drives only the first
stage of its own two-stage synchronizer (the specification, section 5), and
inside the block its wire is bounded to 709 ps. The model would give each
of them a setup and hold check against its clock, which the chip's timer
would report as violations that the block does not have. The timing views
therefore carry no check on either pin, only its capacitance and slew
limit, and the chip must time them as asynchronous inputs.

The minimum length of each reset is given in the following table, from the
specification, section 5, at the clock periods of each mode. Each clock
must run while its reset is asserted.

==============  ==================================  ==========  ==========
Reset           Minimum length                      Functional  Shift
==============  ==================================  ==========  ==========
``core_rst_n``  32 core_clk and 4 pclk cycles,      22.7 ns     160 ns
                whichever is longer
``presetn``     4 pclk and 8 core_clk cycles,       16.0 ns     40 ns
                whichever is longer
==============  ==================================  ==========  ==========

7.4 Read-back comparison
------------------------

``make views`` reads every timing view back in OpenSTA, one mode and corner
at a time, as one instance in a shell that carries every port of the final
netlist, and compares its port timing with the block's own timing of the
same ports. The block is timed on the finished database with the same
run-time constraints, the same SPEF and the same corner's libraries. Both
sides are measured by one procedure (``flow/port_timing.tcl``). Each clock
is taken alone, with a zero port delay on it, the clocks made exclusive and
the uncertainty set to zero. Setup and hold are then read as the time before
and after the clock edge at the clock port, and clock-to-output as the
latest and earliest output change. The view side applies the clocks, the
5 fF output load and the 5% derate of the same constraints.

The comparison is made at the slews and load of the constraints, which give
no transition at the inputs and clock ports and 5 fF on every output. Every
slew axis of the views has a point at 0 ps, so setup and hold are read at
table points and differ from the block only by the rounding of the view and
of the tables, 0.01 ps each. Their tolerance is 0.1 ps. The 5 fF load falls
between table points, and the view interpolates linearly between them. That
error is at most h²/8 times the curvature of delay against load, where h is
the interval, and the neighbouring intervals of each table bound the
curvature. The tolerance of clock-to-output is 3.5 ps. On the views of
run route-06 the largest bound is 3.49 ps (``scan_out[13]`` falling at SS,
between 1.44 and 11.52 fF), so the tolerance holds with 0.01 ps to spare.
A new layout changes the tables, and the bound must then be derived again,
which the comparison does not do.

The block side applies the mode's false paths, so it times no false port,
and a block table that times one is refused. An arc that the view still
has for a false port is then an arc in the view only. The comparison fails
on a pin count that differs from the netlist, an arc that the block times
and the view lacks, an arc that only the view has, a difference beyond its
tolerance, a setup or hold check on a reset input in the view, a reset
wire that misses its bound, and a missing or unparsed table. Each view has
its report (``views_func_ss.rpt`` and so on), and ``views_lib.rpt`` gives
one row a view and fails unless every view passes. ``make views-trial``
runs the comparison on copies of two views with one false arc put back or
one real arc removed, and passes only when each copy fails.

The result on the layout of run route-06 (run views-03, flow of commit
b85fb88) is given in the following table, as the worst difference of view
and block per kind of arc, in ps. Arcs counts the setup, hold and both
clock-to-output arcs together, and False the ports without arcs.

========  ====  =====  =====  =====  =====  =====  =======  =========  ======
View      Arcs  Setup  Hold   Max    Min    False  Missing  View only  Result
========  ====  =====  =====  =====  =====  =====  =======  =========  ======
func SS   2484  +0.01  0.00   +0.75  -0.31  34     0        0          pass
func TT   2484  +0.01  0.00   +0.67  -0.19  34     0        0          pass
func FF   2484  +0.01  -0.01  +0.56  -0.14  34     0        0          pass
shift SS  72    +0.01  0.00   +0.78  -0.37  1245   0        0          pass
shift TT  72    +0.01  0.00   +0.72  -0.29  1245   0        0          pass
shift FF  72    +0.01  0.00   +0.58  -0.25  1245   0        0          pass
========  ====  =====  =====  =====  =====  =====  =======  =========  ======

The reset wires meet their 709 ps bound with at least 626.9 ps of slack
(``core_rst_n`` at SS).

7.5 Hand-off folder
-------------------

``make handoff`` builds the layout and the views where they are out of date
and copies the files of the following table into
``build/mim_top/handoff/``. ``HANDOFF_RUN`` names the run in the manifest.

======================  ======================================================
File                    Source
======================  ======================================================
``mim_top.gds``         ``final/mim_top.gds``
``mim_top.lef``         ``final/mim_top.lef``
``mim_top_*_*.lib``     The six timing views of section 7.2
``mim_top.v``           ``final/mim_top.v``
``mim_top.spef``        ``final/mim_top.spef``, one file for SS, TT and FF
``mim_top.func.sdc``    ``final/mim_top.func.sdc``
``mim_top.shift.sdc``   ``final/mim_top.shift.sdc``
``loops.rpt``           ``reports/loops.rpt``
``MANIFEST``            Size and SHA-256 of each file, the commit and whether
                        the tree was clean, and the layout database with its
                        date and SHA-256
======================  ======================================================

The constraint files are written with both corners loaded, as the final
timing reads them, so each port budget names the reference pin that the
layout was timed with. They name cells and pins inside the block and serve
flat timing of the block with its netlist and SPEF.

8. Revision 1.1 ECO
===================

Revision 1.1 makes the update of ``ERR_THRESH`` atomic (specification,
section 3.10). It is built as a functional ECO on the routed 1.0 database,
so that the outline, pins, power grid and every placed cell of the macro
that the chip has placed stay as they are. The 1.0 RTL, testbench and
layout scripts are not changed, and make still rebuilds the 1.0 database.
The RTL and testbench changes are patches in ``eco/``, which make applies
to a copy of the sources in ``build/mim_top-eco1/src/``. The patched RTL is
synthesized with the 1.0 synthesis script as the reference of the ECO's
equivalence proof.

8.1 Logic change
----------------

The change at the registers is given in the following table.

=====================================  ========================================
Register                               Revision 1.1
=====================================  ========================================
``u_regs.thresh_held[31:0]``           New. Loaded by a write to
                                       ``ERR_THRESH_LO`` with its strobes
``u_regs.err_threshold[31:0]``         Loaded with the held word by a write to
                                       ``ERR_THRESH_HI``, else held
``u_regs.err_threshold[47:32]``        Unchanged
``u_regs.reg_rdata[0]``                Also set by a read of ``ID``, which
                                       reads 0x4D494D11
=====================================  ========================================

The 1.0 next-state logic of each low threshold bit merges the low write into
the bit itself. The ECO moves that logic onto the new held bit by taking its
feedback from the held bit, after checking for each bit that every cell on
the feedback path serves that bit alone. Each threshold bit then gets one
AOI22 that selects the held bit on a commit and keeps its own value
otherwise. Both selects are low in reset, so the gate gives the reset value
of 1. The commit decode (address 0x028, a write, a valid transfer and no
reset) and the keep select are built from the request fields' named nets,
which the crossing constraints bound, and from the complements on the QN
outputs of the valid, readout and reset registers. Bit 0 of the read data
gets an OR with a decode of a read of address 0x000. The change takes 77
cells, 32 of them registers.

8.2 Stages
----------

Each ECO stage is one script under ``eco/`` that writes its database to
``build/mim_top-eco1/layout/``. The stages are given in the following
table.

================  ==================  ==========================================
Target            Database            Work
================  ==================  ==========================================
``eco-layout``    12_eco_edit         new cells and connections, legal places,
                                      clock leaves, scan order, incremental
                                      global and detailed route
                  13_eco_repair       slew, capacitance, setup and hold repair
                                      of the functional mode, rerouted
                  14_eco_scan_hold    hold repair of the shift mode, rerouted
                  11_finish           fill, chains, final DEF, netlist, SDC,
                                      SPEF and GDS in ``build/mim_top-eco1/final/``
================  ==================  ==========================================

New cells start at the place of the register that they serve and are
legalized into free sites by the detailed placer, with every cell of the
start locked. A stage stops when a start cell has moved. Each new register
hangs on the nearest ungated leaf of ``core_clk`` that has room under 53
sinks, the fullest leaf of the 1.0 tree, and shifts in just ahead of its
threshold bit in that bit's scan chain, so chains 13 and 14 grow to 900
and 904 flops. The repair stages hold every start cell and every net that
no new cell reaches, so that sizing and buffering act on the ECO's own
nets only. The fillers are removed before the edit and laid again at the
end.

The targets of the ECO's own block (``eco-timing``, ``eco-route-gate``,
``eco-equiv``, ``eco-scan-shift``, ``eco-reset-x``, ``eco-views``,
``eco-own-checks``, ``eco-signoff``) rerun the 1.0 flow's timing, gate,
proof, simulation, view and check targets on the ECO's folder with the
patched RTL. ``make handoff`` builds the revision 1.1 hand-off set from the
ECO's database in ``build/mim_top-eco1/handoff/``, and ``make handoff-1.0``
builds the 1.0 set.

8.3 Frozen aspects
------------------

The ECO's sign-off configuration (``signoff/mim_top-eco1.toml``) includes
the locked limits of ``mim_top`` and compares the ECO's final layout with
the rebuilt 1.0 final layout. The aspects that it holds are given in the
following table.

==============  ================================================================
Aspect          Held
==============  ================================================================
ports           Every port, direction and name
pins            Every pin shape
pin_order       Edge and order of the pins
outline         Die and core
placement       Every placed cell of 1.0 in its place, none removed
clock_tree      Tree cells and places; the 32 held-word registers are the only
                new sinks
M8, M9, V7, V8  Wires and vias of the grid above M7
==============  ================================================================

The netlist and logic aspects are not held, since the change is functional.

9. Spare cells (revision 1.2)
=============================

Once the chip has taped out its base layers with this macro, the block can
only be changed in M1 to M7 and their vias, with cells that are already in
the base. Revision 1.2 therefore places a designed set of spare cells into
the routed 1.1 layout. The function, ports, pins, outline and every placed
cell of 1.1 stay as they are, and ``ID`` still reads 0x4D494D11. The spares
are added by an ECO on the rebuilt 1.1 final database (section 9.6), and the
next change to the block is meant to be made in metal alone with them.

9.1 Cluster
-----------

Spares are placed in clusters of twelve cells. The contents of a cluster
are given in the following table.

=====================  =====  ========================================  =========
Master                 Count  Use                                       Width (um)
=====================  =====  ========================================  =========
SDFHx1_ASAP7_75t_L     2      register, the design's scan flip-flop     1.350
AO22x1_ASAP7_75t_L     2      2:1 select, with an inverter on select    0.486
INVx1_ASAP7_75t_L      2      select or output inversion                0.162
NAND2x1_ASAP7_75t_L    1      two-input function                        0.324
NOR2x1_ASAP7_75t_L     1      two-input function                        0.324
XOR2x1_ASAP7_75t_L     1      two-input function                        0.648
BUFx2_ASAP7_75t_L      1      driver of a long net                      0.270
TIEHIx1_ASAP7_75t_L    1      constant 1 of the cluster                 0.162
TIELOx1_ASAP7_75t_L    1      constant 0 of the cluster                 0.162
=====================  =====  ========================================  =========

A cluster alone can make a register with a 2:1 select on its input (SDFHx1,
AO22x1 and one inverter for the select), any function of two inputs (NAND2,
NOR2 or XOR2, with at most one inverter on an input or the output), and a
buffered long net. Each cluster has two registers, so that a change that
adds a register with its select still finds a second one nearby for a
pipeline stage or a reset gate. The registers are SDFHx1 because it is the
scan twin of the design's flip-flops, so a spare register can join a chain
by metal. The masters are LVT: idle spares cost only leakage, SLVT leaks
several times more, and the LVT cells' delays are those that the design's
timing was closed with. Drive strengths x1 and x2 keep the footprint (5.886
um of row a cluster) small enough for the gaps between placed cells, and
their input capacitance low on the nets that a change taps. A net that needs
more drive than an x1 gate takes the cluster's BUFx2, since no cell can be
resized once the base is fixed.

9.2 Placement and reach
-----------------------

Every placed register and every SRAM pin of 1.1 must lie within 25 um
(Manhattan, cell centre to cluster centre) of a cluster. The core is divided
into a grid of 12 by 9 tiles of 20.39 by 19.35 um, and each tile that holds a
register or an SRAM pin gets a cluster. The distance from a tile's centre to
its corner is 19.87 um, which leaves 5.13 um for the cluster's own spread and
for the move of its anchor from the tile centre to the nearest free site.
That bound holds only for tiles whose centre lies on free rows. About half
of the tile centres fall on an SRAM, its halo or its pin keep-out, and the
points of those tiles are reached partly from the neighbouring tiles. Reach
is therefore measured on the layout for every register and SRAM pin, and
the project's spare check (``make spares-check``) fails above 25 um.

A cluster is anchored at the free site nearest its tile's centre that can
take an SDFHx1, and its cells are placed one by one, largest first, into the
free sites nearest the anchor. Where the tile's centre falls on an SRAM, its
halo or its pin keep-out, the tile serves the SRAM's pins and the cells
beside the SRAM, so its cluster aims at the mean place of the tile's
registers and SRAM pins instead. Free sites are those left between the placed
cells once the fill is removed. No spare cell is placed inside an SRAM's
halo (2.16 um), in the pin keep-out beside an SRAM's pins (4.32 um), or within
1.08 um of a port register of the capture units (``u_llr_capture.beat_*`` at
the south, ``u_cb_capture.in_*`` at the north), so that the port registers
keep their pin access and the SRAM pins their escapes.

The data flow sets the density. The upper band west of the histogram row
(x below 85.97 um, y above 135.36 um) holds the APB slave, bridge, register
block and interval control, where changes are most likely, as revision 1.1
showed. Its tiles get four clusters each, at the quarters of the tile's
width. The other tiles, which hold the lane groups' data path, the capture
band and the histogram pipelines, get one. The counts are given in the
following table.

==============================  =====  ========  ========
Tiles                           Tiles  Clusters  Spares
==============================  =====  ========  ========
Control (upper band, west)      8      32        320
Data path, capture, histogram   87     87        870
Without a register or pin       13     0         0
Total                           108    119       1,190
==============================  =====  ========  ========

Each histogram channel lies across two tile columns and two tile rows,
whose centres fall on the channel's SRAMs or their keep-outs, so it holds
four clusters. Every cell of the channels belongs to the channel's placement
group (section 2.5), and the spares placed there join it too.

With a tie pair in every cluster, the ECO adds 1,428 cells: 1,190 spares
(1.30% of the 91,731 routed cells of 1.1) and 238 tie cells, 1.56% in all.
Both counts lie between 1% and 2%. Spares are not counted toward the
specification's cell estimate of about 80,000 cells, and the SLVT share is
given without them.

9.3 Capacity at the register block
----------------------------------

The register block's centroid is the mean place of the 212 registers of
``u_regs`` in 1.1, at (29.97, 151.98) um. A change of the size of revision
1.1 (32 registers and 45 gates) maps onto the cluster masters as given in the
following table. The held bits take over the existing next-state logic by
moving its feedback pins, as in section 8.1, so only the listed cells are
new.

=============================  ======  =====  =====  =====  =====
Logic of revision 1.1          SDFHx1  AO22   INV    NOR2   NAND2
=============================  ======  =====  =====  =====  =====
Held registers                 32
Commit select, 32 AOI22                32     32
Address decodes, 4 NOR3                       4      8
Valid and keep, 2 NOR2                                2
Access and ID read, 2 AND4                    0      2      4
Commit, AND5                                  1      1      3
Address 2 and write, 2 INV                    2
Readout idle and ID, 2 OR2                    2      2
Total                          32      32     41     15     7
=============================  ======  =====  =====  =====  =====

The inverters bind: 41 inverters at two a cluster need 21 clusters within 50
um of the centroid, and these 21 also hold 42 registers, 42 selects, 21 NOR2
and 21 NAND2. Revision 1.1 also needed two buffers on the 32-load commit and
keep nets and five hold buffers on scan links, and resized two cells. Once
the base is fixed no cell can be resized or added, so drive comes from the
clusters' BUFx2 and hold delay from a BUFx2 or an inverter pair. Seven such
cells are at hand in any seven of the 21 clusters, which leaves the binding
count unchanged. The control tiles reach from the west edge to 85.97 um and
from 135.36 um to the top of the core, so most of their 32 clusters lie
within 50 um of the centroid. The ECO run measures how many do (at least 21
are required).

Revision 1.2 changes no function, so ``ID`` still reads 0x4D494D11. The next
metal-only release, revision 1.3, would read 0x4D494D13, which sets bit 1 of
the revision byte on a read of ``ID`` and leaves bit 0, which the 1.1 OR
gate (``eco1_read_data_0_gate``) already sets. Bit 1 needs an OR of its own
next-state net with ``eco1_id_read``: the NOR2 and one inverter of the
cluster nearest ``u_regs.reg_rdata[1]`` make it, and their output goes to
that register's D pin. In the 1.2 layout that cluster is ``spare_c075``,
3.2 um from the register: ``spare_c075_nor`` takes the old next-state net
and ``eco1_id_read``, and ``spare_c075_inv0`` drives the D pin. A byte that
also clears bit 0 (0x12) takes no spare: the D pin of
``u_regs.reg_rdata[0]`` goes back to the next-state net on the OR gate's A
pin.

9.4 Tie-off, clock and scan
---------------------------

Every spare input is tied to a tie cell of its own cluster, never to a rail,
and every spare output is left open. The TIELO net takes the registers' D,
SI, SE and CLK pins, both inverters, the buffer and the XOR2 (13 pins); the
TIEHI net takes both AO22s, the NAND2 and the NOR2 (12 pins). Both nets stay
within the cluster, a few um long.

A spare register's clock pin is tied low. Hanging 238 registers on the
leaves of ``core_clk`` now would load the leaves of the signed-off tree,
move its skew, including that of the port registers, which must stay within
30 ps of the mean arrival, and spend clock power on registers that hold
nothing. A metal change that uses a spare register moves its clock pin from
the tie net to a ``core_clk`` leaf with room under 53 sinks, and that change
is timed with the new sink. The leaf is the one that clocks the registers
that the spare sits between. In a gated pipeline, such as a histogram copy
or an accumulator, that is a gated leaf, so that the new stage loads on the
same enable as its neighbours. An ungated leaf there would reload the stage
on idle cycles and make the pipeline's latency depend on the enable
pattern. Every histogram channel has gated leaves with room at its ends
(for example ``clknet_leaf_2__016825_`` with 11 sinks and
``clknet_leaf_10__016827_`` with 9). A register in ungated logic, such as
the register block, takes the nearest ungated leaf, as the revision 1.1
registers did.

Spare registers are outside the scan chains. An unclocked register cannot
shift, and stitching now would reorder chains and reroute scan nets across
the macro. Until a metal change uses it, a spare register is untestable,
which costs nothing since it drives nothing. The change that uses it also
stitches it: SE goes to the nearest ``scan_en`` buffer net, SI to the scan
output net of the chain register ahead of the nearest chain position, and
its QN to the SI of the register that followed. The longest chain then grows
from 904 to 905 flip-flops, within the 1,000 allowed. The shift simulation
of the changed netlist checks the new order. In shift mode an unused spare
register sees a low clock and a low SE, so it neither shifts nor loads.

9.5 Names
---------

Every spare and tie cell is named ``spare_cNNN_ROLE``, with ``NNN`` the
cluster number in tile order from the south-west corner and ``ROLE`` one of
``reg0``, ``reg1``, ``sel0``, ``sel1``, ``inv0``, ``inv1``, ``nand``,
``nor``, ``xor``, ``buf``, ``tiehi`` and ``tielo``. The tie nets are
``spare_cNNN_one`` and ``spare_cNNN_zero``. A query for ``spare_*`` finds
every spare, and the hand-off set lists each with its master, place and
cluster (``mim_top.spares.txt``).

9.6 ECO and frozen aspects
--------------------------

The 1.2 ECO starts from the rebuilt 1.1 final database, removes the fill,
places the clusters into free sites with every start cell locked (a moved
start cell stops the stage), connects the tie nets, lays the fill again
around the spares, routes the tie nets incrementally and writes DEF, GDS,
netlist, SPEF and the spare list into ``build/mim_top-eco2/final/``. Its
sign-off configuration (``signoff/mim_top-eco2.toml``) has the limits of
``mim_top`` and compares the final layout with the rebuilt 1.1 final layout,
holding ports, pins, pin order, outline, placement, logic, clock tree and the
grid above M7 (M8, M9, V7, V8), with the spares and their tie cells excepted
by name. The goals on the ECO's own figures are derived from this plan before
the run, as given in the following table.

=================  =====  ==================================================
Figure             Bound  Derivation
=================  =====  ==================================================
cells_added        1,428  119 clusters of ten spares and two tie cells
cells_removed      0      fill is not a placed cell
cells_resized      0      no start cell changes
cells_moved        0      every start cell is locked
nets_rerouted      476    the 238 new tie nets, and as many neighbours that
                          the router may rip up beside them
=================  =====  ==================================================

The stages are ``15_spares`` (``eco/spares.tcl``) and ``11_finish``
(``eco/spares_finish.tcl``), built by ``make spares-layout`` in
``build/mim_top-eco2/layout/``. The targets ``spares-timing``,
``spares-route-gate``, ``spares-equiv``, ``spares-check``,
``spares-scan-shift``, ``spares-views``, ``spares-own-checks`` and
``spares-signoff`` rerun the flow's timing, gate, proof, simulation, view
and check targets on that folder with the patched 1.1 sources.

The next release, a metal-only change, is signed off with the base layers
held, so it may use only cells that this revision placed.

10. Revision 1.3 metal-only change
==================================

Revision 1.3 adds ``CTRL[5]`` (``ALARM_MASK``) and reads ``ID`` 0x4D494D13
(the specification, sections 3.9 and 4). The base layers of 1.2 are fixed,
so the change is made in M1 to M7 and their vias with the spares of 1.2
alone. No cell is added, removed, moved or resized, and the fill stays.

10.1 Logic
----------

The mask register holds the mask itself, and its QN carries the
complement. Its next state is built as the other ``CTRL`` bits' is, from
three nets that their AO33 gates already share: the keep select (low when a
write of ``CTRL`` with ``apb_pstrb[0]`` is accepted), its complement, the
write select, and the live reset (low in core reset). The new bit's write
data is ``xfer_wdata[5]``. ``mon_alarm`` takes the complement of the mask's
write select, without the reset, so that it is low in every cycle in which
the mask reads 1 and stays masked through the first cycle of a core reset,
until the interval unit has cleared the ``ALARM`` bits.

The read-back needs one more term in read data bit 5. That bit is the
complement of two products of the read multiplexer, and every ``CTRL`` bit
enters its own bit's product as a factor (CTRL select_n OR bit_n), where
CTRL select_n is the one address-select net that all five ``CTRL`` bits share
in their OR groups. Bit 5 gains that factor with the mask's QN, as an AO22
of a partial product with each of the two, at the input of the product's
AND5 that has the most setup slack, so that the deepest leg of the
multiplexer gains no delay. ``ID`` bit 1 becomes the OR of its old next
state and the ID read of revision 1.1 (``eco1_id_read``), as section 9.3
planned. Bit 0 is set by the 1.1 OR gate already.

10.2 Mapping
------------

The stage finds every net below by query on the rebuilt 1.2 final database
and stops if the structure differs: the five ``CTRL`` bits must share the
keep, write and reset nets on AO33 gates with their own feedback and data
bit, the read select must be the one net common to the five bits' OR
groups, and read data bit 5 must end in an OAI21 whose AO21 input takes an
unshared AND product. The clusters are the nearest to the ``CTRL`` bits'
centroid, to that AND and to read data bit 1. The mapping that the queries
give on the 1.2 layout is listed in the following table.

============================  ======  =================================  =========================
Cell                          Pin     Net                                Function
============================  ======  =================================  =========================
``spare_c076_reg0``           D       ``eco3_alarm_mask_next``           ``ALARM_MASK`` register
                              QN      ``eco3_alarm_mask_n``
                              CLK     ``clknet_leaf_73_core_clk``
                              SE      ``net534`` (scan_en tree)
                              SI      ``eco1_thresh_held_5``
``spare_c076_inv0``           A, Y    ``eco3_alarm_mask_n``,             mask feedback
                                      ``eco3_alarm_mask``
``spare_c076_sel0``           A1, A2  ``_078946_`` (keep),               write select
                                      ``eco3_alarm_mask``
                              B1, B2  ``_078947_`` (write),
                                      ``xfer_wdata[5]``
                              Y       ``eco3_alarm_mask_select``
``spare_c076_nand``           A, B    ``eco3_alarm_mask_select``,        next state, complement
                                      ``net8463`` (live reset)
                              Y       ``eco3_alarm_mask_next_n``
``spare_c076_inv1``           A, Y    ``eco3_alarm_mask_next_n``,        next state
                                      ``eco3_alarm_mask_next``
``spare_c076_nor``            A       ``eco3_alarm_mask_select``         write select, complement
                              B       ``spare_c076_zero`` (low tie)
                              Y       ``eco3_alarm_mask_select_n``
``spare_c076_sel1``           A1, A2  ``_078522_`` (old D of             ``mon_alarm`` mask
                                      ``mon_alarm``),
                                      ``eco3_alarm_mask_select_n``
                              B1      ``spare_c076_zero`` (low tie)
                              B2      ``spare_c076_one`` (high tie)
                              Y       ``eco3_mon_alarm_next``
``u_interval.mon_alarm``      D       ``eco3_mon_alarm_next``            moved from ``_078522_``
``spare_c107_sel0``           A1, B1  ``_073688_`` (partial product)     ``CTRL[5]`` read-back
                              A2      ``_018525_`` (CTRL select_n)
                              B2      ``eco3_alarm_mask_n``
                              Y       ``eco3_read_data_5_product``
``_138933_`` (AND5)           B       ``eco3_read_data_5_product``       moved from ``_073688_``
``spare_c075_nor``            A, B    ``_073633_`` (old D of read        ``ID`` bit 1
                                      data bit 1), ``eco1_id_read``
                              Y       ``eco3_read_data_1_n``
``spare_c075_inv0``           A, Y    ``eco3_read_data_1_n``,            ``ID`` bit 1
                                      ``eco3_read_data_1``
``u_regs.reg_rdata[1]``       D       ``eco3_read_data_1``               moved from ``_073633_``
``u_regs.err_threshold[5]``   SI      ``eco3_alarm_mask_n``              moved from
                                                                         ``eco1_thresh_held_5``
============================  ======  =================================  =========================

Ten spares are used, in three clusters: the register and six gates of
``spare_c076`` (4.5 um from the ``CTRL`` bits' centroid), one AO22 of
``spare_c107`` (3.4 um from the AND5) and the NOR2 and one inverter of
``spare_c075`` (2.8 um from read data bit 1). Every AO22, NAND2 and NOR2 of
1.2 has its inputs on the high tie, so an input that a function needs low
moves to the low tie of its cluster: B of ``spare_c076_nor`` and B1 of
``spare_c076_sel1``, which turns that AO22's second product off and makes
it an AND. Every other input of the used clusters stays on its tie. No
hold or drive cell is planned. The new D paths pass three to five gates,
and the stage reports hold at FF into the mask register's SI and out of
its QN; a short link would take the cluster's BUFx2.

10.3 Clock and scan of the mask register
----------------------------------------

The register block is ungated, so the mask register takes the nearest
ungated leaf of ``core_clk`` with room under the fullest leaf's 53 sinks
(section 9.4). The leaf of ``CTRL[4:0]`` (``clknet_leaf_86_core_clk``)
has 53 already, so the register goes on ``clknet_leaf_73_core_clk``, whose
driver is 7.1 um away and which has 37 sinks, 38 with the mask. A gated leaf
would be wrong here, since ``CTRL`` must take a write in any cycle.

The register joins the chain at the link with the shortest detour between
two registers of its own leaf, so that both new scan hops stay within one
leaf's skew. That link is ``u_regs.thresh_held[5]`` to
``u_regs.err_threshold[5]`` in chain 13, whose length grows from 900 to
901 (at most 1,000). SE comes from the nearest net of the ``scan_en``
buffer tree with SE loads, through buffers only, so it keeps the port's
polarity. The stage writes the chain list with the register in place, and
the shift simulation runs every chain at its new length.

10.4 Frozen aspects and goals
-----------------------------

The sign-off configuration ``signoff/mim_top-eco3.toml`` includes the
locked limits and the bump feed points, takes the patched 1.3 sources and
their synthesized netlist as the design, and compares the final layout
with the rebuilt 1.2 final DEF. It holds ports, pins, pin order, outline,
placement and the base layers (the same cells in the same places, fill
included) and the wires and vias of M8, M9, V7 and V8. Logic and the clock
tree change by design and are not held: the logic is proved against the
1.3 RTL instead. The goals on the change's own figures are derived before
the run, as given in the following table.

=================  =====  ==================================================
Figure             Bound  Derivation
=================  =====  ==================================================
cells_added        0      a metal-only change
cells_removed      0      a metal-only change
cells_resized      0      a metal-only change
cells_moved        0      a metal-only change
nets_rerouted      81     the 27 nets that gain or lose a pin (ten new,
                          twelve of the design, the clock leaf and the
                          scan_en net among them, and five tie nets), and
                          up to two neighbours for each; 1.2 disturbed 0.61
                          a net, but here half the nets are 10 to 60 um
                          long in the register area
=================  =====  ==================================================

The stages are ``16_metal`` (``eco/metal.tcl``), which moves the pins,
destroys the wires of every touched net, routes them incrementally on M1
to M7 and stops if any cell of the base differs, and ``11_finish``
(``eco/metal_finish.tcl``), which writes DEF, GDS, netlist, SPEF and the
spare list with the used spares marked into ``build/mim_top-eco3/final/``.
``make metal-layout`` builds both. The targets ``metal-timing``,
``metal-route-gate``, ``metal-equiv``, ``metal-check``,
``metal-scan-shift``, ``metal-views``, ``metal-own-checks`` and
``metal-signoff`` rerun the flow's timing, gate, proof, simulation, view
and check targets on that folder with the patched 1.3 sources.

11. Revision 1.4 SRAM clock gates
=================================

Revision 1.4 gates each port clock of the eight histogram SRAMs by that
port's own enable (the specification, section 5), as an ECO on the routed
1.3 database. The function, ports, pins, outline and every placed cell of
1.3 stay. Gates, clock buffers and hold cells are added on free sites, the
nets that they touch are routed again on M1 to M7, and the fill is redone
in the sites that they take.

11.1 Expected power and drop
----------------------------

With its port clocks gated, a histogram SRAM view is expected to draw
0.24 mW on the sign-off workload instead of 7.72 mW, because its read and
write enables are high in only 1.2% to 1.7% of cycles (run power-01). The
limits' 1.2 mW stays on each SRAM, and the gates, pin buffers and hold
cells add 0.03 mW, so the macro is expected at 130.6 mW at TT, and the
power goal of section 11.5 is 133.2 mW. The drop was solved on the routed
1.3 grid, fed at the bumps, at the powers of 1.3 and 1.4, and the expected
drop at each pin is sign-off's 1.3 drop there plus the change between the
two solves. The worst point of each rail then lies at a port buffer on the
south edge, where that change is under 0.1 mV. The views are typical-only,
so these figures are estimates. The parts of the power are given in the
following table, in mW.

========================================  ========  ============
Load                                      1.3       1.4 expected
========================================  ========  ============
8 fakeregfile_128x64, view and limits     71.34     11.53
8 fakeram7_64x256, view and limits        59.99     59.99
Clock tree cells, gates and pin buffers   8.25      8.28
Registers                                 26.44     26.44
Combinational logic and hold cells        24.38     24.38
Total                                     190.40    130.62
========================================  ========  ============

The drop of each rail is given in the following table.

=====  ===============  ===============  ==================  ====================
Rail   1.3, sign-off    1.4 expected     Headroom to 21 mV   Worst point of 1.4
=====  ===============  ===============  ==================  ====================
VDD    14.6 mV, 2.09%   14.6 mV, 2.09%   6.4 mV              (163.4, 1.35) um
VSS    17.5 mV, 2.50%   16.9 mV, 2.42%   4.1 mV              (161.8, 1.6) um
=====  ===============  ===============  ==================  ====================

No further recovery that an ECO can make without moving or resizing a
placed cell is worth its cost (run power-01, section 6). Gating the
registers whose data rarely change, the only candidate above 1% of the
expected power, saves at most 2.2 mW with the enables that the netlist
already has, and takes 39 or more gates, 914 clock pins moved off their
leaves and hold repair on their paths. The line-buffer SRAMs are enabled in
98.9% of cycles, so gating their clocks saves 0.21 mW net, and a Vt swap
saves 0.19 mW of leakage but resizes cells.

11.2 Gates and buffers
----------------------

Each port gets an ``ICGx1_ASAP7_75t_L`` named after the wrapper instance
of the 1.4 RTL (``g_copy[N].u_hist_copy.u_hist_sram.u_read_cg.u_icg`` and
``u_write_cg.u_icg``), so that the netlist and the layout name it alike.
Its CLK takes the leaf net that drives the SRAM's two clock pins in 1.3
(``sram_clk*``, the net of the SRAM branch's receiver buffer, section 4.2),
its ENA the net at the SRAM's ``ren_in`` or ``wen_in``, and its SE the
``scan_en`` net of the copy's data clock gate. The gate cannot drive the
SRAM's 25 fF clock pin itself: at that load ICGx1 has about 270 ps of slew
at SS and ICGx4 about 140 ps, against the 60 ps limit. A
``BUFx12f_ASAP7_75t_L`` (``sram_gclk_buffer_cN_read``, ``_write``) beside
the pin therefore drives the pin from the gate. The cells to add and the
nets that the change touches are given in the following table.

=====================================  =====  ================================================
Item                                   Count  Bound and derivation
=====================================  =====  ================================================
Port clock gates (ICGx1)               16     two ports of eight SRAMs
Pin clock buffers (BUFx12f)            16     one a gate
Hold cells at SRAM inputs              120    the inputs left under +5 ps at FF by the later
                                              SRAM clock (about 100, section 11.4), one cell
                                              each and a few in series
Nets that gain or lose a pin           63     8 leaves, 16 enable nets, 7 ``scan_en`` nets and
                                              32 new clock nets
Nets split by hold cells               240    each hold cell's input net and its own new net
Cells added (goal)                     152    16 + 16 + 120
Nets rerouted (goal)                   303    63 + 240
=====================================  =====  ================================================

The gates and buffers are placed by the detailed placer on the free sites
nearest their targets, the gate at the leaf's receiver buffer and the clock
buffer between it and the SRAM's pins, with every cell of 1.3 locked. The
cells inside a histogram channel join the channel's fence group, as every
cell there does. The spares of 1.2 stay unused and on their ties, and the
spare check must pass on the 1.4 layout.

11.3 Insertion delay and slew
-----------------------------

The gate's clock input is a 2 fF load in place of the 25 fF pin, so the
receiver buffer speeds up by about as much as the gate takes. The gate and
the BUFx12f then add about 44 ps at SS and 19 ps at FF to the SRAM clock
pins, which arrive at 360 to 388 ps at SS and 188 to 206 ps at FF in 1.3.
The expected slew is about 38 ps at the gate's output and 26 ps at the
SRAM pin at SS, within the 48 ps aim of the tree. These figures come from
the stage script's first pass on a scratch copy of the rebuilt 1.3
database with the flow's extraction (run eco-04, trial 2). A BUFx6f at the
pin gave 57.4 ps of slew there (trial 1) and was not taken.

11.4 SRAM paths
---------------

The later SRAM clock helps every path into the SRAM at SS and takes from
every path out of it. The expected slacks of the flow's extraction are
given in the following table.

=============================================  ================  ================
Path                                           1.3 (ps)          1.4 expected (ps)
=============================================  ================  ================
Read data into ``fetch_data``, setup at SS     +422.2            about +378
Inputs into the SRAM, setup at SS              +48.6             about +92
Enables into the SRAM, setup at SS             +194.5            about +238
Enables into the gates, setup at SS            --                above +150
Inputs into the SRAM, hold at FF               +15.5             -7.5 before repair,
                                                                 +5 or more after
=============================================  ================  ================

The gate's enable is checked at the gate's own clock, which is about 40 ps
earlier than the SRAM's pin at SS, so its setup slack is that of the SRAM
enable less the insertion of the gate and buffer, and its hold at FF is
about 19 ps better than the SRAM enable's. Hold at the SRAM inputs is
repaired on the inputs under +5 ps at FF alone, with every other net and
cell held. The shift mode opens every gate, so its SRAM paths have the same
clock and the same repair.

11.5 Frozen aspects and goals
-----------------------------

The sign-off configuration ``signoff/mim_top-eco4.toml`` includes the
locked limits and the bump feed points, takes the patched 1.4 sources and
their synthesized netlist as the design, and compares the final layout
with the rebuilt 1.3 final DEF. It holds ports, pins, pin order, outline,
placement, the clock tree and the wires and vias of M8, M9, V7 and V8. Its
``except`` names the 16 gates and the 16 clock buffers, which join the tree,
and the eight histogram SRAMs, whose clock pins move from the leaf's
receiver buffer to their own buffers, since the frozen check names a
changed clock connection by its sink. The hold cells sit on data nets
alone and need no entry. The goals are those of section 11.2, with
0 cells removed, resized and moved, and ``power_mw`` at most the expected
power of section 11.1 with 2% margin.

11.6 Stages
-----------

The stages are ``17_sram_gates`` (``eco/sram_gates.tcl``), which finds
each SRAM's clock leaf, enables and ``scan_en`` net by query and stops if
the structure differs, adds and places the gates and buffers, destroys the
wires of every touched net and routes them incrementally;
``18_sram_hold`` (``eco/sram_hold.tcl``), which repairs hold at FF on the
SRAM inputs under +5 ps; and ``11_finish`` (``eco/sram_gates_finish.tcl``),
which fills the free sites and writes DEF, GDS, netlist and SPEF into
``build/mim_top-eco4/final/``. Each stage stops if a cell of 1.3 moved,
was removed or changed its master. ``eco/sram_gates_report.tcl`` writes
the clock arrival and slew of every SRAM clock pin and gate, with the
slacks of the paths that they clock, beside the same table of 1.3 that the
first stage writes. ``make gates-layout`` builds the stages, and the
targets ``gates-timing``, ``gates-route-gate``, ``gates-equiv``,
``gates-check``, ``gates-scan-shift``, ``gates-views``,
``gates-own-checks`` and ``gates-signoff`` rerun the flow's timing, gate,
proof, simulation, view and check targets on that folder with the patched
1.4 sources.

11.7 Result
-----------

The stages met the plan (run eco-04, and its whole sign-off signoff-09):
16 gates, 16 pin buffers and 106 hold cells added against the bound of
152, no cell of 1.3 moved, removed or resized, and 281 nets rerouted
against 303, of which 11 are neighbours that the router moved. The SRAM
clock pins arrive 44 ps later at SS and 19 ps later at FF with 26 ps of
slew, the gates' enables have +158.9 ps of setup at SS and +78.5 ps of
hold at FF, and the read data reach ``fetch_data`` with +378.2 ps. The
hold stage left every SRAM input at +5.0 ps or more in the flow, and the
sign-off reads the worst at +2.6 ps. Power at TT is 130.4 mW against the
130.6 mW expected, and the drop 2.09% on VDD and 2.42% on VSS, as
expected.

12. Revision 2.0, the 1.5 GHz grade
===================================

Revision 2.0 is a second speed grade of the macro for the chip's faster
part, with ``core_clk`` at 666 ps (1.5 GHz) at SS, 0.63 V, 100 C with 5%
OCV and hold met at FF. It has the function of revision 1.4, the outline of
246.834 by 176.31 um, every signal pin of 1.4 (name, layer, shape, place
and order) and the M9 supply straps of 1.4, so that the chip's floorplan,
bumps and abstract take either grade in the same place. It is laid out anew
from RTL, not by ECO. The uncertainties, port budgets, ``pclk``, the shift
mode, the Vt mix, the drop limit, the layers and the reserved M7 tracks are
those of sections 1 to 7.

12.1 Period budget
------------------

The budget of one ``core_clk`` cycle at SS is given in the following table
for a path between registers of one lane group, such as the chord of a
bit-metric unit, and for a path across the block, such as the last level
sum. The clock-to-output is that of ``SDFHx1`` at the placement's slews with
the late derate, and the setup that of the capture register. The uncommon
part of the tree is the part that OCV charges, 5% late on the launch and 5%
early on the capture: the last two stages (about 60 ps) for registers of
one leaf cluster or its neighbour, and about 270 ps below the common
trunk for registers in different lane groups. The 1.4 tree has a mean
register insertion of 400.5 ps at SS without derates and a register skew
of 41.4 ps (section 4.2, run clock-tree-02), which the across-block column
charges in full. Times are in ps.

====================================  ==============  ==============
Item                                  Within a group  Across the block
====================================  ==============  ==============
Period                                666             666
Setup uncertainty                     21              21
Clock to output, late derate          63              63
Setup of the capture register         30              30
Clock OCV on the uncommon tree        6               27
Skew at the registers                 14              41
Data path at the late derate          532             484
Logic and wire without the derate     507             461
Same at 709 ps                        548             502
====================================  ==============  ==============

The grade therefore leaves about 41 ps less for logic and wire than 1.4 in
every class. Hold is judged at FF with 8 ps of uncertainty and the 5% OCV,
and is unchanged in kind from 1.4: the tree, the early SRAM branch and the
hold cells at the SRAM inputs are built the same way.

12.2 Trial
----------

The 1.4 RTL (the 1.0 sources with the 1.1, 1.3 and 1.4 patches) was
synthesized and placed at 666 ps with scan flops, clock gates, OCV and
uncertainty in, in its own folder (``make grade-place GRADE_TRIAL=1``, run
trial-2.0), and then taken through the tree and global routing to see what
repair recovers. Synthesis with the leak price of 1.x gave 30.0% SLVT and
was refused by the 28% check of the synthesis script. A leak price of 0.16
gives 84,911 cells, 25,626 um2 with the SRAMs' 14,696 um2 and 20.9% SLVT
(against 80,446 cells, 25,215 um2 and 23.5% for 1.4 at 709 ps), and after
scan fills the 1.4 outline to a starting utilization of 63.4%. The worst
path of each class at placement is given in the following table, with the
ideal clock of the placement stage. Logic is the sum of the cell delays
after the launch register and wire that of the net delays; the launch
register's clock to output, the capture register's setup, the derates and
the uncertainty make up the rest of the cycle, and differ from class to
class with the cells at the ends of the path.

============================  ========  ======  =====  =====  ==========================================
Class                         Slack ps  Levels  Logic  Wire   Fix and expected gain
============================  ========  ======  =====  =====  ==========================================
Bit metric (step to metric)   -38.1     16      504.6  19.0   none in RTL; one unit's two registers lay
                                                              58 um apart, the rest of the class is at
                                                              +10 to +17 ps; repair after the tree
Level sums (group partial)    -5.5      12      482.7  3.8    none; repair after the tree
Histogram fetch select        +18.5     13      533.0  12.5   none
Accumulator loop              +18.8     16      485.5  18.1   none
APB read multiplexer          +64.9     11      493.8  31.0   none
============================  ========  ======  =====  =====  ==========================================

Synthesis at 666 ps maps the chord of the bit metric in 16 levels, where
at 709 ps it took 18 to 22 levels and 575 to 611 ps, so the class that
limits 1.4 is shorter in the grade before any change. After the tree the
trial had +3.2 ps of setup at SS and +5.1 ps of hold at FF, and after
global routing +1.5 ps and +5.8 ps, with 3 to 7 overflowing gcell edges
and a register mean of 381.9 ps at SS. No class needs RTL restructuring,
floorplan change or useful skew, and none is planned. The cost is SLVT:
repair took the share from 20.9% to 25.6% at global routing, against the
28% cap, so the grade is closed with the 1.4 tree (skew limit 25 ps) and
the Vt mix is the figure watched at every stage. The first complete layout
with the leak price of 0.16 ended at 27.5% (run layout-2.0-02), and one
with 0.25, which maps 16.9% of the 84,278 cells to SLVT (25,596 um2 with
the SRAMs), ended at 26.9% with 3 ps more setup slack (run layout-2.0-03),
so the grade takes 0.25. Its layout of release 2.0 ended at 25.4% of the
standard cells, spares apart, by the project's cell check (run
layout-2.0-04).

The worst path of each class on that final layout is given in the
following table, from the flow's timing of the routed layout at SS with
the tree, OCV and uncertainty in, and from the sign-off where it reports
the class (run signoff-10).

====================================  ========  ======  =====  =====  ========
Class                                 Slack ps  Levels  Logic  Wire   From
====================================  ========  ======  =====  =====  ========
Bit metric (step to metric)           +10.5     19      452.6  46.0   flow
Corrected-bit input (355 ps)          +9.0      0       --     13.6   sign-off
Level sums (group partial)            +21.2     13      443.5  57.6   flow
Accumulator (level sum to total)      +24.2     14      446.7  37.9   flow
Accumulator loops                     +48.7     --      --     --     flow
Histogram loops (fetch select)        +79.5     --      --     --     flow
Monitor outputs (320 ps)              +176.5    --      --     --     sign-off
Hold at FF, every path                +8.7      --      --     --     sign-off
====================================  ========  ======  =====  =====  ========

Paths into the SRAMs on the early branch and the gate enables of the
histogram SRAM port gates are inside the sign-off's slack of +9.0 ps, and
the project's clock check judges the early branch at both corners (section
4.2). No class needed an RTL change.

12.3 Changes from 1.4
---------------------

The grade's sources are the 1.4 sources with the 2.0 RTL patch, which
keeps the core-reset window through an APB reset (the specification,
section 5, and the design review). The layout scripts are those of 1.x,
copied into the grade's folder and patched there, so the scripts of the
released layouts stay as they are. The changes are given in the following
table.

===========================  ===============================================================
Stage                        Change in the grade
===========================  ===============================================================
Synthesis                    leak price 0.25 in place of 0.1
Floorplan                    starting utilization within 2 points of 62%, for the 1.4 outline
Pins                         every signal pin of 1.4 from a table generated from the 1.4
                             final DEF (``flow/pins-1.4.tsv``, ``make pin-table``)
Clock tree                   the 16 histogram SRAM port clock gates of the RTL join the
                             early SRAM branch at their clock pins, and a BUFx12f after each
                             drives the SRAM pin; a driver of a clock pin within 5 ps of
                             the 60 ps limit is taken one size up
Spare cells                  placed by a stage between the tree and global routing, with
                             the cluster, tie-off and reach rules of 1.2 (section 9)
Loop report                  timed over the grade's period
===========================  ===============================================================

The power grid, the macro placement, the bands and the reserved M7 tracks
are those of 1.4. The M9 straps and their feed points are therefore those
of 1.4.

12.4 Power and drop
-------------------

Every dynamic part of the power rises with the clock, by 709/666, since
the workload runs the same cycles at the grade's period. The limits put
3.73 mW on each 64x256 and 1.28 mW on each 128x64 in place of 3.5 and 1.2.
About 5.5% more cells and the higher SLVT share add about 1 mW. The
expected power at TT on the sign-off workload is given in the following
table, in mW, from the parts of the 1.4 sign-off (run signoff-09).

========================================  ========  ============
Load                                      1.4       2.0 expected
========================================  ========  ============
8 fakeregfile_128x64, view and limits     11.53     12.29
8 fakeram7_64x256, view and limits        59.99     63.90
Clock tree cells, gates and pin buffers   8.01      8.53
Registers                                 26.44     28.15
Combinational logic and hold cells        24.38     26.96
Total                                     130.35    139.83
========================================  ========  ============

The power goal of the grade's configuration is therefore 142.6 mW, the
expected figure with 2%, which is below the grade's ceiling of 150 mW. The
drop scales with the power on the same grid, and the worst point of each
rail stays on the south-edge strip, where the north-south current flows on
M9 and M5. The expected drop is given in the following table, against the
21 mV (3%) of each rail.

=====  ===============  ===============  ==================  ==================
Rail   1.4, sign-off    2.0 expected     Chip's share, 1.4   Chip's share, 2.0
=====  ===============  ===============  ==================  ==================
VDD    14.6 mV, 2.09%   15.7 mV, 2.24%   6.4 mV              5.3 mV
VSS    16.9 mV, 2.42%   18.2 mV, 2.60%   4.1 mV              2.8 mV
=====  ===============  ===============  ==================  ==================

With M9 kept for the drop-in and M8 running east-west, the grid below M9
can win little on that strip: M5 already carries the strip's share at a
5.4 um pitch, and wider M5 straps would take tracks from M5, the first
layer of the signal congestion. The grid is kept, and the integration
datasheet states the smaller share that the grade leaves to the chip.

12.5 Loops, ports and spares
----------------------------

The accumulator and histogram loops had at least +69 ps at 709 ps in 1.4
(the loop report), so they are expected at about +26 ps at 666 ps without
an exception, and the loop report is made again at the grade's period. On
the final layout the worst loop has +48.7 ps (``u_total_error_acc``), the
worst histogram loop +79.5 ps, and every loop is timed over one 666 ps
cycle with no exception (``make grade-timing``, run layout-2.0-04).
The port budgets are those of 1.41 GHz, so a port path loses the 43 ps of
the period on its register side: the LLR and corrected-bit registers sit
at the edges and keep their margin, and the two monitor outputs are
registered at the west edge with one cell to the pin. The spare cells
follow section 9, 1% to 2% of the cells with every register and SRAM pin
within 25 um of a cluster.

12.6 Drop-in
------------

The grade's sign-off configuration freezes the ports, pin shapes, pin
order, outline and the M9 wires against the rebuilt 1.4 final DEF. The
project's drop-in check (``make check-dropin``) compares the grade's
abstract and final DEF with those of 1.4: the outline, every signal pin's
direction, layer, shape and place in both views, the order of the pins
along each edge, the supply pins, the M9 straps and their vias to M8, and
the M7 obstructions of the abstract. It was seen to fail on a copy of the
1.4 views with one pin moved by three tracks (``make check-dropin-bad``)
and on a copy of the 1.4 DEF with one VDD strap of M9 moved by 4 um
(``make check-dropin-bad-strap``), each with only the expected
differences.

12.7 Result
-----------

The grade signs off at 666 ps (run signoff-10): setup +9.0 ps at SS and
hold +8.7 ps at FF in the functional mode, +101.2 ps and +8.7 ps in shift,
no router, DRC or LVS violation, and the frozen 1.4 ports, pins, pin order,
outline and M9 unchanged. Power at TT is 138.5 mW against the 139.8 mW
expected, and the drop 1.94% on VDD and 2.70% on VSS, which leaves the chip
7.4 mV and 2.1 mV of the 21 mV. VSS is 0.7 mV over the plan's scaling from
1.4, at a port buffer on the south edge, where the plan put the worst
point. The SLVT share is 25.4% of the routed standard cells, spares apart,
and the spare cells are 1.28% with the worst reach 24.19 um.

13. Revision 2.1
================

Revision 2.1 is the grade with one RTL change in the burst unit: the run
left open by a beat is used only when that beat is tracked, so that
tracking starts with the first beat of the first interval when ``ACC_EN``
rises (the specification, section 3.6). It adds three registers a
polarization (``acc_en_last``, ``hist_en_last``, ``carry_kept``) and a
gate in front of the carried run, and the burst alarm takes a long run by
the same rule. The period budget, floorplan, pins, grid, tree, spare stage
and constraints are those of section 12. It is laid out anew, from RTL, by
the grade's flow with two changes in ``flow/rev-2.1-flow.patch``, given in
the following table.

==================  ===========================================================
Stage               Change in 2.1
==================  ===========================================================
Global route        setup repair sizes and buffers but swaps no threshold
                    voltage
Routed ECO          20% of the slew limit kept in hand, in place of 10%
==================  ===========================================================

The global-route repair sizes every cell again when any endpoint misses,
for slack and area together. For a miss of 3.3 ps at one endpoint it moved
9,252 cells to another threshold and the SLVT share from 25.2% to 28.5%
(run layout-2.1-02), and without threshold swaps it met that endpoint by
sizing and buffering, at 24.4% (run layout-2.1-03). The sign-off's
extraction read 17% more slew than the flow's on a 107 um net from an LLR
port buffer to its capture register (324.7 ps against the 320 ps limit,
run signoff-12), so the routed ECO keeps 20% of the slew limit.

The new gate puts ``CTRL.ACC_EN``, from the register file, in front of
the carried run's adder in the same cycle. On the final layout the worst
path from ``u_regs.ctrl[0]`` into the burst units has +52.1 ps at SS, to
``short2_beat``, on the sign-off's parasitics (run signoff-13), and no path
of the units is among the block's worst.

The grade signs off at 666 ps (run signoff-13): setup +8.7 ps at SS (the
corrected-bit input ``cb_data[88]`` at its 355 ps budget) and hold +4.8 ps
at FF (a histogram SRAM input) in the functional mode, +94.5 ps and
+7.3 ps in shift, no router, DRC or LVS violation, and the frozen 1.4
ports, pins, pin order, outline and M9 unchanged. Power at TT is 141.1 mW
against the goal of 142.6 mW, 2.6 mW above 2.0, and the drop is 2.26% on
VDD and 2.87% on VSS, which leaves the chip 5.2 mV and 0.9 mV of the 21 mV,
both at LLR port buffers on the south edge. The SLVT share is 24.5% of the
routed standard cells, spares apart, the spare cells are 1.28% (1,210 in
121 clusters) with the worst reach 23.43 um, and the worst loop has
+69.3 ps over one cycle.
