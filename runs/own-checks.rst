.. ===========================================================================
.. own-checks.rst
.. Project checks of the final mim_top layout
.. ===========================================================================

==============================================
own-checks: project checks of the final layout
==============================================

The final layout of ``mim_top`` is judged by the sign-off command. A few
targets of the plan lie outside what that command measures, and
``scripts/checks.mk`` holds one make target for each of them. Every target
prints PASS and FAIL lines and exits non-zero on any failure.
``make own-checks`` runs all of them and ``reset-x``, and fails if any one
fails. The checks read the final views as they lie and rerun no layout
stage. The whole set took 15 s on four cores (``THREADS=4 FLOW_CPUS=10-13``).

1. Checks
=========

The targets and what each one holds are given in the following table.

====================  ====================================================  ======================
Target                Holds                                                 Limit
====================  ====================================================  ======================
``check-clocks``      llr, cb and mon port registers against the mean       30 ps at SS and FF
                      arrival of all core_clk registers
                      24 SRAM clock pins (``clk``, ``rclk``, ``wclk``)      all on core_clk,
                      against the same mean                                 each before the mean
``check-cells``       SLVT share of the final netlist                       at most 28%
                      starting utilization of the floorplan                 62% within 0.5 points
``check-final``       ``scripts/check_floorplan.tcl`` on the final DEF      as on the placed DEF
``scan-shift-final``  shift through all 17 chains of the finished netlist   every bit
``reset-x``           four-state reset of the RTL                           no unknown value
====================  ====================================================  ======================

``check-clocks`` times the final DEF and SPEF in the functional mode with
the SS and FF Liberty of ``flow/settings.tcl`` loaded as two corners, so the
late arrival is that of SS and the early one that of FF. The registers are
found as ``flow/cts.tcl`` finds them: clock pins of core_clk registers other
than SRAMs and clock gates, and the registers one stage from the llr and cb
inputs and before the mon outputs. It also prints the insertion delay and
skew of the pclk registers, for which the plan sets no bound.

``check-cells`` counts every standard cell of the final netlist but fill,
taps and decaps. The starting utilization counts the synthesized netlist,
each DFFHQN at the area of its SDFH twin, with the macros, over the core of
``1_floorplan``.

2. Layouts checked
==================

The checks were first run on the final views of run route-00, while the
placement and chain file beside them had already been rewritten by the
placement of run route-01. They were therefore also run on the complete
layout of run route-01, whose chain file is the same file. The inputs are
identified in the following table by the start of their SHA-256.

=================  ==================  ==================
File               route-00            route-01
=================  ==================  ==================
``mim_top.def``    ``bbd112a1f4e7``    ``cceb7ecb5a36``
``mim_top.spef``   ``dbc83a2a4c9b``    ``62f0e7b01181``
``mim_top.v``      ``012a41649758``    ``f12c772e3259``
``chains.txt``     ``73c157b06c8e``    ``73c157b06c8e``
=================  ==================  ==================

3. Results
==========

The figures of both layouts are given in the following table. Arrivals are
in ps, late at SS and early at FF. An offset is the worst port register's
distance from the core_clk register mean, and a lead is how far the latest
SRAM clock pin arrives before that mean.

=================================  ====================  ====================
Figure                             route-00              route-01
=================================  ====================  ====================
core_clk registers                 14,167                14,167
Mean insertion delay, SS / FF      386.0 / 201.5         330.6 / 175.9
Register skew, SS / FF             20.8 / 15.3           28.7 / 14.7
Port registers (llr, cb, mon)      1,026, 130, 2         1,026, 130, 2
Worst port offset, SS / FF         +10.2 / -6.2          +17.0 / -7.7
SRAM clock pins on core_clk        24 of 24              24 of 24
Least SRAM lead, SS / FF           39.5 / 16.8           60.1 / 29.7
pclk registers, mean SS / FF       64.3 / 33.5           64.0 / 33.3
pclk skew, SS / FF                 0.7 / 0.6             0.9 / 0.6
SLVT cells                         20,076 of 88,968      20,010 of 89,869
SLVT share                         22.6%                 22.3%
Starting utilization               62.04%                62.04%
check-final                        18 PASS, 1 FAIL,      19 PASS, 1 N/A
                                   1 N/A
scan-shift-final                   17 passed, 0 failed   17 passed, 0 failed
reset-x                            PASS                  PASS
own-checks                         FAIL (check-final)    PASS
=================================  ====================  ====================

The clock table of run route-00, as ``check-clocks`` printed it:

.. code-block:: text

                                  -------------- SS late ---------------  -------------- FF early --------------
   group                    pins    first    mean    last   skew  offset    first    mean    last   skew  offset
   core_clk registers      14167    376.9   386.0   397.7   20.8      --    192.6   201.5   207.9   15.3      --
   llr port registers       1026    377.2   384.8   396.1   18.9   +10.2    196.8   200.6   205.6    8.8    -4.7
   cb port registers         130    377.9   386.5   395.7   17.8    +9.8    195.3   201.6   206.2   10.9    -6.2
   mon port registers          2    382.5   382.5   382.6    0.0    -3.4    195.9   195.9   195.9    0.0    -5.6
   SRAM clock pins            24    309.7   333.8   346.5   36.7   -39.5    161.9   175.7   184.7   22.8   -16.8
   pclk registers             90     64.0    64.3    64.7    0.7      --     33.2    33.5    33.8    0.6      --

The one failure is the chain file of run route-00:

.. code-block:: text

   FAIL  chain file                   order of every chain as in the layout
   check_floorplan: 1 checks failed

Its cause is the rewrite of ``build/mim_top/scan/chains.txt`` by the
placement of route-01. Of the 14,240 flop-to-flop links that the file
lists, 12,661 are not links of the route-00 final netlist. The chains traced in that layout pass on their
own (17 chains of 90 to 886 flops, every flop in a chain, every SE on
``scan_en``). The shift simulation passed with the same file, because its
testbench takes only the length and parity of each chain from it, and these
did not change. The layout itself is not at fault, and the complete layout
of route-01 passes.

4. Changes to the floorplan check
=================================

The floorplan check was written for the placed DEF. Four of its items
behaved differently on a routed DEF or on the current placement, as given in
the following table.

===========================  ===========  ======================  ======================
Item                         DEF          Before                  After
===========================  ===========  ======================  ======================
pin keep-outs                final        FAIL, 0 of 16           N/A
reserved tracks clear        final        supply shapes only      also 5,080 M7 signal
                                                                  wire segments, 0 on a
                                                                  reserved track
scan chains                  placed       FAIL, chain 12 ends at  PASS
                                          mon_interval_done and
                                          scan_out[12]
scan enable                  placed       FAIL, 14,193 of 14,257  PASS, 14,257 of 14,257
===========================  ===========  ======================  ======================

The DEF writer leaves soft placement blockages out once nets have wires, so
the pin keep-outs are judged on the placed DEF alone. Chain 12 now ends on
the register behind ``mon_interval_done``, which is legal, so a chain passes
when its own ``scan_out`` is among the ports its last flop reaches. Repair put
a CKINVDCx16 into the ``scan_en`` tree ahead of 64 flops, and the trace now
counts clock inverters as inverters. With these changes the placed DEF of
route-01 passes all 20 items, against 18 before.

5. Seen to fail
===============

Every check was run on bad inputs made in ``build/mim_top/checks/bad``,
none of them kept, and each ended with a non-zero exit. The inputs and the
results are given in the following table.

==================  ================================================  =============================
Target              Bad input                                         Result
==================  ================================================  =============================
check-clocks        route-00 DEF with ``rclk`` of histogram copy 3 on a  5 FAIL, offset -74.2 ps at
                    register leaf net, ``clk`` of line-buffer SRAM 5  SS, 23 of 24 SRAM pins, rclk
                    left open, and ``u_cb_capture.in_bits[23]`` on    of copy 3 14.6 ps late at SS
                    an SRAM branch net                                and 6.8 ps late at FF
check-cells         5,000 LVT cells of the final netlist renamed to   FAIL, 28.2%
                    SLVT
check-cells         floorplan DEF without its rows above y = 165 um   FAIL, 65.82%
check-final         route-01 DEF with one M7 wire segment moved 64 nm    2 FAIL, 1,285 of 1,286
                    west onto a reserved track and one track's        tracks, 1 signal wire on
                    obstruction removed                               them
scan-shift-final    route-01 database with SI of flops 100 and 500 of    chain 7: 645 of 1,772 bits
                    chain 7 swapped                                   wrong, first at cycle 1222
own-checks          the route-00 layout                               fails on check-final
==================  ================================================  =============================

Some of the lines printed for the first bad input:

.. code-block:: text

   FAIL  port registers SS            1157 of 1158 within 30 ps of the mean, worst -74.2 ps at u_cb_capture.in_bits[23]$_DFF_P_/CLK
   FAIL  SRAM clock pins              23 of 24 on core_clk
         u_line_buffer.g_sram[5].u_lb_sram.u_sram/clk not reached by core_clk
   FAIL  SRAM early branch SS         22 of 23 before the register mean, least lead -14.6 ps at g_copy[3].u_hist_copy.u_hist_sram.u_sram/rclk
   check_clocks: 5 checks failed

6. Run route-03 and the clock slew check
=======================================

``check-clock-slew`` was added after the runs above. It reads the final
DEF and SPEF at one corner a session (SS, TT and FF, with that corner's
Liberty alone), times both modes in turn, follows both trees from their
ports through buffers, inverters and clock gates, and fails where any pin on
them is over the 60 ps clock-path limit of the constraints. On the route-01
DEF with the leaf buffer ``clkbuf_leaf_100_core_clk`` swapped for a
BUFx2_ASAP7_75t_L it failed, as given below.

.. code-block:: text

   FAIL  SS func core_clk slew        15465 pins, worst 183.6 ps at u_llr_capture.beat_data\[255\]$_DFF_P_/CLK, 38 over 60 ps: ...
   FAIL  SS shift core_clk slew       15465 pins, worst 183.6 ps at u_llr_capture.beat_data\[255\]$_DFF_P_/CLK, 38 over 60 ps: ...
   check_clock_slew: 2 failures

On run route-03 (commit fc09c74) ``make own-checks`` first failed in
``scan-shift-final``: the port buffers that placement now inserts had taken
the place of the stitch step's output buffers, and the chain table looked
for those by name. The table now traces each scan output port back to the
last flop of its chain (commit a5e1fce), and every check passed. The figures
are given in the following table.

==================================  =========================================
Figure                              route-03
==================================  =========================================
Port registers within 30 ps         1,158 of 1,158, worst +12.5 ps SS,
                                    +8.1 ps FF
SRAM clock pins on core_clk         24 of 24
Least SRAM lead, SS / FF            41.5 / 21.7 ps
Clock slew, worst pin               51.8 ps SS, 36.7 ps TT, 31.6 ps FF, the
                                    same in both modes
Clock tree pins                     15,427 (core_clk), 104 (pclk)
SLVT share                          18,823 of 90,034, 20.9%
Starting utilization                62.03%
check-final                         all items pass, outline 246.83 x
                                    176.31 um
scan-shift-final                    17 passed, 0 failed
reset-x                             PASS
==================================  =========================================

7. Not checked
==============

- Port registers at TT and in the shift mode. The sign-off command holds
  them at every corner to its own bar, 5% of the period (35.5 ps for
  core_clk), which is looser than the plan's 30 ps.
- The pclk tree, which is reported but not bounded.
- Routed layers. Signals on M1 to M7 and M8 and M9 for supplies alone are
  held by the sign-off command's routing check; ``check-final`` holds only
  the flow's own layer setting.
- Timing of the shift and any capture cycle. The shift simulation runs at
  zero delay with ``scan_en`` at 1, and ``reset-x`` runs on the RTL, not on
  the final netlist.
- The means here are the late arrival at SS and the early one at FF, while
  the sign-off command takes the midpoint of the two, so its figures differ
  by a few ps.
