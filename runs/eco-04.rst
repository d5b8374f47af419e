.. ===========================================================================
.. eco-04.rst
.. Revision 1.4 SRAM port clock gates on the routed 1.3 database
.. ===========================================================================

===================================================
eco-04: histogram SRAM port clocks gated on the 1.3
===================================================

Revision 1.4 gates each port clock of the eight histogram SRAMs by that
port's own enable (the specification, section 5, and the physical
datasheet, section 11). The stages ran on the 1.3 final database rebuilt
by make (``11_finish.odb`` 2824550d70ca, as in release 1.3), with the
scripts of commit 5d45fef and the build of commit 61c3bd0, on 8 threads:
``17_sram_gates`` in 11 s, ``18_sram_hold`` in 13 s and ``11_finish`` in
about a minute. The final database is 3a7687837852, and a second build of
the three stages in a scratch folder gave the same.

1. Trials
=========

Two passes of the first stage ran on a scratch copy of the rebuilt 1.3
database before the plan's figures were written (the physical datasheet,
sections 11.3 and 11.4).

- Trial 1 drove each SRAM clock pin from the gate through a
  ``BUFx6f_ASAP7_75t_L``. The pin's slew was 57.4 ps at SS, against the
  60 ps limit and the tree's aim of 48 ps, so the buffer was not taken.
  Without a buffer the gate itself would drive the 25 fF pin: the view's
  tables give about 270 ps of slew for ICGx1 and 140 ps for ICGx4.
- Trial 2 took a ``BUFx12f_ASAP7_75t_L``: 26 ps at the pin and 38 ps at the
  gate's output at SS. Hold at FF fell to -7.5 ps at the worst SRAM input,
  with 18 inputs below 0, so a hold stage on the SRAM inputs alone was
  added. Its first run stopped on five start cells moved by one site: the
  repair's own legalization shifts neighbours of a new buffer. The stage
  now locks every cell before the repair.

2. Gates and buffers as built
=============================

The first stage found each SRAM's two clock pins on the net of its SRAM
branch receiver (``sram_clk_receiver*``, a BUFx16f), the enables at
``ren_in`` and ``wen_in``, and the ``scan_en`` net at the SE pin of the
copy's data clock gate, and printed:

.. code-block:: text

   gates: sram_gclk_buffer_c0_read joins hist_channel_0
   ...
   gates: sram_gclk_buffer_c7_write joins hist_channel_3
   gates: 16 gates and 16 buffers added, 63 nets touched

The 63 nets are the 8 clock leaves, the 16 enable nets, the 7 ``scan_en``
nets and the 32 new clock nets. The buffers lie in the histogram channels'
fences, and the gates beside the receivers above the SRAMs. The
incremental route of the 63 nets ended with no router violation and no
wiring fault (25 violations after the first pass, 0 after the sixth). No
cell of 1.3 moved, went or changed its master.

The arrival and slew at the SRAM clock pins before and after are given in
the following table, from the stage's own reports on the flow's extraction
(``reports/sram_clock_before.rpt`` and ``sram_clock.rpt``). Times are in ps.

==========================  ================  ================
Figure                      1.3               1.4
==========================  ================  ================
Pin arrival, SS late        360.1 to 388.8    404.0 to 432.1
Pin arrival, FF early       188.1 to 205.9    207.2 to 224.8
Pin slew, SS                41.3 to 43.5      25.8 to 26.7
Gate clock arrival, SS      --                338.8 to 366.5
Gate output slew, SS        --                35.7 to 39.1
``rclk`` to ``wclk`` skew   at most 0.6       at most 1.1
==========================  ================  ================

The gate's clock input is a 2 fF load in place of the 25 fF pin, so the
receiver is about 22 ps faster at SS and the gate's output arrives where
the pin did in 1.3. The buffer then adds about 44 ps at SS and 19 ps at FF.

3. Hold at the SRAM inputs
==========================

The hold stage found 101 SRAM inputs under +5 ps at FF (68 ``wdata_in``,
21 ``raddr_in``, 9 ``waddr_in``, 2 ``ren_in`` and 1 ``wen_in``; 43 of
them in copy 2 and 29 in copy 6), opened only their nets to the repair
and held every other net and cell. The repair added 106 hold cells (81
HB1xp67, 24 HB2xp67 and one HB3xp67), renamed ``sram_hold_N``, and the
route of their 207 nets ended with no router violation.

The SRAM paths before and after are given in the following table, in ps,
from the same reports.

=============================================  ==========  ==========
Path                                           1.3         1.4
=============================================  ==========  ==========
Read data into ``fetch_data``, setup at SS     +422.2      +378.2
Inputs into the SRAM, setup at SS              +48.6       +83.7
Inputs into the SRAM, hold at FF               +15.5       +5.0
Enables into the gates, setup at SS            --          +158.9
Enables into the gates, hold at FF             --          +78.5
=============================================  ==========  ==========

The sign-off read the worst SRAM input at +2.6 ps of hold at FF
(``g_copy[6]``, ``wdata_in[50]``), 2.4 ps below the flow, and that is now
the worst hold path of the functional mode (+7.5 ps in 1.3, on other
paths).

4. Before and after
===================

The figures of 1.4 against those of 1.3 are given in the following table.
The 1.3 figures are those of signoff-08 and release-1.3, the 1.4 figures
those of the whole sign-off of this layout (signoff-09), of run power-01
and of the own checks.

=================================  =================  =================
Figure                             1.3                1.4
=================================  =================  =================
Power at TT, workload              190.4 mW           130.4 mW
Histogram SRAM views               61.7 mW            1.9 mW
Drop, VDD, bump-fed                2.09% (14.6 mV)    2.09% (14.6 mV)
Drop, VSS, bump-fed                2.50% (17.5 mV)    2.42% (16.9 mV)
Headroom to 3%, VDD and VSS        6.4 mV, 3.5 mV     6.4 mV, 4.1 mV
Setup, functional, SS              +14.3 ps           +14.3 ps
Hold, functional, FF               +7.5 ps            +2.6 ps
Setup, shift, SS                   +32.6 ps           +32.6 ps
Hold, shift, FF                    +7.5 ps            +7.5 ps
Loop paths, SS                     +69.0 ps           +69.0 ps
Clock slew, every tree pin, SS     55.2 ps            55.2 ps
Port registers against the mean    +17.5 ps SS        +17.5 ps SS
SLVT share                         25.4%              25.4%
Cells added, removed, resized      --                 138, 0, 0
Cells moved                        --                 0
Nets rerouted                      --                 281
=================================  =================  =================

5. Frozen aspects and checks
============================

The sign-off's frozen check compared the final layout with the rebuilt
1.3 final DEF:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
         note: clock_tree: frozen.except allows 32 changes
   PASS  goals        8 of 8 items passed
         cells_added   138 (at most 152)   cells_removed 0 (at most 0)
         cells_resized 0 (at most 0)       cells_moved   0 (at most 0)
         nets_rerouted 281 (at most 303)   power_mw      130.35 (at most 133.2)

Of the 281 rerouted nets, 270 gained or lost a pin (63 in the first stage,
101 split by hold cells and 106 new) and 11 are neighbours that the router
moved. The final netlist was proved equal to the patched 1.4 RTL
(``Verdict: EQUIVALENT``, 16 boxes compared at their pins, in about a
minute), with the 1.3 rename of the used spare register. The route gate
passed in both modes. The shift simulation passed through all 17 chains,
whose lengths are those of 1.3. The four-state reset simulation of the 1.4
netlist found no unknown control output and read ``ID`` 0x4D494D13 (1,303
edges sampled, 0 of 20 reads wrong). The spare check counted the 138 new
cells apart from the spares (``CHECK_LATER_CELLS``) and passed as in 1.3
(1,180 unused spares, reach 23.50 um). It failed with the new cells
unlisted (138 other new cells) and with a listed cell that the layout
lacks. The clock check now judges each gated SRAM pin at its gate (least
lead 40.1 ps at SS, 23.1 ps at FF); it failed under the old rule on this
layout (10 pins after the mean at SS, finding G1 of the design review) and
fails with one gate moved to a late net (``tests/cases/gen_late_gate.py``,
9.8 ps after the mean).

The mutant draw of ``signoff/mim_top-eco4-sram.toml`` passed, 26 of 30 and
18 of 20 in control, but none of its mutants lies in the gates, since the
sign-off boxes the SRAM wrapper as a macro. Its six survivors lie in the
top: ``interval_count[25]`` stuck at 0 (a counter bit that no short run
reaches), the reset value of ``metric_valid_pipe``, the valid term of
``metric_frame_pipe``, ``acc_en`` stuck at 1, ``~clear_busy`` stuck at 1
in ``hist_count_en`` and the synchronized reset of ``sum_valid_pipe``. The
causes are reasoned from the bench's runs, not shown by a run of their
own, and the tests for them wait until the testbench leaves the lock.
Release 1.4.1 follows them up (``bench-1.4.1.rst``).

6. What failed or went unchecked
================================

- The first sign-off of the layout failed the frozen check: the eight
  SRAMs changed their clock driver with no ``except`` entry, and four
  entries named nets, which that check does not compare (finding G3).
- Nothing in the bench counts the SRAM clock edges, so a gate that never
  closes passes every bench run (finding G2). Only the power goal catches
  it, at sign-off.
- Hold at FF at the SRAM inputs was repaired to the flow's +5 ps margin,
  and the sign-off reads 2.4 ps less there.
- No fault simulation of the gates was run.
