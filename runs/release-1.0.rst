.. ===========================================================================
.. release-1.0.rst
.. Release 1.0 of mim_top from a clean checkout
.. ===========================================================================

===========================================
release-1.0: mim_top 1.0, commit 9540449
===========================================

Release 1.0 of ``mim_top`` is commit 9540449, the layout of run route-06.
Two runs were made on that commit, one after the other, and both ended in
``SIGNOFF PASS``. Nothing stood in ``signoff/pending`` or ``tb/pending``,
neither of which exists.

1. Runs
=======

The first run is ``make signoff`` in a fresh clone of the commit, with an
empty build folder and an empty home folder, on 8 threads. It synthesized
the RTL, built the layout to GDS, wrote the hand-off views and compared
them with the block, passed the route gate, proved the final netlist equal
to the RTL, checked the bump feed points against the layout, and ran the
whole sign-off and the project's own checks. The rebuilt layout was
identical to that of ``build/mim_top`` (the same SHA-256 of the final
database, ``6ed653e3c029``). ``make handoff`` then collected the hand-off
set, whose manifest names the commit with a clean tree and the run
release-1.0. The second run is ``signoff run signoff/mim_top.toml
--release`` in the project's checkout at the same commit, where the lock
is compared. The verdicts and run times are given in the following table.

==============================  ========  =============================================
Run                             Time      Verdict
==============================  ========  =============================================
make signoff, fresh clone       30 min    SIGNOFF PASS mim_top: 28 passed; not
                                          applicable: lock, frozen, antenna, rebuilt,
                                          levels, faults
make own-checks (part of it)    --        own-checks: all passed
make handoff                    < 1 min   exit 0, 13 files and the manifest
signoff run --release           25 min    SIGNOFF PASS mim_top: 29 passed; not
                                          applicable: frozen, antenna, rebuilt,
                                          levels, faults
==============================  ========  =============================================

In the fresh clone the lock check has no locked files to compare and is not
applicable, and the record check compared all 14 recorded figures with
``runs/signoff.csv`` and found each within its 2%. The release run also
passed the lock check (2 of 2 items) and the record check, with the same
figures as the clean-checkout run.

2. Figures
==========

The main figures of the clean-checkout run are compared with
``runs/signoff.csv`` (signoff-05) in the following table. Power, drop and
the paths through the SRAMs are estimates on the SRAMs' typical-only views.

=========================  ===================  ===================
Figure                     runs/signoff.csv     release-1.0
=========================  ===================  ===================
Func setup at SS           +14.3 ps             +14.3 ps
Func hold at FF            +7.5 ps              +7.5 ps
Shift setup at SS          --                   +80.5 ps
Power at TT                190.32 mW            190.32 mW
IR drop VDD, VSS           --                   2.09%, 2.50%
Standard-cell area         12,372 um2           12,372 um2
Die area (goal 43,520)     43,519 um2           43,519 um2
Wire length                566,340 um           566,340 um
Synthesized cells          78,989               78,989
Timed endpoints            62,410               62,410
Throughput                 16 symbols a cycle   16 symbols a cycle
=========================  ===================  ===================

3. Not run
==========

CI (``.ci/run``, which runs ``make ci``) was also run in a fresh clone of
the commit with an empty home folder and an empty environment besides the
path. It passed in 14 minutes: the function checks, the layout through
detailed routing with its route gate, the equivalence proof of the routed
netlist, the scan shift, the early sign-off of the placed design and the
floorplan check. The bump array was solved at the offset of the physical
datasheet only, and the chip places the bumps.
