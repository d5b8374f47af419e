.. ===========================================================================
.. signoff-12.rst
.. Whole sign-off of layout-2.1-03, failed on one slew and the record
.. ===========================================================================

==================================================
signoff-12: whole sign-off of layout-2.1-03
==================================================

``make grade-signoff`` ran ``signoff run signoff/mim_top-1500.toml`` on the
layout of run layout-2.1-03 (final database 16dd98fa86dd), with the files
of commit 0f05c04, beside a release run that was later stopped, and took
60 minutes, bounded by the clock check. It ended in ``SIGNOFF FAIL
mim_top-1500 (not signed off): 28 passed; failed: electrical, record``:

::

   FAIL  electrical   11 of 13 items passed, 631 s
           fail slew/func/SS: 2 pins over; worst u_llr_capture.beat_data[197]$_DFF_P_/D 0.3247 ns (at most 0.32), input5824/Y 0.3228 ns (at most 0.32)
   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 6.0694e+05, recorded as 5.8588e+05 (within 1.17e+04)

The slew is that of one LLR port buffer, sized down to ``HB1xp67`` by the
global-route repair, which drives 107 um to its capture register. The
flow's extraction read 276 ps there, inside the routed ECO's 10% margin,
so the ECO left it. The fix keeps 20% of the slew limit in the routed ECO
(``flow/rev-2.1-flow.patch``, commit 2868d6e), which then put a buffer on
that net. The record failed because ``runs/signoff.csv`` held the figures
of 2.0, and the wire length of 2.1 is 3.6% longer; the figures were
recorded again on the final layout (run signoff-13).

Every other check passed, among them slack, clocks, power (141.1 mW
against the goal of 142.6 mW), ir, drc, lvs, frozen, equiv, the bench on
the RTL and both netlists, coverage and the mutant draw. The sign-off's
figures were setup +8.2 ps at SS and hold +4.8 ps at FF, 84,219
synthesized cells and 60,934 timed endpoints. On these parasitics the
worst path from ``u_regs.ctrl[0]`` into the burst units, queried in the
sign-off's own timing setup, has +52.1 ps at SS, to
``g_pol[1].u_burst.short2_beat[1]`` through the gate of the carried run
and its adder (design review, section 7, B2). The project's own checks of
this run were made on the next layout, since the make that ran them
rebuilt the layout with the fix first.
