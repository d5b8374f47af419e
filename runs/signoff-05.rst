.. ===========================================================================
.. signoff-05.rst
.. Whole sign-off run of route-06 with the bump-fed drop
.. ===========================================================================

=================================================
signoff-05: whole sign-off run, route-06, passes
=================================================

The sign-off command was run in full (``signoff run signoff/mim_top.toml
--record``) on the layout of run route-06 (commit c3b2d8f) with the
configuration of commit 94c617e, which feeds the drop at the bumps of the
physical datasheet through ``signoff/mim_top.bumps.toml``. Both modes were
checked at SS, TT and FF, with parasitics extracted from the final layout,
against the limits with the outline goal. The run took 26 minutes, and its
verdict was:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 677 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mim_top: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded. The main
figures are given in the following table, against signoff-04 on route-05.
Power and IR drop rest on the SRAMs' typical-only views and the
specification's per-macro power, and paths that touch an SRAM rest on its
typical-only timing view with a 10% derate, so these are estimates.

=========================  =====================  =====================
Figure                     signoff-04, route-05   signoff-05, route-06
=========================  =====================  =====================
Func setup at SS           +15.8 ps               +14.3 ps
Func hold at FF            +7.5 ps                +7.5 ps
Shift setup at SS          +121.8 ps              +80.5 ps
Shift hold at FF           +7.7 ps                +7.5 ps
Port skew at SS            12.3 ps (bar 35.5)     14.5 ps (bar 35.5)
Clock slew at TT           35.4 ps                36.0 ps
IR drop VDD                2.05%, M9 fed          2.09%, bumps
IR drop VSS                2.10%, M9 fed          2.50%, bumps
Power at TT                190.7 mW               190.3 mW
Standard-cell area         12,349 um2             12,372 um2
Die area (goal 43,520)     43,519.3 um2           43,519.3 um2
DRC, LVS                   0, 7 of 7              0, 7 of 7
Coverage                   99.3%, 97.6%           99.3%, 97.6%
Mutants                    27 of 30, 19 of 20     27 of 30, 19 of 20
Throughput                 16 symbols per cycle   16 symbols per cycle
=========================  =====================  =====================

The drop's worst points are a port buffer on the south edge for VDD
(``input7044``, 14.6 mV) and an SRAM clock receiver near the north-east
corner for VSS (``sram_clk_receiver7538``, 17.5 mV), which leaves 6.4 mV
and 3.5 mV of the 21 mV that 3% allows. The worst functional setup path
runs inside one bit-metric unit (``g_lane[1].g_bit[4]``), and the worst
hold path ends on the first stage of the APB request synchronizer.

The project's own checks (``make own-checks``) passed on the same layout:
port registers within 17.6 ps of the mean arrival at SS, all 24 SRAM clock
pins early by at least 31.8 ps at SS and 13.4 ps at FF, clock slew at most
54.5 ps at SS, SLVT at 25.4%, the floorplan and scan targets, the shift
through all 17 chains (92 to 886 flops), and the four-state reset.
``make equiv-final`` proved the final netlist equal to the RTL.

1. Not judged
=============

Only the bump offset of the physical datasheet was solved, and the chip
places the bumps. The ``rtl`` check rests 52 of 46,101 compare points on
20,000 random cycles rather than a proof, and the DRC deck ran on 90 of the
die's 450 windows. The mutant survivors are those of ``mutants.rst``.
