.. ===========================================================================
.. eco-02.rst
.. Revision 1.2 spare cells on the routed 1.1 database
.. ===========================================================================

==============================================
eco-02: spare cells on the routed 1.1 layout
==============================================

Revision 1.2 puts the spare cells of the physical datasheet, section 9, into
the base layers of the routed 1.1 macro, with no change of function, so
that the next change to the block can be made in metal alone. The ECO ran
on the 1.1 final database rebuilt by make (``11_finish.odb`` 07dee3097954,
as in release 1.1), with the scripts of commit 67c9149 and the checks of
commit af9bee5. Its two stages took under two minutes on 8 threads.

1. Spares
=========

The stage found 20,139 registers and SRAM pins in 95 of the 108 tiles and
placed 119 clusters: 87 in the data-path tiles and 32 in the eight control
tiles west of 85.97 um and above 135.36 um. The cells added are given by
master in the following table.

======================  =====  =====================================
Master                  Cells  Per cluster
======================  =====  =====================================
SDFHx1_ASAP7_75t_L      238    2
AO22x1_ASAP7_75t_L      238    2
INVx1_ASAP7_75t_L       238    2
NAND2x1_ASAP7_75t_L     119    1
NOR2x1_ASAP7_75t_L      119    1
XOR2x1_ASAP7_75t_L      119    1
BUFx2_ASAP7_75t_L       119    1
TIEHIx1_ASAP7_75t_L     119    1
TIELOx1_ASAP7_75t_L     119    1
Total                   1,428  12
======================  =====  =====================================

The 1,190 spares are 1.30% of the 91,731 routed cells of 1.1, and 1.56%
with their tie cells. They take 189.1 um2 of the 12,391 um2 of cells. 197
spare cells inside the histogram channels joined their channel's group.
The incremental detailed route of the 238 tie nets started at 315
violations and ended at 0 after three passes. ``make spares-check`` read
the final DEF against the 1.1 final DEF:

.. code-block:: text

   PASS  count         1190 spares 1.30 %, 1428 with ties 1.56 % of 91731 start cells
   PASS  tie-off       inputs on their cluster's tie cells, outputs open
   PASS  keep-outs     no spare in an SRAM halo, a pin keep-out or within 1.08 um of a port register
   PASS  reach         20139 registers and SRAM pins, worst 23.50 um
                       (g_copy\[5\].u_hist_copy.written2_data\[63\]$_DFF_P_ to spare_c115), limit 25 um
         cluster spread up to 4.21 um from its centre
   PASS  histogram channels  clusters inside each region, at least 4: hist_channel_0 4,
                       hist_channel_1 4, hist_channel_2 4, hist_channel_3 4
   PASS  capacity      30 clusters within 50 um of u_regs at (29.97, 151.98): SDFHx1 59/32,
                       AO22x1 59/32, INVx1 59/41, NOR2x1 29/15, NAND2x1 30/7

The worst point of reach is a register of histogram copy 5 in the rows
above the histogram SRAMs, between the channels of pairs 1 and 2. The
cluster nearest ``u_regs.reg_rdata[1]`` is ``spare_c075``, 3.2 um away,
which revision 1.3 would use for its ``ID`` bit.

2. Before and after
===================

The ECO's figures against those of revision 1.1 are given in the following
table. The 1.1 figures are those of signoff-06 and release-1.1, the 1.2
figures those of the whole sign-off of this layout (run signoff-07).

==================================  ===============  ===============
Figure                              1.1              1.2
==================================  ===============  ===============
Setup, functional, SS               +14.3 ps         +14.3 ps
Hold, functional, FF                +7.5 ps          +7.5 ps
Setup, shift, SS                    +33.7 ps         +32.6 ps
Hold, shift, FF                     +7.5 ps          +7.5 ps
Setup and hold, flow, functional    +10.2, +7.1 ps   +10.2, +7.1 ps
Setup, flow, shift, SS              +24.2 ps         +22.8 ps
Drop, VDD and VSS, bump-fed         2.09%, 2.50%     2.09%, 2.50%
Power at TT, workload               190.4 mW         190.4 mW
Cell area                           12,391 um2       12,580 um2
Wire length                         567,205 um       568,276 um
Clock slew, SS, TT, FF              55.2, 40.5,      55.2, 40.5,
                                    33.8 ps          33.8 ps
Port registers, SS and FF           +17.5, +9.3 ps   +17.5, +9.2 ps
Timed endpoints                     62,538           62,538
==================================  ===============  ===============

The shift mode's worst path is that of 1.1, from
``u_apb_slave.xfer_addr[1]`` to ``u_regs.reg_rdata[30]`` under the
crossing's bound. It lost 1.1 ps, because the router moved neighbouring
wires of that path's nets to make room for tie nets, so their coupling
changed. The spares are unclocked and drive nothing, so they add no timed
endpoint, and the power of the workload changed by less than 0.1 mW.

3. Frozen aspects
=================

The sign-off's frozen check compared the final layout with the rebuilt 1.1
final DEF:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
         note: logic: frozen.except allows 238 changes
         note: clock_tree: frozen.except allows 238 changes
   PASS  goals        7 of 7 items passed
         cells_added   1428 (at most 1428)    cells_removed  0 (at most 0)
         cells_resized 0 (at most 0)          cells_moved    0 (at most 0)
         nets_rerouted 384 (at most 476)

Ports, pins, pin order, outline, placement, logic, clock tree and the wires
and vias of M8, M9, V7 and V8 are unchanged. The 238 changes that the
except allows are the spare registers' clock pins, which sit on the tie
nets. Of the 384 rerouted nets, 238 are the new tie nets and 146 are
neighbours that the router moved, within the plan's bound of one neighbour
for each tie net.

4. Checks
=========

The netlist was proved equal to the patched 1.1 RTL (``Verdict:
EQUIVALENT``), and the route gate passed in both modes with no router
violation or wiring fault. The shift simulation passed through all 17
chains at their 1.1 lengths (886 to 904 flops, 92 on ``pclk``), and the
four-state reset simulation of the netlist found no unknown control output
(1,303 edges sampled, 0 of 20 reads wrong, ``ID`` 0x4D494D11). The floorplan
check found the 238 spare registers outside the chains with CLK, D, SE and
SI on their cluster's low tie, and every other flop in a chain on
``scan_en``.

The spare check was seen to fail on two bad copies of the final DEF, one
with ``spare_c010_nand/A`` taken off its tie net, and one with the cells of
the 32 control clusters moved to the south-east corner:

.. code-block:: text

   FAIL  tie-off      inputs on their cluster's tie cells, outputs open
         spare_c010: nand/A is driven by ''
   FAIL  reach        20139 registers and SRAM pins, worst 77.71 um
                      (u_apb_bridge.xfer_rdata\[26\]$_DFFE_PP_ to spare_c060), limit 25 um
   FAIL  capacity     3 clusters within 50 um of u_regs at (29.97, 151.98): SDFHx1 5/32, ...

The floorplan check's spare line was seen to fail on a copy with the SE pin
of ``spare_c000_reg0`` moved to the cluster's high tie
(``FAIL  spare registers ... spare_c000_reg0/SE``).

5. What failed on the way
=========================

- The first placement anchored every cluster at the free site nearest its
  tile's centre. Where the centre fell on an SRAM, the cluster landed on
  whichever side of the SRAM was nearest, and pin ``wd_in[205]`` of
  line-buffer SRAM 1 ended 24.93 um from a cluster. The review of the plan
  found the same case (finding S1 of the design review). Tiles whose centre
  is blocked now aim at the mean place of their registers and SRAM pins,
  and the worst point came to 23.50 um.
- The review also showed that the detailed placer pushes new cells out of
  the histogram channels, whose cells all belong to the channel's group
  (finding S2). The ECO never used the detailed placer for the spares, and
  the third run adds the spares inside a channel to its group.
- A first partial sign-off of the second run (frozen, goals, structure,
  crossings, clocks, slack, electrical, placement, routing) passed every
  check that ended and was stopped in the constrained check, to take the
  group change. Its figures are not recorded.

Not run here: the timing of a metal change that uses a spare (a spare
register's hold at FF on a new scan link, and a leaf's slew with a distant
sink), which the change itself must time.
