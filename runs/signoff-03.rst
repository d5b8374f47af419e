.. ===========================================================================
.. signoff-03.rst
.. make signoff from a clean clone
.. ===========================================================================

=============================================
signoff-03: make signoff from a clean clone
=============================================

A fresh clone of commit 6111f66, with an empty build folder and an empty
home directory, was taken through ``make signoff THREADS=8``: synthesis,
every layout stage to GDS, the hand-off views, the route gate, the
equivalence proof of the routed netlist, the whole sign-off command and the
project's own checks. It took 25 minutes on 14 cores and exited 0. The
sign-off verdict was:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mim_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder, and passes in
the project's own checkout (run signoff-02). The record check compared the
run's main figures with ``runs/signoff.csv`` from signoff-02 and found them
within its bars, so the rebuilt layout equals route-04 in every recorded
figure (setup +15.9 ps at SS, hold +7.2 ps at FF, 190.2 mW, 78,989
synthesized cells). ``make own-checks`` then printed ``own-checks: all
passed``.

1. Release bars
===============

The release run (``signoff run signoff/mim_top.toml --release``) was then
made on the layout of route-04 in the project's own checkout, where the
lock check has the locked limits to compare. It passed:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mim_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
