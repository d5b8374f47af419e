.. ===========================================================================
.. power-01.rst
.. Power of revision 1.3 and the expected power and drop of 1.4
.. ===========================================================================

=================================================================
power-01: power breakdown of 1.3, expected power and drop of 1.4
=================================================================

Revision 1.4 gates each port clock (``rclk``, ``wclk``) of the eight
histogram SRAMs by that port's own enable (``ren_in``, ``wen_in``), as an
ECO on the routed 1.3 database (physical datasheet, section 11). This run
splits the power of 1.3 and derives the power and static drop expected of
1.4 before any 1.4 layout exists. It read the whole sign-off of 1.3 (run
signoff-08, ``build/signoff/mim_top-eco3``) and the routed 1.3 database
(``build/mim_top-eco3/layout/11_finish.odb``, 2824550d70ca, the layout of
release 1.3 at commit 0cd9f02), with the two scripts of commit e54fe84
on the files of commit d6c0116. The SRAM views are typical-only, so every power and drop figure of
this record rests on them and is an estimate.

The figures were produced by two commands. The first takes 5 s:

.. code-block:: text

   python3 scripts/power_breakdown.py --gated /var/cache/jonesboro-mim/power01/gated.tsv

The second runs in the router as the stages do (``PNR`` of
``tools/tools.mk``, 4 threads), in 10 s for its four solves:

.. code-block:: text

   TOP=mim_top BLOCK=/var/cache/jonesboro-mim/power01/ir THREADS=4 \
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
   IR_ODB=build/mim_top-eco3/layout/11_finish.odb \
   IR_POWER=build/signoff/mim_top-eco3/power/instances.tsv \
   IR_GATED=/var/cache/jonesboro-mim/power01/gated.tsv \
   IR_BUMPS=signoff/mim_top.bumps.toml \
   IR_REPORT=build/signoff/mim_top-eco3/report.json \
   IR_SIGNOFF=build/signoff/mim_top-eco3/ir \
   $(PNR) scripts/ir_estimate.tcl

1. Power of 1.3 by kind
=======================

The script reads ``power/instances.tsv``, ``activity/activity.tcl`` and
``report.json`` of the sign-off and the ``[power]`` table of the locked
limits. Clock tree cells are the instances named ``clkbuf_*`` and
``sram_clk_*`` (there is no ``clkload*``) and every ``ICG*`` master.
Registers are the DFF and SDF masters, which the script checks to be
exactly the cells with a CLK pin besides the clock gates (14,529, the
14,292 registers of the design and 237 unused spares). No other cell has an
output at the full rate of ``core_clk`` or ``pclk`` with half duty. The
split on the workload at TT is given in the following table, in mW.

======================  ======  ========  =========  =======  ======  =======  =====
Kind                    Cells   Internal  Switching  Leakage  Limits  Total    Share
======================  ======  ========  =========  =======  ======  =======  =====
Histogram SRAM views    8       60.712    0.000      1.031    9.600   71.344   37.5%
Line-buffer SRAM views  8       30.499    0.458      1.031    28.000  59.988   31.5%
Clock tree cells        624     2.776     5.471      0.003    --      8.250    4.3%
Registers               14,529  23.173    3.183      0.080    --      26.436   13.9%
Combinational logic     78,006  8.274     15.896     0.211    --      24.381   12.8%
Total                   93,175  125.435   25.009     2.356    37.600  190.399  100%
======================  ======  ========  =========  =======  ======  =======  =====

The limits add 8 x 3.5 mW (fakeram7_64x256) and 8 x 1.2 mW
(fakeregfile_128x64). The total equals ``power_mw`` of the report to
0.0001 mW, and the kinds match the sign-off's own groups exactly (clock
8.250, sequential 26.436, combinational 24.381, macro 131.332 mW). The
387,477 fill and tap cells draw nothing.

2. Power of 1.3 by unit
=======================

A unit is the first level of the instance hierarchy, with the generate
scopes in front of it (``g_copy[N].u_hist_copy``), and the cells of the
top level form a row of their own. The script prints every unit on its own
row, and the copies of a generate loop are summed in the following table,
in mW.

====================================  ======  ======  ========  =========  =======  ======  ======
Unit                                  Copies  Cells   Internal  Switching  Leakage  Limits  Total
====================================  ======  ======  ========  =========  =======  ======  ======
``g_copy[N].u_hist_copy``             8       2,456   61.101    0.008      1.040    9.600   71.746
``u_line_buffer``                     1       2,217   33.607    0.759      1.037    28.000  63.403
Top level                             1       78,846  11.052    21.364     0.214    --      32.629
``g_lane[N].g_bit[N].u_bit_metric``   128     3,328   8.458     1.402      0.005    --      9.892
``u_llr_capture``                     1       2,052   5.492     0.796      0.005    --      6.294
``g_level[N].u_level_sum``            8       872     2.141     0.511      0.008    --      2.659
``u_cb_capture``                      1       390     1.036     0.119      0.001    --      1.156
``g_pol[N].u_burst``                  2       346     0.637     0.018      0.002    --      0.657
``u_hist_readout``                    1       258     0.467     0.001      0.001    --      0.469
``u_regs``                            1       212     0.382     0.000      0.001    --      0.383
``g_acc[N].u_metric_acc``             8       384     0.312     0.026      0.000    --      0.343
``u_interval``                        1       1,245   0.298     0.002      0.004    --      0.304
``g_acc[N].u_error_acc``              8       384     0.264     0.000      0.000    --      0.272
Six further units                     6       185     0.193     0.003      0.002    --      0.197
====================================  ======  ======  ========  =========  =======  ======  ======

The top level holds the clock tree, the port, hold and repair buffers and
the logic that synthesis left outside the modules. Each histogram copy
draws 8.97 mW, nearly all of it in the clock pins of its SRAM.

3. Histogram SRAMs with gated port clocks
=========================================

The fakeregfile_128x64 view charges 1.345 pJ on every edge of ``rclk`` and
``wclk``, and both run at 2.82087e9 transitions a second (f_core 1.41044
GHz), which is 3.794 mW a pin and 7.588 of the view's 7.589 mW of internal
power. With a port clock gated, its pin toggles only in the cycles in
which the enable is high. The expected power of each SRAM view is its
leakage, the internal power of its data pins (the view's internal power
less that of the clock pins), the unchanged output switching and, for each
clock pin, 1.345 pJ x 2 x f_core x the duty of its enable. For copy 0 the
script prints:

.. code-block:: text

   g_copy[0]  data 7.58907 - 1.345 pJ x 5.64174 G/s = 0.00093 mW
              gated 0.12890 + 0.00093 + 0.00003 + 1.345 pJ x 2 x 1.41044 GHz x (0.01669 + 0.01382) = 0.24562 mW

The duty of each enable and the resulting power are given in the following
table.

=========  ===========  ===========  =========  ==========  ==========
Copy       ``ren_in``   ``wen_in``   View (mW)  Gated (mW)  Saved (mW)
=========  ===========  ===========  =========  ==========  ==========
0          1.669%       1.382%       7.7180     0.2456      7.4724
1          1.526%       1.238%       7.7179     0.2346      7.4833
2          1.591%       1.303%       7.7179     0.2396      7.4783
3          1.651%       1.364%       7.7180     0.2442      7.4737
4          1.645%       1.357%       7.7180     0.2437      7.4743
5          1.624%       1.337%       7.7180     0.2422      7.4758
6          1.597%       1.310%       7.7180     0.2401      7.4778
7          1.615%       1.328%       7.7180     0.2415      7.4765
Sum        --           --           61.7438    1.9316      59.8121
=========  ===========  ===========  =========  ==========  ==========

Of the 0.24 mW that is left, 0.129 mW is the view's leakage. The limits'
1.2 mW stays on each SRAM, so an SRAM carries about 1.44 mW in 1.4 against
8.92 mW in 1.3.

4. Expected power of 1.4
========================

The cells that 1.4 adds are estimated from cells of 1.3 as given in the
following table. The 16 gates see every clock edge and are taken at the
mean of the 12 ICG cells of 1.3. The 16 pin buffers toggle in enabled
cycles only and are taken at the per-cycle power of the 16 BUFx12f branch
buffers (``sram_clk_driver*``), times the duty of their port, plus their
leakage. The hold cells are taken at the mean of the 1,022 HB cells whose
input toggles within the range of the histogram SRAMs' own inputs
(6.3e4 to 4.4e7 a second).

=====================================  ==================  ========
Item                                   Count               mW
=====================================  ==================  ========
Revision 1.3, sign-off                 --                  190.399
Histogram SRAM port clocks gated       8 views             -59.812
ICGx1 gates                            16 x 1.664 uW       +0.027
BUFx12f pin buffers                    16 x 0.210 uW       +0.003
Hold cells at the SRAM inputs          110 x 0.0042 uW     +0.000
Revision 1.4, expected                 --                  130.617
=====================================  ==================  ========

The expected power is 130.6 mW, 59.8 mW (31.4%) under 1.3. The added cells
come to 0.030 mW, so their estimates cannot move the total.

5. Expected drop of 1.4
=======================

``scripts/ir_estimate.tcl`` solves the routed 1.3 grid as ``flow/ir.tcl``
solves the placed one (``set_pdnsim_inst_power``, ``analyze_power_grid``
with a ``.vsrc`` file for each rail), with every instance at its power in
``instances.tsv`` and each SRAM with the limits' power on top. Each of the
198 VDD and 120 VSS points of ``signoff/mim_top.bumps.toml`` is a source
1.6 um wide, the width of the M9 strap under it. The grid is solved once at
the 1.3 powers (190.399 mW) and once with the eight histogram SRAMs at
their gated power plus 1.2 mW (130.587 mW, which leaves out the 0.030 mW of
cells that the 1.3 database does not hold). The report reads:

.. code-block:: text

   drop, mV        sign-off 1.3  own 1.3  own 1.4   ratio  1.4 by ratio  1.4 by pin  headroom
   VDD                    14.61    14.93    14.93  1.0000         14.61       14.61      6.39
   VSS                    17.47    21.86    17.54  0.8021         14.01       16.95      4.05

   VSS  sign-off 1.3   17.47 mV at sram_clk_receiver7538    (232.3620, 172.2600)  SRAM  17.00 mV at g_copy[7]
   VSS  own 1.3        21.86 mV at sram_clk_receiver7538    (232.3620, 172.2600)  SRAM  19.04 mV at g_copy[7]
   VSS  own 1.4        17.54 mV at input7338                (226.1250, 1.6200)  SRAM   4.61 mV at g_copy[7]
   VSS  1.4 by pin     16.95 mV at input7041                (161.8110, 1.6200)  SRAM   2.57 mV at g_copy[7]

The own solve of 1.3 reads 2.2% more than sign-off on VDD and 25% more on
VSS, at the same worst pins. It gave the same 21.9 mV on VSS when the
points were fed as sign-off feeds them (the M9 pins turned into wires and
a pin box at each point) and with the layer resistances set as sign-off
sets them, so the difference lies between the two tools' solvers and not
in the set-up. Only the ratio of the own solves is used.

On VDD the worst pin is a port buffer at the south edge (``input7044``) in
every solve, the gating does not change its drop, and 1.4 is expected at
the 14.61 mV (2.09%) of 1.3. On VSS the ratio of the worst drops gives
14.01 mV (2.00%), but the worst pin moves from the north-east corner to
the south edge. There, sign-off's own solve of 1.3 already reads 16.97 mV
at ``input7041``, and the own solves change that pin by only -0.02 mV. The
script therefore also adds to each pin's sign-off drop the change of the
own solves at that pin, which gives 16.95 mV (2.42%) on VSS. The larger of
the two figures is the expected drop, as given in the following table.

=====  ===============  ==============  ===============  ==================
Rail   1.3, sign-off    1.4 by ratio    1.4 expected     Headroom to 21 mV
=====  ===============  ==============  ===============  ==================
VDD    14.6 mV, 2.09%   14.6 mV, 2.09%  14.6 mV, 2.09%   6.4 mV
VSS    17.5 mV, 2.50%   14.0 mV, 2.00%  16.9 mV, 2.42%   4.1 mV
=====  ===============  ==============  ===============  ==================

The histogram SRAMs fall from 12.99 to 2.30 mV on VDD and from 19.04 to
4.61 mV on VSS in the own solves, so after 1.4 the drop is set by the south
edge on both rails and no longer by the SRAMs.

6. Further recovery
===================

The script searched for power that an ECO could recover without moving or
resizing a placed cell. Its table and verdict were:

.. code-block:: text

   candidate                                        basis                         cost or bar  saves mW
   gate every rarely changing register by its D     bound       new enables, sinks off leaves     2.641
     of which the 914 with an enable                bound       39 gates or more, hold repair     2.212
   gate whole ungated leaves                        bound  one enable for all sinks of a leaf     4.861
   gate the line-buffer SRAM clocks by ce_in     estimate     net of 0.124 for gates, buffers     0.206
   swap SL cells to L where a twin exists        estimate          resizes cells, not allowed     0.190
   SRAM view leakage                             estimate                  fixed by the views     0.000

   yardstick: 1% of the expected 1.4 power is 1.306 mW

Of the 14,529 registers, 7,951 are on ungated leaves (22.3 mW, and 4.86 mW
in their 189 leaf buffers). Of those, 1,102 have a D that changes in fewer
than 1% of cycles, and 914 of them have an enable in the netlist name, in
39 register groups such as ``u_hist_readout.bin_count`` (0.23 mW) and
``u_line_buffer.valid_array`` (0.22 mW). Their figure is a bound, since it
takes each enable to be as rare as the changes of D, and an enable can be
asserted while D keeps its value. A query of the final netlist outside the
script found that only 4 of the 173 ungated ``core_clk`` leaves carry
rarely changing sinks alone. The line-buffer SRAMs have ``ce_in`` high in
98.9% of cycles (``we_in`` 49.0%, which does not gate the single clock).
Standard cells leak 0.293 mW in all, 0.212 mW of it in SL cells.

No candidate justifies a further ECO. Register clock gating is the only one
above 1% of the expected power, and only as a bound (2.2 mW with the
netlist's own enables, 1.7%). It would take 39 or more gates, move 914
clock pins off their leaves and repair hold on the paths into them, which
is a larger change than 1.4 itself. It is better left to the clock gating
of synthesis at a full layout.

7. Failure checks
=================

The script must fail on a missing file, a line that it cannot parse and a
missing figure. A copy of ``instances.tsv`` cut at 20 MB ended in the
middle of a number, so its last line still held six fields that parse:

.. code-block:: text

   $ head -c 20000000 build/signoff/mim_top-eco3/power/instances.tsv > /tmp/instances_truncated.tsv
   $ python3 scripts/power_breakdown.py --instances /tmp/instances_truncated.tsv; echo $?
   power_breakdown: /tmp/instances_truncated.tsv:389588: cannot parse '_089201_\tAO32x1_ASAP7_75t_L\t7.733183537972366e-11\t5.4882067640482646e-11\t8.9710905371021e-10\t1.0293229601998'
   1

The line is refused because its total no longer equals the sum of its
three parts. A copy cut at a line end (300,000 lines) stopped on the
registers that ``activity.tcl`` names and the table lacks, a copy of
``activity.tcl`` cut at 5 MB on its last line, a missing ``report.json``
on the file and a report without ``clock_power_mw`` on that figure, each
with exit status 1. The drop script stops with status 1 on a file that it
cannot open.

8. Not done or not checked
==========================

- No 1.4 layout was solved. Both estimates take the activity of 1.3 for
  every net but the SRAM clock pins, and the power at TT alone, from
  sign-off's activity without cell delays (no glitch power).
- The receiver buffers of the histogram branches will drive two gate
  inputs in place of two 25 fF SRAM pins. Their 0.279 mW of switching will
  mostly go, which is not counted, so the expected power is high by about
  that much.
- The pin buffers are estimated from branch buffers with a lighter load
  than an SRAM pin, and 110 hold cells were assumed where section 11.2
  bounds 120. At the duties and rates of section 4 either changes the
  total by less than 0.01 mW.
- The own solver reads 25% more than sign-off on VSS in the north-east
  corner of 1.3, and the cause was not found. The per-pin figure rests on
  sign-off's own 1.3 drops where the worst 1.4 pins lie, and the ratio
  figure on the own solves alone.
- The bump offsets other than that of section 3.1 were not solved, and the
  drop was solved at TT power only.
- The enable duty of the registers of section 6 is not in the activity
  file under a name that the script can find, so their figures stay bounds.
