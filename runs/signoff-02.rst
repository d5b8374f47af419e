.. ===========================================================================
.. signoff-02.rst
.. Whole sign-off run of route-04: SIGNOFF PASS
.. ===========================================================================

================================================
signoff-02: whole sign-off run, route-04, passes
================================================

The sign-off command was run in full (``signoff run signoff/mim_top.toml
--record``) on the layout of run route-04 (commit 4907f70), both modes, at
SS, TT and FF, with parasitics extracted from the final layout. The two
failures of signoff-01 had been mended: the routed ECO keeps 10% of each
slew and capacitance limit in hand, and the saturation run's preload is
applied inside the reset. The run took 27 minutes, and its verdict was:

.. code-block:: text

   SIGNOFF PASS mim_top: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The checks that were not applicable have nothing to judge here: the kit has
no antenna rules, the macro holds no hardened block and no frozen start,
no committed view is compared, and no project fault is listed.
``runs/signoff.csv`` holds the figures that this run recorded. The main
figures are given in the following table. Power and IR drop rest on the
SRAMs' typical-only views and the plan's per-macro power, and paths that
touch an SRAM rest on its typical-only timing view with a 10% derate, so
these are estimates.

=================================  =========================================
Check                              Figure
=================================  =========================================
slack                              36 of 36 items; func setup +15.9 ps at SS,
                                   hold +7.2 ps at FF; shift setup +99.3 ps,
                                   hold +7.2 ps
electrical                         13 of 13 items; worst data slew
                                   within 320 ps at SS, port buffers on
                                   every port
clocks                             port skew 11.6 ps (bar 35.5 ps), clock
                                   slew 35.1 ps at TT, skew 21.8 ps
ir                                 2.05% VDD, 2.10% VSS (limit 3%)
power                              190.2 mW at TT on the workload run, of
                                   which 131.3 mW in the SRAMs
drc, lvs                           0 violations (258 rules); 7 of 7 items
gatesim                            24 of 24 items: every run on the
                                   synthesized and final netlists from
                                   three random starts and all ones
coverage                           99.3% of lines, 97.6% of branches
mutants                            27 of 30 caught, 19 of 20 in control
equiv, rtl                         6 of 6 and 7 of 7 items; 52 of 46,101
                                   points of rtl rest on random cycles
crossings, exceptions,             6, 3, 19 and 21 items, 14 exceptions
constrained, sdc                   over 2,150 endpoints
goals                              16 symbols per cycle (at least 16)
=================================  =========================================

The project's own checks (``make own-checks``) passed on the same layout:
port registers within 12.5 ps of the mean arrival at SS, all 24 SRAM clock
pins early by at least 41.5 ps at SS, clock slew at most 51.8 ps at SS,
SLVT at 20.9%, the floorplan and scan targets, the shift through all 17
chains, and the four-state reset. ``make equiv-final`` proved the final
netlist equal to the RTL.

1. Not judged
=============

The global route of this layout ends with an overflow of one track on two
gcell edges at the pin column of histogram SRAM copy 3 (156.2 to 157.3 um,
151.1 um). Detailed routing completes it with no violation, and the routing
and DRC checks pass, but the overflow has not been removed. The mutant
survivors that no run can catch are those of ``signoff-01.rst``, less the
DELAY clamp bit, which the bench now catches.
