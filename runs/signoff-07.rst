.. ===========================================================================
.. signoff-07.rst
.. Whole sign-off of the revision 1.2 spare cells
.. ===========================================================================

=======================================
signoff-07: sign-off of revision 1.2
=======================================

Run signoff-07 is the whole sign-off of the spares' configuration,
``signoff run signoff/mim_top-eco2.toml --record``, on the final layout of
run eco-02 with the files of commit af9bee5. The configuration includes the
locked limits of ``mim_top`` and the bump feed points of 1.0, reads the
patched 1.1 sources and their synthesized netlist, and adds the frozen table
against the 1.1 final layout and the goals derived in the physical
datasheet, section 9.6. It wrote the configuration's rows into
``runs/signoff.csv``, against which later runs are compared.

1. Verdict
==========

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  frozen       12 of 12 items passed
   PASS  constrained  19 of 19 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS mim_top-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 24 minutes on 8 threads, with a largest process of 15 GB.
``make spares-own-checks`` then passed every own check on the spares'
folder (``own-checks: all passed``), the spare check included.

2. Figures
==========

The run's figures, with those of revision 1.1 (signoff-06), are compared in
run eco-02, section 2. No check needed an entry for the spares. The
structure check found no constant output or undriven net, since every spare
input is on a tie cell and every spare output is open, and the constrained
and clock checks pass over the unclocked spare registers, whose clock pins
carry the tie's constant. The gate-level bench ran from three random starts
and from all ones on the final netlist, with the spare registers' unknown
states unread.

3. Not checked
==============

The faults check lists no fault for this configuration, and no committed
view is compared (``rebuilt``). The DRC deck ran on 90 of the die's 450
windows, and the ``rtl`` check rests 52 of 46,197 compare points on random
cycles, as in revision 1.1.
