.. ===========================================================================
.. integration.rst
.. Integration datasheet of the mim_top macro
.. ===========================================================================

===================================
Jonesboro-MIM integration datasheet
===================================

``mim_top`` is the MI and BER monitor of one line channel, hardened as one
flat ASAP7 macro and placed twice on the chip. It holds 90,034 standard cells
and 16 SRAMs, runs ``core_clk`` at 1.41 GHz (709 ps) and ``pclk`` at 250 MHz,
and takes its supply from bumps on its own M9 straps. The layout is that of
run route-04 (commit 4907f70), and the whole sign-off of that layout,
signoff-02, passed. Every figure below names the run it comes from. Figures
of route-04 and clock-tree-01 were taken on the layout of commit 4907f70.

1. Views
========

The chip receives the views of the following table. They are built, not
committed, and ``make handoff`` collects them in ``build/mim_top/handoff/``.

=========================  ==================================================
File                       Contents
=========================  ==================================================
``mim_top.gds``            Full layout with the library's cell layouts, the
                           SRAMs as empty cells
``mim_top.lef``            Abstract: outline, signal pins, M9 supply pins,
                           obstructions, the reserved M7 tracks open
``mim_top_func_ss.lib``    Functional mode timing at SS (0.63 V, 100 C)
``mim_top_func_tt.lib``    Functional mode timing at TT (0.7 V, 25 C)
``mim_top_func_ff.lib``    Functional mode timing at FF (0.77 V, 0 C)
``mim_top_shift_ss.lib``   Scan shift timing at SS
``mim_top_shift_tt.lib``   Scan shift timing at TT
``mim_top_shift_ff.lib``   Scan shift timing at FF
``mim_top.v``              Routed netlist without fill and tap cells
``mim_top.spef``           Parasitics of the routed layout, for every corner
``mim_top.func.sdc``       Functional constraints as the layout was timed
``mim_top.shift.sdc``      Shift constraints as the layout was timed
``loops.rpt``              Timing of the accumulator and histogram loops
``MANIFEST``               Each file with its size and SHA-256, the commit,
                           whether the work tree was clean, and the run
=========================  ==================================================

``make views`` writes the abstract and the timing views from the finished
layout and reads each one back. ``make handoff`` builds whatever is missing
from a clean checkout (layout, views) and then copies the files. The kit has
one set of extraction rules, so one SPEF serves every corner. The SRAMs have
typical views only and serve every corner with a 10% derate (section 10).

In the timing views the reset inputs ``core_rst_n`` and ``presetn`` are
asynchronous inputs with no setup or hold check, since each drives only the
first stage of its own two-stage synchronizer.

2. Outline and placement
========================

2.1 Outline
-----------

The outline of run route-04 is given in the following table.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Size                            246.834 x 176.310 um (43,519.6 um2)
Aspect                          1.400:1, long edges north and south
Core                            1.08 um inside the outline on every side
Pins                            North, south and west edges, none east
Layers used                     M1 to M7 for cells and signals, M8 and M9
                                for supply
==============================  ==========================================

2.2 Orientations
----------------

The macro can be placed in N (R0) or FS (mirrored about the x axis). The
rotated orientations would turn the layers off their preferred direction
and the reserved M7 tracks to horizontal, so they are not legal. FN and S are
not legal either, because the outline width of 246.834 um puts the mirrored
M5 pin grid and the mirrored M7 track grid on different phases, and no
origin lands both on the chip's tracks.

The origin must put the block's tracks on the chip's. With the chip's tracks
at the platform's offsets from a die origin at (0, 0), the lower-left corner
of the placed outline lies on the grid of the following table.

=============  ====================================  =====================
Orientation    x                                     y
=============  ====================================  =====================
N              multiple of 0.192 um (M5 and M7)      multiple of 0.048 um
FS             multiple of 0.192 um                  0.018 um above a
                                                     multiple of 0.048 um
=============  ====================================  =====================

FS moves the LLR bus to the north edge and the corrected bits to the south.
Note that the abstract carries no SYMMETRY statement, so a placer that reads
it keeps N unless the chip allows FS itself.

2.3 Halo
--------

The chip places no standard cell within 2.16 um (eight 0.27 um rows) of the
outline on any side, the same halo that the block keeps around its own SRAMs.
The chip's rows then end clear of the edge pins, and each pin can be reached
on its own layer and taken down outside the outline. The block needs no more
room than that, because its own cells start 1.08 um inside the outline. The
halo has not been tried in a chip layout.

3. Pins
=======

All 1,284 signal pins are rectangles of 24 x 84 nm on the outline, 96 nm apart
within a group, placed by edge as in the following table (route-04). North
and south positions are x, west positions are y.

=====  =================================  =====  ======================================
Edge   Ports                              Layer  Position (um)
=====  =================================  =====  ======================================
South  ``llr_data[1023:0]``               M5     6.252 to 240.588, 64 per lane, lane 0
                                                 at the west from 6.252 to 12.300
South  ``llr_valid``                      M5     121.452
North  ``cb_data[127:0]``                 M5     11.628 to 235.212, 8 per lane, lane 0
                                                 at the west from 11.628 to 12.300
North  ``core_clk``                       M5     121.932
North  ``core_rst_n``                     M5     122.028
North  ``cb_valid``, ``cb_frame``         M5     125.004, 125.100
West   ``scan_in[k]``, ``scan_out[k]``    M4     9.132 to 167.244, one pair at each of
       k < 16                                    16 stripes, chain 0 at the south
West   ``scan_in[16]``, ``scan_out[16]``  M4     147.084, 147.180
West   ``scan_en``                        M4     147.276
West   ``mon_alarm``,                     M4     147.372, 147.468
       ``mon_interval_done``
West   ``presetn``, ``pclk``              M4     147.564, 147.660
West   ``apb_psel``, ``apb_penable``,     M4     147.756 to 147.948
       ``apb_pwrite``
West   ``apb_paddr``, ``apb_pstrb``,      M4     148.044 to 149.772
       ``apb_pprot``
West   ``apb_pwdata``                     M4     149.868 to 152.844
West   ``apb_prdata``                     M4     152.940 to 155.916
West   ``apb_pready``, ``apb_pslverr``    M4     156.012, 156.108
=====  =================================  =====  ======================================

Every input enters a port buffer and every output leaves one, so each pin
presents one buffer pin to the chip.

4. Reserved M7 tracks
=====================

One M7 track in three is kept free over the whole macro for the chip's
buses. The M7 tracks lie at x = 0.016 + 0.064 k um, and the reserved ones are
those with k a multiple of 3, which gives 1,286 tracks at x = 0.016 + 0.192 j
um (j = 0 to 1,285), every one free over the full height (route-04). No power
shape of the block touches them.

In the abstract each reserved track is a slot of 96 nm in the M7 obstruction,
which is a 32 nm wire with one 32 nm spacing on either side. The block's own
M7 wires run next to the slot at exactly that spacing. A crossing bus of the
chip therefore runs north to south on the reserved tracks at the minimum M7
width of 32 nm, straight over the macro, and changes layer only outside the
outline and halo, since M6 and below are obstructed inside it. The slot of
the first track is clipped to 64 nm by the west edge. The 1,286 tracks give
5.2 crossing wires a micron of macro width.

No track is reserved for east to west crossings. The abstract leaves M8 open
between the block's M8 straps, but no chip wire there has been checked
against the block.

5. Power
========

5.1 Hookup
----------

VDD and VSS are pins on the block's M9 straps, and the chip joins each rail
there. The straps are given in the following table (route-04).

=====  ==============================  =====  ==========  =================
Net    Strap centres x (um)            Count  Width (um)  y (um)
=====  ==============================  =====  ==========  =================
VSS    3.08 + 8 k, k = 0 to 30         31     1.6         1.071 to 175.239
VDD    7.08 + 8 k, k = 0 to 29         30     1.6         1.071 to 175.239
=====  ==============================  =====  ==========  =================

The block's grid runs M9 to M8 to M6 to M5 and down to the cell rails, and
M8 and M9 carry no signal. The chip routes no signal on M9 over the macro.

5.2 Bumps assumed for static drop
---------------------------------

The flow's drop analysis feeds the block from the bump footprint of the
following table, counted from the lower-left corner of the outline in N. Each bump
feeds the M9 straps under its whole pad, which covers two straps of its net.

=====  ================================  =====  ======  ============
Rail   Bump centres (um)                 Count  Pitch   Pad
=====  ================================  =====  ======  ============
VDD    (25 + 50 i, 25 + 50 j)            20     50 um   16 x 16 um
VSS    (50 + 50 i, 50 + 50 j)            12     50 um   16 x 16 um
=====  ================================  =====  ======  ============

A chip bump array with another pitch, pad or offset against the macro moves
the worst drop, which must then be solved again.

5.3 Static drop budget
----------------------

The drop limit of 3% of 0.7 V (21 mV) holds from the chip's supply to every
cell, so the drop of the chip's grid and package up to the bumps and the
drop of the block add. The figures of the block are given in the following
table.

================================================  =======  =======  ==========
Case                                              VDD      VSS      Run
================================================  =======  =======  ==========
Placed grid, 98 mW budget, bumps of 5.2           0.89%    1.38%    route-04
Routed layout, 190.2 mW at TT, fed along every    2.05%    2.10%    signoff-02
M9 pin
================================================  =======  =======  ==========

The macro takes 2.10% at the sign-off power, which leaves the chip 0.90%
(6.3 mV) on each rail. The sign-off run fed each rail along all of its M9
pins, because its configuration names no bump points, so that figure leaves
out the spread from the bumps along M9. The bump-fed drop at 190.2 mW has not
been solved. Scaled from the placed case by power, it would be about 1.7% on
VDD and 2.7% on VSS, which leaves the chip only 0.3%. Both power figures rest
on typical-only SRAM views (section 10).

6. Clocks
=========

The insertion delay of each clock, from its port to the rising edge at the
sinks, is given in the following table. It was generated by ``make
clock-report`` (run clock-tree-01) on the layout of run route-04, without
derates and with the constraints' BUFx4 driver on the port. Times are in ps.
The physical design datasheet, section 4, gives the same figures with 5% OCV
and the structure of the trees.

========  ================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Clock     Sinks             SS                   TT                   FF
--------  ----------------  -------------------  -------------------  -------------------
\         \                 Min    Mean   Max    Min    Mean   Max    Min    Mean   Max
========  ================  =====  =====  =====  =====  =====  =====  =====  =====  =====
core_clk  14,167 registers  377.2  387.9  400.1  280.7  289.4  299.9  220.8  232.6  243.1
core_clk  24 SRAM pins      313.6  335.6  348.4  234.1  249.8  259.1  187.8  200.2  207.3
pclk      92 registers      65.1   65.4   65.7   49.1   49.4   49.8   39.9   40.3   40.7
========  ================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The SRAM clock pins are ``clk`` of each fakeram7_64x256 and ``rclk`` and
``wclk`` of each fakeregfile_128x64, clocked early on purpose. The port
budgets of section 7 are counted from the mean register arrival, so the chip
balances its launching and capturing registers against the macro's clock
port with the mean register insertion delay as the latency of that port.

7. Port budgets
===============

The block was closed to the budgets of the following table, in both the flow
and sign-off. Each delay is counted from the clock edge at the mean arrival
of the block's registers, not at the clock port. Every input is driven by a
BUFx4_ASAP7_75t_L, and every output is loaded with 5 fF.

======================  =====  ========  ==========  ===========  =============
Ports                   Mode   Clock     Period      Input delay  Output delay
                                         (ps)        min, max     min, max
                                                     (ps)         (ps)
======================  =====  ========  ==========  ===========  =============
``llr_*``               func   core_clk  709         0, 285       --
``cb_*``                func   core_clk  709         0, 355       --
``mon_*``               func   core_clk  709         --           0, 320
``apb_*``               func   pclk      4,000       0, 1,600     0, 1,600
``scan_in[15:0]``,      shift  core_clk  5,000       0, 1,000     0, 1,000
``scan_out[15:0]``
``scan_in[16]``,        shift  pclk      5,000       0, 1,000     0, 1,000
``scan_out[16]``
``scan_en``             shift  both      5,000       0, 1,000     --
======================  =====  ========  ==========  ===========  =============

The clock uncertainty and derates are given in the following table.

======================================  ===================================
Item                                    Value
======================================  ===================================
core_clk uncertainty, setup and hold    21 ps, 8 ps
pclk uncertainty, setup and hold        120 ps, 8 ps
On-chip variation, cells and nets       5% (early 0.95, late 1.05)
SRAM cell delays                        10% (early 0.90, late 1.10)
Clock slew, every pin of both trees     60 ps at most
======================================  ===================================

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode.
Each reset input is bounded to 709 ps from its pin to the first stage of its
synchronizer, with no hold check. Every signal between the two clocks
crosses inside the block through synchronizers or held fields, bounded to
709 ps, so the chip sees no path between ``core_clk`` and ``pclk``.

8. Resets
=========

Both resets are asynchronous and active low. Each drives only its own
two-stage synchronizer, and every flip-flop resets synchronously from the
synchronized reset. The minimum lengths of the specification, section 5, are
given in the following table, with the times that they give at the
functional and shift rates.

==============  ==============================  ==========  ==========
Reset           Minimum length                  Function    Shift
==============  ==============================  ==========  ==========
``core_rst_n``  32 core_clk and 4 pclk cycles,  22.7 ns     160 ns
                whichever is longer
``presetn``     4 pclk and 8 core_clk cycles,   16 ns       40 ns
                whichever is longer
==============  ==============================  ==========  ==========

The clock of each reset must run while the reset is asserted, and the length
is counted in both clocks. No order between the two resets is required. Each
may be asserted and released alone or together with the other. After
``core_rst_n`` rises, an APB transfer whose access phase is sampled at the
fourth ``pclk`` edge or earlier ends with ``apb_pslverr``, one at the fifth
edge may end either way, and one at the sixth edge or later completes
normally. A transfer that starts in the first cycles after ``presetn`` rises
is held with ``apb_pready`` low until the APB side leaves reset. The
histogram SRAMs are not cleared by either reset, so software writes
``HIST_CLEAR`` before their first use (the interface datasheet, sections 4
and 5.4).

9. Scan
=======

Scan is full, with every flip-flop in one of 17 chains stitched by location.
The chains of run route-04 are given in the following table. Each stage
shifts from QN to SI, so a chain inverts when it holds an odd number of
inverting stages.

=========  ========  ======  =============  ===================================
Chains     Clock     Length  Parity         Ports
=========  ========  ======  =============  ===================================
0 to 14    core_clk  886     non-inverting  ``scan_in[k]``, ``scan_out[k]``
15         core_clk  877     inverting      ``scan_in[15]``, ``scan_out[15]``
16         pclk      92      non-inverting  ``scan_in[16]``, ``scan_out[16]``
=========  ========  ======  =============  ===================================

Both clocks shift at 200 MHz with ``scan_en`` at 1, so a full load takes 886
shift cycles (4.43 us). While ``scan_en`` is 1 the SRAM enables are held off
and every clock gate is open. ``scan_out`` is defined only in shift. In the
functional mode it shows the last flip-flop of its chain, and
``scan_out[6:4]`` stay unknown after reset in a four-state simulation,
because chains 4 to 6 end on bit-metric flip-flops without reset. The shift
through all 17 chains of the routed netlist passed at zero delay, and the
shift mode met timing at SS and FF (setup +88.9 ps, hold +7.3 ps, route-04).

10. Figures that rest on the SRAM views
=======================================

The fakeram7_64x256 and fakeregfile_128x64 views are typical only, so the
figures of the following table are estimates.

==========================================  ====================================
Figure                                      How it rests on the SRAM views
==========================================  ====================================
Setup and hold of paths into and out of     Typical SRAM timing at every corner,
the SRAMs, at SS and FF                     with a 10% derate
Power, 190.2 mW at TT (signoff-02)          131.3 mW of it from the SRAM views
                                            and the planned per-macro power
Static drop (section 5.3)                   From that power
Insertion delay at the SRAM clock pins      Typical pin capacitance at every
(section 6)                                 corner
==========================================  ====================================

11. Known weaknesses
====================

- The global route ends with one track of overflow on two gcell edges at the
  pin column of histogram SRAM copy 3. Detailed routing completes it with no
  violation (route-04).
- Three mutants survive that no functional run can show, and one control
  mutant survives undecided (signoff-02).
- Power at TT is 190.2 mW on the workload run, about twice the 90 mW that
  sized the grid, mostly from the SRAM views. The sign-off drop still meets
  3%, but the bump-fed drop at that power has not been solved (section 5.3).
- The abstract carries no SYMMETRY statement, so FS must be allowed by the
  chip (section 2.2).
- Coupling from the chip's wires on the reserved M7 tracks onto the block's
  M7 wires one spacing away is not in the block's parasitics, so the block's
  timing and the chip's crossing buses have not been checked together.
- ``scan_out[6:4]`` are unknown after reset in the functional mode
  (section 9).
- The halo of section 2.3 and the orientation grid of section 2.2 are
  derived, not tried in a chip layout.
