.. ===========================================================================
.. signoff-10.rst
.. Whole sign-off of the 1.5 GHz grade
.. ===========================================================================

===========================================
signoff-10: whole sign-off of mim_top-1500
===========================================

``signoff run signoff/mim_top-1500.toml --record`` ran on the layout of run
layout-2.0-04 (final database f8f011b6b339), with the files of commit
ffef5f7, on 10 cores, and took 27 minutes, bounded by the clock check,
which ran beside the other checks for all of them, and the mutant draw (22
minutes). It ended in ``SIGNOFF PASS
mim_top-1500: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``, and wrote the grade's figures to ``runs/signoff.csv`` (commit
c426f5d). The main figures are given in the following table, against those
of the 1.4 sign-off (run signoff-09).

======================================  ===============  ===============
Figure                                  1.4, 709 ps      2.0, 666 ps
======================================  ===============  ===============
Setup slack, functional, SS             +14.3 ps         +9.0 ps
Hold slack, functional, FF              +2.6 ps          +8.7 ps
Setup slack, shift, SS                  +32.6 ps         +101.2 ps
Clock skew, core_clk                    35.1 ps          34.5 ps
Port registers against the mean         14.4 ps          16.8 ps
Worst clock slew, TT                    39.5 ps          34.2 ps
Power at TT on the workload             130.4 mW         138.5 mW
Drop, VDD                               2.09%            1.94%
Drop, VSS                               2.42%            2.70%
Synthesized cells                       80,446           84,278
Placed cells                            93,297           95,299
Coverage, lines and branches            99.3%, 98.4%     99.3%, 98.4%
Mutants, all and control                93.3%, 95.0%     93.3%, 95.0%
DRC violations, LVS items               0, 7 of 7        0, 7 of 7
======================================  ===============  ===============

The worst setup path is an input: ``cb_data[4]`` to
``u_cb_capture.in_bits[4]``, at the corrected-bit budget of 355 ps, which
the grade keeps from 1.41 GHz. The worst output is ``mon_interval_done``
with +176.5 ps. The frozen check found no change in the ports, pins, pin
order, outline and M9 against the rebuilt 1.4 final DEF. The power goal of
142.6 mW passed at 138.5 mW (the plan's 139.8 mW). The drop on VSS, 18.9 mV
at a port buffer on the south edge (165.5, 1.6) um, is 0.7 mV more than
the plan scaled from 1.4, and leaves the chip 2.1 mV of the 21 mV; VDD
leaves it 7.4 mV.

The bench passed its 12 runs at 0.666 ns on the RTL and on the synthesized
netlist from three random starts and from all ones, with 16 symbols a
cycle. The mutant draw kept survivors 5 and 15 and, in control, 104,
the same lines as the known 1.x survivors (the bridge's ``armed`` stuck at
1 and the acknowledge's inverted match, and a line-buffer clock pin
inverted). The rtl check rests 73 of 46,216 compare points on random
cycles, all in the level sums' carry-save registers.

A draw of mutants in the APB slave and the top alone, every other module
kept (``signoff/mim_top-1500-apb.toml``, ``make grade-mutants-apb``, 2
minutes), passed its bars with 86.7% of all (26 of 30) and 95.0% in
control (19 of 20). Its survivors and their causes are:

- 15 and 26: the request fields loaded in every cycle, and bit 24 of the
  loaded write data inverted. A master that holds its fields through the
  access, as APB requires and the bench's master does, shows no change
  for the first, and no bench write reads bit 24 back for the second.
- 19: ``INTERVAL_COUNT[25]`` stuck at 0, which only the long test reaches.
- 23: the reset constant of ``metric_valid_pipe`` inverted, whose cause was
  not worked out in this release.
- 106, control: the reset flag left out of ``core_blocked``, which then
  differs only for an access sampled at the one ``pclk`` edge where the
  flag rises, before the count is loaded.

Their tests wait until the testbench's lock is lifted.

What was not run here: the project's own checks, which ``make
grade-own-checks`` runs beside this record, and any bump offset other
than that of the integration datasheet, section 5.2.
