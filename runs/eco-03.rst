.. ===========================================================================
.. eco-03.rst
.. Revision 1.3 metal-only change on the routed 1.2 database
.. ===========================================================================

================================================
eco-03: alarm mask and ID from the 1.2 spares
================================================

Revision 1.3 adds ``CTRL[5]`` (``ALARM_MASK``) and reads ``ID``
0x4D494D13, as a metal-only change on the base layers of 1.2 (the physical
datasheet, section 10). The stage ran on the 1.2 final database rebuilt by
make (``11_finish.odb`` 4977216ea6b2, as in release 1.2), with the scripts
of commit 994020a. It took 12 s and the finish stage 52 s on 8 threads.
The final database is 2824550d70ca, and a second build gave the same.

1. Mapping as built
===================

The queries found the nets that the plan names, and the stage printed:

.. code-block:: text

   metal: CTRL keep _078946_, write _078947_, live reset net8463
   metal: CTRL read select, active low, _018525_
   metal: read data bit 5 factor joins _138933_/B (_073688_), 160.5 ps setup slack
   metal: spare_c075 for nor inv0 at 2.75 um
   metal: spare_c076 for reg0 inv0 inv1 sel0 sel1 nand nor at 4.54 um
   metal: spare_c107 for sel0 at 3.43 um
   metal: mask register on clknet_leaf_73_core_clk, 37 sinks, driver 7.10 um away
   metal: mask register SE on net534, driver 4.24 um away
   metal: mask register stitched between u_regs.thresh_held\[5\]$_SDFFE_PP1P_
          and u_regs.err_threshold\[5\]$_SDFFE_PP1P_, detour 5.29 um
   metal: chain 13 is now 901 long
   metal: 38 pins moved, 27 nets touched
   metal: 480652 cells as in 1.2

The 38 pins are those of the table in the physical datasheet, section
10.2. Ten spares are used: seven cells of ``spare_c076``, one AO22 of
``spare_c107`` and the NOR2 and an inverter of ``spare_c075``. Every cell
of the base, fill included, kept its master, place and orientation, and
the incremental route of the 27 nets ended with no router violation and no
wiring fault (9 violations after the first pass, 0 after the fourth).

2. Clock, skew, slew and scan
=============================

The mask register hangs on the ungated leaf ``clknet_leaf_73_core_clk``,
since the leaf of ``CTRL[4:0]`` holds the 53 sinks of the fullest leaf.
``make metal-timing`` read the clock pins and the scan hops on the final
layout (``reports/metal_clock.rpt``):

.. code-block:: text

   register                                 arr SS   arr FF  slew SS  slew FF
   spare_c076_reg0 (clknet_leaf_73_core_clk) 415.6    215.4     35.4     20.7
   u_regs.ctrl[0]                            424.6    218.3     51.0     26.3
   u_regs.ctrl[4]                            425.1    218.7     51.2     26.7
   u_interval.mon_alarm                      421.8    216.9     44.0     22.3
   u_regs.reg_rdata[5]                       422.6    217.7     47.3     25.3
   u_regs.thresh_held[5] (chain ahead)       415.1    215.0     35.1     20.2
   u_regs.err_threshold[5] (chain behind)    415.2    215.1     35.2     20.3

   hop                                    setup SS    hold FF
   into spare_c076_reg0/SI                  4871.1       20.7
   into u_regs.err_threshold[5]/SI          4819.3       40.5

The mask register's clock arrives 9.0 to 9.5 ps before the ``CTRL`` bits',
6.2 ps before ``mon_alarm``'s and 7.0 ps before read data bit 5's at SS,
which helps the setup of the paths out of it and costs the paths into it
as much. Its slew is 35.4 ps at SS, against the 60 ps limit. Both scan
hops are on the same leaf and meet hold at FF in the shift mode by 20.7
ps and 40.5 ps, so no delay cell was needed. Chain 13 grew from 900 to 901
flops, and the shift simulation passed through all 17 chains at their new
lengths (chain 13 now inverting, 1,811 bits compared).

3. Before and after
===================

The figures of the change against those of 1.2 are given in the following
table. The 1.2 figures are those of signoff-07 and release-1.2, the 1.3
figures those of the whole sign-off of this layout (signoff-08) and of the
flow's timing.

==================================  ===============  ===============
Figure                              1.2              1.3
==================================  ===============  ===============
Setup, functional, SS               +14.3 ps         +14.3 ps
Hold, functional, FF                +7.5 ps          +7.5 ps
Setup, shift, SS                    +32.6 ps         +32.6 ps
Hold, shift, FF                     +7.5 ps          +7.5 ps
Setup and hold, flow, functional    +10.2, +7.1 ps   +10.2, +7.1 ps
Setup, flow, shift, SS              +22.8 ps         +22.8 ps
Drop, VDD and VSS, bump-fed         2.09%, 2.50%     2.09%, 2.50%
Power at TT, workload               190.4 mW         190.4 mW
Wire length                         568,276 um       568,433 um
Clock slew, TT                      39.5 ps          39.5 ps
Port registers, SS                  +14.4 ps         +14.4 ps
Timed endpoints                     62,538           62,542
Excepted endpoints                  2,278            2,286
==================================  ===============  ===============

The worst paths of both modes are those of 1.2. The new paths have the
slack given in the following table, from the stage's report at SS (setup)
and FF (hold), on the routed layout before extraction for sign-off.

=============================================  ========  ========
Path                                           Setup     Hold
=============================================  ========  ========
``xfer_addr`` to ``reg_rdata[1]`` (ID read)    +49.8     --
``xfer_addr`` to ``mon_alarm``                 +108.4    --
``xfer_addr`` to ``reg_rdata[5]``              +113.8    --
``xfer_addr`` to the mask register             +131.1    --
``alarm_clear[1]`` to ``mon_alarm``            --        +63.1
``snapshot[533]`` to ``reg_rdata[5]``          --        +68.9
mask register to itself                        --        +76.9
=============================================  ========  ========

The crossing bound of 709 ps applies to the paths from ``xfer_addr``.

4. Frozen aspects and checks
============================

The sign-off's frozen check compared the final layout with the rebuilt 1.2
final DEF:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
         ports, pins, pin_order, outline, placement, base_layers: 0 changes
         layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
   PASS  goals        7 of 7 items passed
         cells_added   0 (at most 0)     cells_removed 0 (at most 0)
         cells_resized 0 (at most 0)     cells_moved   0 (at most 0)
         nets_rerouted 30 (at most 81)

No ``except`` was needed. Of the 30 rerouted nets, 27 are the touched
nets and three are neighbours that the router moved, against the plan's
allowance of two for each touched net.

The final netlist was proved equal to the patched 1.3 RTL (``Verdict:
EQUIVALENT``, the proof's copy naming ``spare_c076_reg0`` as
``u_regs.ctrl[5]``), and the sign-off's own equivalence check proved all
14,292 registers' next states equal to the 1.3 synthesis. The route gate
passed in both modes. The four-state reset simulation of the 1.3 netlist
found no unknown control output and read ``ID`` 0x4D494D13 (1,303 edges
sampled, 0 of 20 reads wrong). The spare check reported 10 spares in use
and counted only the 1,180 unused ones for reach (worst 23.50 um, as in
1.2) and capacity:

.. code-block:: text

   PASS  used spares   10 used (INVx1 3, NOR2x1 2, NAND2x1 1, SDFHx1 1, AO22x1 3), inputs driven,
                       tied inputs on their own cluster, outputs loaded
   PASS  reach         20139 registers and SRAM pins, worst 23.50 um, limit 25 um
   PASS  capacity      30 clusters within 50 um of u_regs at (29.97, 151.98), unused cells by
                       master: SDFHx1 58/32, AO22x1 57/32, INVx1 56/41, NOR2x1 27/15, NAND2x1 29/7

The floorplan check found the used spare register in chain 13 with SE on
the ``scan_en`` buffers and CLK on a leaf of the ``core_clk`` tree, and the
237 unused spare registers outside the chains on their low tie. Both checks
were seen to fail on bad copies of the 1.2 final DEF with spares put to use
(commits 50686b9, 3c4e4f1 and d75f5f2): a spare register clocked outside
the chains, tied low on CLK, linked through one inverter or enabled through
inverters, an input left open or on a design net with the output open, a
tie net reaching another cluster, and spares used up near the register
block (capacity) and around the worst tile (reach, 33.85 um).

5. What failed on the way
=========================

- The first runs of the stage stopped on two queries: a net name compared
  without its escapes (``xfer_wdata\[0\]``), and a scan link fed from a
  ``scan_in`` port, which has no driver cell. Both were script faults.
- The first layout that routed left B1 and B2 of ``spare_c076_sel1`` on the
  high tie, since every AO22 of 1.2 is tied high, so the D of ``mon_alarm``
  was constant 1. The proof failed at ``mon_alarm`` in frame 8
  (``NOT-EQUIVALENT``), and the review found the same (finding M1 of the
  design review). B1 now moves to the low tie.
- The review found that a mask taken with the reset let a masked alarm
  pulse for one cycle on the way into a core reset (finding M2). The RTL
  now takes the mask's write select without the reset, and the NOR2 of
  ``spare_c076`` makes its complement. It also found the read-back AO22 on
  the deepest product of read data bit 5 (+28.0 ps on the crossing bound,
  finding M3), and the stage now puts the factor on the AND5 input with the
  most slack (+113.8 ps).
- With the used spare register under its own name, the proof found no
  relation between it and ``u_regs.ctrl[5]`` and ended ``INCONCLUSIVE``
  after about ten minutes, where the proof of 1.2 took 20 s. The proof's copy of
  the netlist now names the register after the RTL register it holds
  (``reports/metal_registers.txt``), and the proof then took 25 s.

The sign-off ran the bench, the mask test among its runs, on the 1.3
synthesized and final netlists from three random starts and from all ones
(gatesim, 24 of 24). Not run here: a fault simulation of the used spares,
whose stuck-at faults are tested only through the chain and the function
checks above.
