.. ===========================================================================
.. signoff-09.rst
.. Whole sign-off of the revision 1.4 SRAM clock gates
.. ===========================================================================

=======================================
signoff-09: sign-off of revision 1.4
=======================================

Run signoff-09 is the whole sign-off of the 1.4 configuration,
``signoff run signoff/mim_top-eco4.toml --record``, on the final layout of
run eco-04 (3a7687837852) with the files of commit 550ab95. The
configuration includes the locked limits of ``mim_top`` and the bump feed
points of 1.0, reads the 1.0 sources with the 1.1, 1.3 and 1.4 patches and
their synthesized netlist, and adds the frozen table against the 1.3 final
layout and the goals derived in the physical datasheet, section 11. It
wrote the configuration's rows into ``runs/signoff.csv``.

1. Verdict
==========

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
         registers   14308 of 14308 registers' next states proved equal to the synthesised netlist
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
         total       130.4 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
         drop/VDD    2.0867 % (at most 3), 14.6 mV at input7044 (163.377, 1.35)
         drop/VSS    2.419 % (at most 3), 16.9 mV at input7041 (161.811, 1.62)
   PASS  frozen       11 of 11 items passed
   PASS  goals        8 of 8 items passed
         cells_added 138 (at most 152)   nets_rerouted 281 (at most 303)
         power_mw    130.35 (at most 133.2)
   SIGNOFF PASS mim_top-eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 27 minutes on 8 threads, beside other work on the machine.
``make gates-own-checks`` then passed every own check on the 1.4 folder
(``own-checks: all passed``): the clock check with the gated SRAM pins
judged at their gates, the clock slew at every tree pin (15,524 pins of
``core_clk``, 55.2 ps at SS), the SLVT share (25.4%), the floorplan and
scan check, the shift simulation through all 17 chains, both four-state
reset runs and the spare check with the 138 new cells listed.

An earlier whole run on the same layout, before the frozen table's
``except`` named the SRAMs, failed the frozen check alone (run eco-04,
section 6, and finding G3 of the design review). Every other check and
figure was as above.

2. Figures
==========

The run's figures, with those of revision 1.3, are compared in run eco-04,
section 4. Power at TT on the workload falls from 190.4 mW to 130.4 mW, of
which the histogram SRAM views give 1.9 mW in place of 61.7 mW, against
the 130.6 mW expected in run power-01. Setup is +14.3 ps at SS in the
functional mode and +32.6 ps in the shift mode, as in 1.3. Hold at FF is
+2.6 ps in the functional mode, at ``wdata_in[50]`` of copy 6, which the
hold stage left at +5.0 ps in the flow's extraction, and +7.5 ps in the
shift mode. The drop is 2.09% on VDD and 2.42% on VSS, and the worst VSS
point has moved from the north-east corner to a port buffer at the south
edge. The sign-off's equivalence check paired all 14,308 registers and
clock gates with the 1.4 synthesis, the 16 gates included, and the
``rtl`` check rests 50 of 46,216 compare points on random cycles.

The whole-design mutant draw caught 28 of 30 and 19 of 20 in control
logic. Its three survivors are mutants of release 1.0 that no legal run at
the ports can show (``runs/mutants.rst``): the inverted clock of one
line-buffer SRAM, the bridge's ``armed`` flag stuck at 1 and, in control
logic, the acknowledge that falls one core cycle late. None of its mutants
lies in the 1.4 gates, which sit inside the boxed SRAM wrapper.

3. Not checked
==============

The faults check lists no fault for this configuration, and no committed
view is compared (``rebuilt``). The DRC deck ran on 90 of the die's 450
windows. Power and drop rest on the SRAMs' typical-only views and on the
specification's access power per SRAM, so they are estimates.
