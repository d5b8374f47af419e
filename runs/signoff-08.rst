.. ===========================================================================
.. signoff-08.rst
.. Whole sign-off of the revision 1.3 metal-only change
.. ===========================================================================

=======================================
signoff-08: sign-off of revision 1.3
=======================================

Run signoff-08 is the whole sign-off of the 1.3 configuration,
``signoff run signoff/mim_top-eco3.toml --record``, on the final layout of
run eco-03 with the files of commit e871fce. The configuration includes the
locked limits of ``mim_top`` and the bump feed points of 1.0, reads the 1.0
sources with the 1.1 and 1.3 patches and their synthesized netlist, and
adds the frozen table against the 1.2 final layout, with the base layers
held, and the goals derived in the physical datasheet, section 10.4. It
wrote the configuration's rows into ``runs/signoff.csv``.

1. Verdict
==========

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
         registers   14292 of 14292 registers' next states proved equal to the synthesised netlist
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  frozen       10 of 10 items passed
   PASS  goals        7 of 7 items passed
         nets_rerouted 30 (at most 81)
   SIGNOFF PASS mim_top-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 21 minutes on 8 threads. ``make metal-own-checks`` then passed
every own check on the 1.3 folder (``own-checks: all passed``), the spare
check and the used spare register's line of the floorplan check included.

2. Figures
==========

The run's figures, with those of revision 1.2, are compared in run eco-03,
section 3. Setup is +14.3 ps at SS and hold +7.5 ps at FF in the functional
mode, and +32.6 ps and +7.5 ps in the shift mode, as in 1.2. The drop is
2.09% on VDD and 2.50% on VSS at 190.4 mW, and the worst clock slew at TT is
39.5 ps. The sign-off's equivalence check paired the used spare register
with ``u_regs.ctrl[5]`` of the 1.3 synthesis unaided. The whole-design
mutant draw caught 27 of 30 and 19 of 20 in control logic, and its
survivors are the four of release 1.0 that no legal run at the ports can
show (``runs/mutants.rst``): the inverted clock of one line-buffer SRAM,
the bridge's ``armed`` flag stuck at 1, the inverted test enable of a clock
gate and, in control logic, the acknowledge that falls one core cycle
late.

3. Not checked
==============

The faults check lists no fault for this configuration, and no committed
view is compared (``rebuilt``). The DRC deck ran on 90 of the die's 450
windows, and the ``rtl`` check rests 51 of 46,200 compare points on random
cycles.
