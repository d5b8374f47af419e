.. ===========================================================================
.. integration.rst
.. Integration datasheet of the mim_top macro
.. ===========================================================================

===================================
Jonesboro-MIM integration datasheet
===================================

``mim_top`` is the MI and BER monitor of one line channel, hardened as one
flat ASAP7 macro and placed twice on the chip. Revision 2.1, the grade of
the chip's faster part at 1.5 GHz, takes the place of 1.4 on the same
outline, pins and straps, and section 15 gives what differs. The faults
that released revisions keep are listed in section 16. It holds 91,731 standard cells
and 16 SRAMs, runs ``core_clk`` at 1.41 GHz (709 ps) and ``pclk`` at 250 MHz,
and takes its supply from bumps on its own M9 straps. This datasheet
describes revision 1.4 (``ID`` reads 0x4D494D13, as in 1.3), whose layout
is that of run eco-04: the layout of revision 1.3 with the clocks of the
histogram SRAMs' ports gated by their enables (section 13). Its whole
sign-off is run signoff-09, and the release run release-1.4 (commit
8ccfc93) repeated it from a fresh clone. Revision 1.3 (run eco-03, release 1.3 at
commit 0cd9f02) wired ten spare cells of revision 1.2 in M1 to M7 for the
alarm mask (section 12), on the base layers of revision 1.2 (run eco-02)
unchanged. Revision 1.2 added 1,190 spare cells
in 119 clusters to the routed layout of revision 1.1 (run eco-01), and
revision 1.1 was a functional ECO on the routed layout of release 1.0 (run
route-06, commit c3b2d8f). Every figure below names the run it comes from.
Figures of route-06, signoff-05, clock-tree-02 and views-02 were taken on
the 1.0 layout, and they hold for the later revisions because none changed
the outline, the pins, the grid or any placed cell. Only 1.3 and 1.4
changed the clock tree: 1.3 added one register, and 1.4 gates the
histogram SRAMs' clock pins (section 13). The standard-cell count of 91,731 is that of
revision 1.1 and leaves out the spare and tie cells of revision 1.2.

Revision 1.1 changes only the register file: a write to ``ERR_THRESH_LO``
loads a held word, and a write to ``ERR_THRESH_HI`` commits both halves of
the 48-bit error threshold in one core cycle (the specification, section
3.10). The ECO added 32 registers and 52 gates and buffers in free sites
and moved no cell. The ports, pin shapes and order, outline, halo,
reserved M7 tracks, M8 and M9 grid and bump hookup are those of release
1.0, so a chip that has placed 1.0 takes the 1.1 views in its place. The
timing views of 1.1 were written again from the ECO's layout.

Revision 1.2 changes no function and no connection of the 1.1 logic. Its
spare cells sit in free sites between the placed cells, with their inputs
tied to tie cells of their own cluster and their outputs open, and the
ports, pins, outline, grid and clock tree are those of 1.1. A chip that has
placed 1.1 takes the 1.2 views in its place, and tapes out the base layers
of 1.2, so that the next change to the block can be made in M1 to M7 and
their vias alone.

Revision 1.3 is such a change. It adds ``CTRL[5]`` (``ALARM_MASK``), which
holds ``mon_alarm`` low while software brings the link up, without
stopping the ``ALARM`` bits from being set or read (the specification,
section 3.9), and ``ID`` reads 0x4D494D13. Its base layers are those of
1.2, cell for cell, fill included, and its M8, M9, V7 and V8 are those of
1.2, so the ports, pin shapes and order, outline, halo, reserved M7 tracks,
grid and bump hookup are unchanged, and a chip that has taped out the 1.2
base layers takes the 1.3 views and the 1.3 masks of M1 to M7 and V1 to V6.

1. Views
========

The chip receives the views of the following table. They are built, not
committed, and ``make handoff`` collects the revision 1.2 set in
``build/mim_top-eco2/handoff/``. ``make handoff-1.1`` collects the 1.1 set
in ``build/mim_top-eco1/handoff/`` and ``make handoff-1.0`` the 1.0 set in
``build/mim_top/handoff/``. The 1.0 and 1.1 sets have no spare list.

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
``mim_top.spares.txt``     Spare cells: name, master, lower-left corner and
                           orientation in um, and cluster (section 11)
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

The timing views also carry no arcs for the ports that a mode makes false.
The functional views have none for ``scan_in`` and ``scan_out``, and the
shift views none for ``llr_*``, ``cb_*``, ``mon_*`` and the APB ports, so
the chip's timer needs no false paths of its own for them. Each of these
pins keeps its direction, capacitance and slew limit, and an output also
its maximum capacitance (run views-03, on the layout of route-06). The
clock-to-output arcs carry no derate, so the chip's timer derates the
macro's cell delays by the block's 5% (the physical datasheet, section 7.2).

2. Outline and placement
========================

2.1 Outline
-----------

The outline of run route-06 is given in the following table.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Size                            246.834 x 176.310 um (43,519.3 um2)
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
within a group, placed by edge as in the following table (route-06). North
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
West   ``scan_in[16]``, ``scan_out[16]``  M4     147.276, 147.372
West   ``scan_en``                        M4     147.468
West   ``mon_alarm``,                     M4     147.564, 147.660
       ``mon_interval_done``
West   ``presetn``, ``pclk``              M4     147.756, 147.852
West   ``apb_psel``, ``apb_penable``,     M4     147.948 to 148.140
       ``apb_pwrite``
West   ``apb_paddr``, ``apb_pstrb``,      M4     148.236 to 149.964
       ``apb_pprot``
West   ``apb_pwdata``                     M4     150.060 to 153.036
West   ``apb_prdata``                     M4     153.132 to 156.108
West   ``apb_pready``, ``apb_pslverr``    M4     156.204, 156.300
=====  =================================  =====  ======================================

Every input enters a port buffer and every output leaves one, so each pin
presents one buffer pin to the chip.

4. Reserved M7 tracks
=====================

One M7 track in three is kept free over the whole macro for the chip's
buses. The M7 tracks lie at x = 0.016 + 0.064 k um, and the reserved ones are
those with k a multiple of 3, which gives 1,286 tracks at x = 0.016 + 0.192 j
um (j = 0 to 1,285). The abstract of route-06 opens all 1,286 (run views-02),
and no power shape of the block touches them.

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
there. The straps are given in the following table (route-06).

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

Sign-off solves the block's drop with the bump footprint of the following
table, counted from the lower-left corner of the outline in N. Each bump
feeds the M9 straps of its net under its whole pad, at points 4 um apart
along each strap, as far as the pad lies on the die. These points are part
of the sign-off configuration (198 on VDD, 120 on VSS), so the bump
assumption of this datasheet is the sign-off's own.

=====  ================================  =====  ======  ============
Rail   Bump centres (um)                 Count  Pitch   Pad
=====  ================================  =====  ======  ============
VDD    (25 + 50 i, 25 + 50 j)            20     50 um   16 x 16 um
VSS    (50 + 50 i, 50 + 50 j)            12     50 um   16 x 16 um
=====  ================================  =====  ======  ============

A chip bump array with another pitch, pad or offset against the macro moves
the worst drop, which must then be solved again. Only this offset was
solved on route-06.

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
Routed route-06, 190.3 mW at TT, bumps of 5.2     2.09%    2.50%    signoff-05
Routed eco-01, 190.4 mW at TT, bumps of 5.2       2.09%    2.50%    signoff-06
================================================  =======  =======  ==========

The macro takes 2.09% on VDD and 2.50% on VSS at the sign-off power, which
leaves the chip 0.91% (6.4 mV) on VDD and 0.50% (3.5 mV) on VSS, from its
supply to the bumps. The worst VSS point lies in the north-east corner of
the macro, where no VSS bump of the footprint falls on the die east of
x = 200 um or north of y = 150 um, and the worst VDD point at the south
edge. The placed figures are those of the route-04 grid, before the
histogram SRAMs were reinforced. The routed figures rest on typical-only
SRAM views (section 10).

6. Clocks
=========

The insertion delay of each clock, from its port to the rising edge at the
sinks, is given in the following table. It was generated by ``make
clock-report`` (run clock-tree-02) on the layout of run route-06, without
derates and with the constraints' BUFx4 driver on the port. Times are in ps.
The physical design datasheet, section 4, gives the same figures with 5% OCV
and the structure of the trees. On the ECO's layout of run eco-01 the same
report counts 14,199 register sinks of ``core_clk`` instead of 14,167, with
the mean register insertion 0.1 ps later at SS and FF and the same minimum
and maximum, and the SRAM and ``pclk`` rows unchanged.

========  ================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Clock     Sinks             SS                   TT                   FF
--------  ----------------  -------------------  -------------------  -------------------
\         \                 Min    Mean   Max    Min    Mean   Max    Min    Mean   Max
========  ================  =====  =====  =====  =====  =====  =====  =====  =====  =====
core_clk  14,167 registers  386.4  400.5  427.8  286.3  297.8  317.2  228.5  239.3  254.4
core_clk  24 SRAM pins      341.8  357.5  370.2  251.4  265.6  276.3  199.3  213.1  223.3
pclk      92 registers      66.3   66.8   67.5   50.0   50.5   51.2   40.7   41.2   41.9
========  ================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The SRAM clock pins are ``clk`` of each fakeram7_64x256 and ``rclk`` and
``wclk`` of each fakeregfile_128x64, clocked early on purpose. The port
budgets of section 7 are counted from the mean register arrival, so the chip
balances its launching and capturing registers against the macro's clock
port with the mean register insertion delay as the latency of that port.
The registers of route-06 spread over 41.4 ps at SS around that mean.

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
and 5.4). ``pclk`` must run during a core reset, since the APB side forms
the window after it. The window holds for ``core_clk`` periods up to
0.98 ns with ``pclk`` at 250 MHz (the specification, section 5), which
covers both grades.

In revisions 1.0 to 1.4 the APB reset shortens that window, and the chip
then keeps a spacing between the two releases (section 16, erratum 1).

9. Scan
=======

Scan is full, with every flip-flop in one of 17 chains stitched by location.
The chains of revision 1.3 (run eco-03, ``build/mim_top-eco3/scan/chains.txt``)
are given in the following table. Each stage shifts from QN to SI, so a
chain inverts when it holds an odd number of flip-flops. The 1.1 ECO put
each of its 32 registers into the chain of the threshold bit that it feeds,
so chains 13 and 14 are longer than in release 1.0, where every core_clk
chain but chain 15 held 886 flip-flops, and revision 1.3 put its mask
register into chain 13 (section 12).

=========  ========  ======  =============  ===================================
Chains     Clock     Length  Parity         Ports
=========  ========  ======  =============  ===================================
0 to 12    core_clk  886     non-inverting  ``scan_in[k]``, ``scan_out[k]``
13         core_clk  901     inverting      ``scan_in[13]``, ``scan_out[13]``
14         core_clk  904     non-inverting  ``scan_in[14]``, ``scan_out[14]``
15         core_clk  877     inverting      ``scan_in[15]``, ``scan_out[15]``
16         pclk      92      non-inverting  ``scan_in[16]``, ``scan_out[16]``
=========  ========  ======  =============  ===================================

Both clocks shift at 200 MHz with ``scan_en`` at 1, so a full load takes 904
shift cycles (4.52 us). While ``scan_en`` is 1 the SRAM enables are held off
and every clock gate is open. ``scan_out`` is defined only in shift. In the
functional mode it shows the last flip-flop of its chain, so a chain that
ends on a flip-flop without reset can leave its ``scan_out`` unknown after
reset. In a four-state simulation of the ECO's netlist after reset, bits of
``scan_out[3:0]`` and ``scan_out[11:8]`` stayed unknown while every control
output was known (run eco-01), so the chip must not read ``scan_out``
outside shift. The shift through all 17 chains of the ECO's routed netlist passed
at zero delay at the 1.1 lengths (run eco-01), again on the 1.2 netlist,
whose 238 spare registers stay outside the chains (run eco-02), and on the
1.3 netlist at the lengths above (run eco-03). The shift mode meets timing
at SS and FF (setup +32.6 ps, hold +7.5 ps, signoff-08).

10. Figures that rest on the SRAM views
=======================================

The fakeram7_64x256 and fakeregfile_128x64 views are typical only, so the
figures of the following table are estimates.

==========================================  ====================================
Figure                                      How it rests on the SRAM views
==========================================  ====================================
Setup and hold of paths into and out of     Typical SRAM timing at every corner,
the SRAMs, at SS and FF                     with a 10% derate
Power, 190.3 mW at TT (signoff-05)          131.3 mW of it from the SRAM views
                                            and the planned per-macro power
Static drop (section 5.3)                   From that power
Insertion delay at the SRAM clock pins      Typical pin capacitance at every
(section 6)                                 corner
==========================================  ====================================

11. Spare cells
===============

Revision 1.2 holds 119 clusters of spare cells for metal-only changes (the
physical datasheet, section 9). Each cluster holds the cells of the
following table, all LVT.

========================  =====  =============  ========================
Master                    Count  Role           Inputs tied to
========================  =====  =============  ========================
SDFHx1_ASAP7_75t_L        2      reg0, reg1     TIELO (CLK, D, SE, SI)
AO22x1_ASAP7_75t_L        2      sel0, sel1     TIEHI
INVx1_ASAP7_75t_L         2      inv0, inv1     TIELO
NAND2x1_ASAP7_75t_L       1      nand           TIEHI
NOR2x1_ASAP7_75t_L        1      nor            TIEHI
XOR2x1_ASAP7_75t_L        1      xor            TIELO
BUFx2_ASAP7_75t_L         1      buf            TIELO
TIEHIx1_ASAP7_75t_L       1      tiehi          --
TIELOx1_ASAP7_75t_L       1      tielo          --
========================  =====  =============  ========================

Every spare is named ``spare_cNNN_ROLE`` and every tie net
``spare_cNNN_one`` or ``spare_cNNN_zero``, so a query for ``spare_*`` in the
DEF, the netlist or the database finds them, and ``mim_top.spares.txt``
lists each with its place and cluster. The spares' outputs are open. There
is one cluster in each tile of a 12 by 9 grid over the core that holds a
register or an SRAM pin, and four in each tile of the control logic at the
west end of the upper band, so that every register and SRAM pin of the
macro lies within 25 um of a cluster's centre (worst 23.50 um, run eco-02)
and 30 clusters lie within 50 um of the register block. Each histogram
channel holds four clusters, whose cells belong to the channel's placement
group. No spare stands in an SRAM's halo or pin keep-out, or within 1.08 um
of a port register of the capture units.

A metal-only change takes a spare by disconnecting its inputs from the tie
net and wiring them, and its output, in M1 to M7. A spare register is
unclocked and outside the scan chains until such a change uses it. The
change then moves its clock pin to a ``core_clk`` leaf with room under 53
sinks, the leaf that clocks the registers around it (a gated leaf in a
gated pipeline), moves SE to the nearest ``scan_en`` buffer net, and
stitches it into the nearest chain between two neighbours, whose length
stays within 1,000. The change is then timed with the new sinks, and the
scan shift simulation runs on the new chain order. No cell can be resized
once the base is fixed, so drive comes from a BUFx2 and hold delay from a
BUFx2 or an inverter pair. Revision 1.3 used ten spares in this way
(section 12), and ``mim_top.spares.txt`` of its hand-off set marks each
used spare with its function.

The spares add leakage only. The whole sign-off of revision 1.2 (run
signoff-07) read the timing, drop and power figures of revision 1.1, except
the shift mode's setup slack, +32.6 ps against +33.7 ps, where the router
moved neighbouring wires of the worst path to make room for tie nets.

12. Revision 1.3
================

Revision 1.3 is made from ten spares of three clusters near the register
block, found by query on the 1.2 database (the physical datasheet, section
10). The cells used are given in the following table.

======================  ==========================  ==============================
Cluster                 Cells used                  Function
======================  ==========================  ==============================
``spare_c076``          reg0, inv0, inv1, sel0,     ``ALARM_MASK`` register, its
                        sel1, nand, nor             next state and the gate of
                                                    ``mon_alarm``
``spare_c107``          sel0                        read-back of ``CTRL[5]``
``spare_c075``          nor, inv0                   ``ID`` bit 1
======================  ==========================  ==============================

The mask register is clocked from the ungated leaf
``clknet_leaf_73_core_clk`` and sits in scan chain 13, between
``u_regs.thresh_held[5]`` and ``u_regs.err_threshold[5]``, so that chain
is 901 flip-flops long and now inverts (section 9). The other chains are
unchanged, so a chip's test program changes only the order and parity of
chain 13. The timing, drop and
power of the sign-off are those of 1.2 (run signoff-08): setup +14.3 ps at
SS and hold +7.5 ps at FF in the functional mode, +32.6 ps and +7.5 ps in
the shift mode, and 2.09% and 2.50% of drop at 190.4 mW. The timing views
were written again from the 1.3 layout.

After 1.3, 1,180 spares remain: 237 registers, 235 AO22s, 235 inverters,
118 NAND2s, 117 NOR2s, 119 XOR2s and 119 BUFx2s. Reach from every register
and SRAM pin to an unused cluster is still 23.50 um at worst, and the 30
clusters within 50 um of the register block hold 58 registers, 57 AO22s,
56 inverters, 27 NOR2s and 29 NAND2s, still above a change of the size of
revision 1.1 (the physical datasheet, section 9.3).

13. Revision 1.4
================

Revision 1.4 gates each port clock of the eight histogram SRAMs by that
port's own enable, inside the macro (the specification, section 5). Its
ports, pins, outline, abstract, register map and ``ID`` (0x4D494D13) are
those of 1.3, and so are the scan chains, since the gates are no scan
cells. In the shift mode every gate is open.

The change adds 16 clock gates (``ICGx1_ASAP7_75t_L``, named
``g_copy[N].u_hist_copy.u_hist_sram.u_read_cg.u_icg`` and
``u_write_cg.u_icg``), 16 clock buffers that drive the SRAM clock pins
from them (``sram_gclk_buffer_cN_read`` and ``_write``), and 106 hold
cells (``sram_hold_*``) on SRAM inputs, on free sites of the 1.3 layout
(the physical datasheet, section 11). No cell of 1.3 moved or changed.

Power and current are given by region in the following table, at TT on
the sign-off workload (runs signoff-08 and signoff-09). Every figure rests
on the typical-only SRAM views and on the specification's access power per
SRAM, so it is an estimate.

=======================================  ================  ================
Region                                   1.3               1.4
=======================================  ================  ================
North band, 8 fakeregfile_128x64         71.3 mW, 102 mA   11.5 mW, 16 mA
Lane groups, 8 fakeram7_64x256           60.0 mW, 86 mA    60.0 mW, 86 mA
Standard cells                           59.1 mW, 84 mA    58.8 mW, 84 mA
Whole macro, each rail                   190.4 mW, 272 mA  130.4 mW, 186 mA
=======================================  ================  ================

The drop of the macro at that power, fed at the bumps of section 5.2, is
2.09% on VDD and 2.41% on VSS (run signoff-09), which leaves the chip 6.4
mV and 4.1 mV. The worst VSS point moves from the north-east corner to a
port buffer at the south edge, so the north band no longer binds.

Inside the macro the histogram SRAM clock pins now arrive about 44 ps later
at SS and 19 ps later at FF than in 1.3 (the physical datasheet, section
11.3). The register insertion and the port budgets are those of 1.3, since
no path from or to a port passes through a histogram SRAM. The views were
written again from the 1.4 layout and read back as before. Against the 1.3
views, every functional arc lies within 2.3 ps (``cb_data[122]``, one of
the corrected-bit inputs at the north edge, whose paths run beside the new
cells and wires), and the shift mode's setup
of ``scan_en`` to ``core_clk`` grows by 10.7 ps at SS, because the 16 gates
hang their test enables on the ``scan_en`` tree. Every other shift arc
lies within 0.1 ps.

14. Known weaknesses
====================

- Four mutants survive that no legal run at the ports can show, one of them
  in control logic (signoff-05). The project's run record of the mutant
  check gives the reason for each.
- Power at TT is 190.3 mW on the workload run, about twice the 90 mW that
  sized the grid, mostly from the SRAM views. Fed at the bumps of section
  5.2 the drop meets 3%, but VSS leaves the chip only 0.50% (3.5 mV), and
  other bump offsets were not solved on route-06 (section 5.3). On route-04
  every offset tried missed 3%.
- The register insertion of ``core_clk`` spreads over 41.4 ps at SS on
  route-06, against 22.9 ps on route-04, because most registers lie one
  branch level deeper (section 6).
- The SLVT share is 25.4% of the standard cells on route-06 (run route-06),
  2.6 points under the specification's 28%.
- The abstract carries no SYMMETRY statement, so FS must be allowed by the
  chip (section 2.2).
- Coupling from the chip's wires on the reserved M7 tracks onto the block's
  M7 wires one spacing away is not in the block's parasitics, so the block's
  timing and the chip's crossing buses have not been checked together.
- ``scan_out`` of a chain that ends on a flip-flop without reset can be
  unknown after reset in the functional mode. Which outputs are unknown was
  simulated on route-04 only (section 9).
- The halo of section 2.3 and the orientation grid of section 2.2 are
  derived, not tried in a chip layout.
- Revision 1.1 commits the threshold in the core cycle in which the write to
  ``ERR_THRESH_HI`` reaches the register file, which cannot be seen at the
  ports. The testbench checks the port-level bounds of the interface
  datasheet, section 5.2, and the equivalence proof ties the ECO's netlist
  to the patched RTL. After an APB reset during a write to
  ``ERR_THRESH_LO`` the held word is unknown, so software writes it again.
- The ECO's address decode loads the request field's nets, so the shift
  mode's setup slack fell from +80.5 ps (1.0) to +33.7 ps (signoff-06), and
  to +32.6 ps with the spares' tie nets beside it (signoff-07).
- The spares' reach leaves 1.5 um to the 25 um limit (runs eco-02 and
  eco-03). The clock, scan and hold procedure of section 11 has been timed
  only for the one register of revision 1.3, on an ungated leaf beside its
  chain neighbours. An unused spare is outside the chains and drives
  nothing, so a manufacturing fault in it is found only once it is in use.
- The mask register's clock arrives 9.0 to 9.5 ps before that of the
  ``CTRL`` bits at SS, since their leaf was full and it hangs on a
  neighbouring one (run eco-03).
- The timing views carry no arcs for the ports that a mode makes false
  (section 1), so the chip's timer reports no path to or from ``scan_in``
  and ``scan_out`` in the functional mode, nor through the functional ports
  in shift. Their clock-to-output arcs carry no derate (section 1), and
  their read-back compares one point of each table, at no input slew and
  5 fF (the physical datasheet, section 7.4).

15. Revision 2.1, the 1.5 GHz grade
===================================

Revision 2.1 is the macro for the chip's faster part, with ``core_clk`` at
666 ps (1.5 GHz). It has the register map and ``ID`` (0x4D494D13) of 1.4,
and the function of 1.4 with two faults mended: the core-reset window is
kept through an APB reset (from 2.0), and run tracking starts with the
first beat of the first interval when ``ACC_EN`` rises (2.1, the
specification, section 3.6). It is laid out anew from RTL with its own
constraints (``constraints/1500``) and sign-off configuration
(``signoff/mim_top-1500.toml``, run signoff-13). The chip tells the grades
apart by its part number. What the chip sees differ between the two grades
is given below. The outline, every signal pin (name, direction, layer,
shape, place and order), the supply pins, the M9 straps and their vias to
M8, and the obstructions of the abstract on M1 to M8 are those of 1.4, as
the sign-off's frozen check and the project's drop-in check
(``check-dropin``) show, so the chip's floorplan, bumps and routing take
either grade in the same place.

Power and current are given by region in the following table, at TT on the
sign-off workload run at each grade's period (runs signoff-09 and
signoff-13). The SRAM figures include the specification's access power,
3.5 and 1.2 mW a macro for 1.4 and 3.73 and 1.28 mW for 2.1, and rest on
the typical-only views, so every figure is an estimate.

=======================================  ================  ================
Region                                   1.4, 709 ps       2.1, 666 ps
=======================================  ================  ================
North band, 8 fakeregfile_128x64         11.5 mW, 16 mA    12.2 mW, 17 mA
Lane groups, 8 fakeram7_64x256           60.0 mW, 86 mA    63.8 mW, 91 mA
Standard cells                           58.8 mW, 84 mA    65.1 mW, 93 mA
Whole macro, each rail                   130.4 mW, 186 mA  141.1 mW, 202 mA
=======================================  ================  ================

The drop of the macro at that power, fed at the bumps of section 5.2, and
the share of the 3% (21 mV) that each grade leaves to the chip from its
supply to the bumps are given in the following table.

=====  ===============  ===============  ===============  ===============
Rail   1.4 drop         2.1 drop         1.4 chip share   2.1 chip share
=====  ===============  ===============  ===============  ===============
VDD    14.6 mV, 2.09%   15.8 mV, 2.26%   6.4 mV           5.2 mV
VSS    16.9 mV, 2.42%   20.1 mV, 2.87%   4.1 mV           0.9 mV
=====  ===============  ===============  ===============  ===============

The worst point of both rails in 2.1 lies at an LLR port buffer on the
south edge (VSS at 101.7, 1.6 um, VDD at 113.8, 1.4 um). A chip that
places the 2.1 macro must therefore hold the drop of its own grid and
package on VSS to 0.9 mV at that edge of the macro, where 4.1 mV served for
1.4 and 2.1 mV for 2.0, which a chip can hardly meet. The grade's grid is
that of 1.4, since the M9 straps and the bumps are shared, and only the
bump offset of section 5.2 was solved. The chip's share on VSS therefore
stays open for the grade.

The timing views of 2.1 are written from its own layout at 666 ps, one
corner a session, as for 1.4 (the physical datasheet, section 7). The
grade's tree has a register mean of 372.4 ps at SS and 193.2 ps at FF in
the project's clock check (run signoff-13), so the arcs at the ports
differ from those of 1.4 and of 2.0; the arcs of 2.1 were not compared
one by one with either. The port budgets of section 7 are those of
1.41 GHz in both grades and are met (run signoff-13), so a chip that
closes its side to those budgets closes it for either grade; a chip timed
against the views reads each grade's own arcs. The views of 1.4 and 2.0
do not serve for 2.1.

The core-reset window of 2.1 holds for ``core_clk`` periods up to 0.98 ns
(section 8) with the two resets released in any order and at any spacing;
the spacing rule of erratum 1 applies to 1.0 to 1.4 only.

16. Errata
==========

The faults that released revisions keep are given in the following table,
with the revisions that have them and what the chip or its software does
about them. Each is found by a test of the project that fails on the
faulty revisions and passes on 2.1: the reset-window test (``make
reset-window-1.4``) for the first and the burst-start test (``make
burst-start-1.4``) for the second.

==  ===========  ============================  ================================
No  Revisions    Fault                         Workaround
==  ===========  ============================  ================================
1   1.0 to 1.4   The APB reset clears the      Release ``presetn`` at least
                 count that holds the          8 ns before ``core_rst_n`` or
                 core-reset window open. When  at least 12 ns after it, or
                 ``presetn`` rises from 2.75   issue no transfer before the
                 ns before ``core_rst_n`` to   sixth ``pclk`` edge after the
                 7.75 ns after it, a transfer  later release.
                 held through both resets can
                 complete at the third or
                 fourth ``pclk`` edge after
                 ``core_rst_n`` rises, where
                 it should end with
                 ``apb_pslverr``, and a write
                 in it takes effect.
2   1.0 to 2.0   When ``ACC_EN`` rises with    Set ``HIST_EN`` before
                 ``HIST_EN`` at 0, the run     ``ACC_EN`` and keep it set
                 left open by the first        while ``ACC_EN`` is 1, so that
                 interval's first beat is      runs are tracked without a
                 dropped. A run from that      gap, or discard the
                 beat into the next is lost    ``SNAP_SHORT`` counts of the
                 or counted short, so a        first interval after each rise
                 ``SNAP_SHORT`` count of that  of ``ACC_EN`` and allow a burst
                 interval can be off by one    alarm to be missed or raised
                 and a long run can miss the   for a run that ends within one
                 burst alarm. The alarm is     beat of a rise or fall of
                 also judged one beat early:   ``ACC_EN``.
                 a long run that ends in the
                 first beat raises none, and
                 one that ends in the beat
                 after the last counted one
                 can raise it.
==  ===========  ============================  ================================
