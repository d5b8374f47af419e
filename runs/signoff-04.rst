.. ===========================================================================
.. signoff-04.rst
.. Whole sign-off run of route-05 with the outline goal
.. ===========================================================================

================================================
signoff-04: whole sign-off run, route-05, passes
================================================

The sign-off command was run in full (``signoff run signoff/mim_top.toml
--record``) on the layout of run route-05 (commit b1c2355, built in
``build/mim_top`` at commit dca4a54, whose later changes touch the
testbench and the documents only), both modes, at SS, TT and FF, with
parasitics extracted from the final layout. The limits now hold the outline
goal of the specification, a die area of at most 43,520 um2, and the bench
is the one with the stimulus digests of run tb-race. The run took 23
minutes, and its verdict was:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mim_top: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded, among them
``die_area_um2`` of 43,519.3 against the goal of 43,520. The main figures
are given in the following table, against signoff-02 on route-04. Power and
IR drop rest on the SRAMs' typical-only views and the specification's
per-macro power, and paths that touch an SRAM rest on its typical-only
timing view with a 10% derate, so these are estimates.

=========================  =====================  =====================
Figure                     signoff-02, route-04   signoff-04, route-05
=========================  =====================  =====================
Func setup at SS           +15.9 ps               +15.8 ps
Func hold at FF            +7.2 ps                +7.5 ps
Shift setup at SS          +99.3 ps               +121.8 ps
Shift hold at FF           +7.2 ps                +7.7 ps
Port skew at SS            11.6 ps (bar 35.5)     12.3 ps (bar 35.5)
Clock slew at TT           35.1 ps                35.4 ps
IR drop VDD, VSS           2.05%, 2.10%           2.05%, 2.10%
Power at TT                190.2 mW               190.7 mW
Standard-cell area         12,274 um2             12,349 um2
Wire length                545,603 um             570,678 um
DRC, LVS                   0, 7 of 7              0, 7 of 7
Coverage                   99.3%, 97.6%           99.3%, 97.6%
Mutants                    27 of 30, 19 of 20     27 of 30, 19 of 20
Throughput                 16 symbols per cycle   16 symbols per cycle
=========================  =====================  =====================

The worst functional setup path runs inside one bit-metric unit
(``g_lane[13].g_bit[5]``, ``segment[1]`` to ``metric[14]``), and the worst
hold path is the APB write data from ``apb_pwdata[9]`` at FF. The gate
simulation ran every bench run on the synthesized and the final netlist
from three random starts and all ones (24 of 24 items), with the stimulus
digests of the RTL runs.

The project's own checks (``make own-checks``) passed on the same layout:
port registers within 13.5 ps of the mean arrival at SS, all 24 SRAM clock
pins early by at least 17.4 ps at SS and 8.2 ps at FF, clock slew at most
53.0 ps at SS, SLVT at 22.4%, the floorplan and scan targets, the shift
through all 17 chains, and the four-state reset. ``make equiv-final``
proved the final netlist equal to the RTL.

1. Not judged
=============

The IR check fed each rail over all its M9 pin shapes (its note reads
``VDD over its 30 pin shapes on M9``), not at the bumps that the physical
datasheet assumes. The mutant survivors are those of ``mutants.rst``. The
``rtl`` check rests 51 of 46,101 compare points on 20,000 random cycles
rather than a proof, and the DRC deck ran on 90 of the die's 450 windows.
