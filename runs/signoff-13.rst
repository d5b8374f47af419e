.. ===========================================================================
.. signoff-13.rst
.. Whole sign-off of the final 2.1 layout
.. ===========================================================================

===============================================
signoff-13: whole sign-off of the 2.1 layout
===============================================

The final layout of revision 2.1 (database d13ab20af453, the layout of
run layout-2.1-03 with the routed ECO of commit 2868d6e) was signed off in
two runs. First, in the checkout, ``signoff run signoff/mim_top-1500.toml
--only size,bench,placement,routing,power,slack,constrained,exceptions,electrical
--record`` passed its nine checks, electrical among them (13 of 13, the
slew of signoff-12 mended), and wrote the grade's figures to
``runs/signoff.csv`` (commit 3113050). Second, the grade's part of ``make
signoff`` in a fresh clone of commit 3113050 (run release-2.1) ran the
whole sign-off and ended in ``SIGNOFF PASS mim_top-1500: 29 passed; not
applicable: lock, antenna, rebuilt, levels, faults``, with the record
check passing 16 of 16 items and the goals 3 of 3. The main figures are
given in the following table, against those of 2.0 (run signoff-10).

======================================  ===============  ===============
Figure                                  2.0, signoff-10  2.1, signoff-13
======================================  ===============  ===============
Setup slack, functional, SS             +9.0 ps          +8.7 ps
Hold slack, functional, FF              +8.7 ps          +4.8 ps
Setup slack, shift, SS                  +101.2 ps        +94.5 ps
Hold slack, shift, FF                   +8.7 ps          +7.3 ps
Power at TT on the workload             138.5 mW         141.1 mW
Drop, VDD                               1.94%            2.26%
Drop, VSS                               2.70%            2.87%
Synthesized cells                       84,278           84,219
Wire length                             585,884 um       606,941 um
Coverage, lines and branches            99.3%, 98.4%     99.3%, 98.4%
Mutants, all and control                93.3%, 95.0%     93.3%, 95.0%
DRC violations, LVS items               0, 7 of 7        0, 7 of 7
======================================  ===============  ===============

The worst setup path is an input, ``cb_data[88]`` to
``u_cb_capture.in_bits[88]``, at the corrected-bit budget of 355 ps. The
worst hold path at FF is ``g_copy[5].u_hist_copy.write_word[2]`` into its
register file, +4.8 ps, where 2.0 had +8.7 ps; the flow's own reading was
+7.4 ps. The frozen check found no change in the ports, pins, pin order,
outline and M9 against the rebuilt 1.4 final DEF. The power goal of 142.6
mW passed at 141.1 mW: the standard cells draw 65.1 mW against 62.4 mW in
2.0, with 765 more standard cells in the final layout and 3.6% more
wire. The drop
on VSS, 20.1 mV at an LLR port buffer on the south edge (101.7, 1.6) um,
leaves the chip 0.9 mV of the 21 mV, against 2.1 mV in 2.0; VDD leaves it
5.2 mV. The mutant draw kept survivors 5 and 15 and, in control, 103: a
line-buffer clock pin inverted, the bridge's ``armed`` stuck at 1 and its
inverted match on ``req_seen``, the lines of the known 1.x survivors.

The project's own checks of the final layout passed, run by ``make
grade-own-checks`` in the checkout (commit 2868d6e) and again in the fresh
clone: clocks (port registers +26.6 ps at SS and +8.4 ps at FF against the
mean, SRAM early branch lead 47.3 ps at SS), clock slew (50.9 ps SS, 35.9
ps TT, 31.1 ps FF), cells (24.5% SLVT, 63.42% starting utilization),
floorplan and scan, shift simulation, four-state reset on the RTL and the
final netlist, spares (1,210 in 121 clusters, reach 23.43 um), the SRAM
port clock check on the RTL and both netlists, the drop-in check against
the rebuilt 1.4 views, the pin table, the RTL against 1.4 with the APB
slave and the burst unit boxed, the reset-window test, the bench's reset
runs, the burst-start test with its survivor run and the burst unit's
bench. The proof of the final netlist against the 2.1 RTL passed
(``make grade-equiv``).

A run of ``signoff run --release`` in the checkout, beside the fresh clone,
was ended by the machine's out-of-memory killer after 45 minutes, with 17
checks passed. Started again alone, it ended in ``SIGNOFF PASS
mim_top-1500: 30 passed``, the lock compared (``release-2.1.rst``).
