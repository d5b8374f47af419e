.. ===========================================================================
.. release-1.2.rst
.. Release 1.2 of mim_top, commit a047e1c
.. ===========================================================================

============================
release-1.2: mim_top 1.2
============================

Release 1.2 of ``mim_top`` is commit a047e1c. It holds releases 1.0 and 1.1
as they were, and revision 1.2 as an ECO on the routed 1.1 database: 119
clusters of spare cells in the base layers for later metal-only changes,
with no change of function (physical datasheet, section 9; runs eco-02 and
signoff-07).

1. Runs
=======

The first run is ``make signoff`` in a fresh clone of the commit, with an
empty build folder, an empty home folder and an environment of the path
alone, on 8 threads. It built the 1.0 layout to GDS with its views and
signed it off with the own checks, then applied the 1.1 ECO and did the
same, and then placed the spares on the rebuilt 1.1 database, wrote their
views, passed their route gate, proved their netlist equal to the patched
1.1 RTL, checked the bump feed points and ran the whole sign-off of
``signoff/mim_top-eco2.toml`` and the own checks on the spares' folder.
``make handoff HANDOFF_RUN=release-1.2`` then collected the 1.2 hand-off
set. The second run is ``signoff run signoff/mim_top-eco2.toml --release``
in the project's checkout at the same commit, with a clean work tree, where
the lock is compared. CI (``.ci/run``) ran in a third fresh clone with an
empty home folder, at commit 96a67c9, which adds only a documentation
change to ``tools/README.rst``. The verdicts and run times are given in the
following table.

==============================  ========  =============================================
Run                             Time      Verdict
==============================  ========  =============================================
make signoff, fresh clone       87 min    SIGNOFF PASS mim_top: 28 passed; not
                                          applicable: lock, frozen, antenna, rebuilt,
                                          levels, faults
  own checks of 1.0             --        own-checks: all passed
  (same run)                    --        SIGNOFF PASS mim_top-eco1: 29 passed; not
                                          applicable: lock, antenna, rebuilt, levels,
                                          faults
  own checks of 1.1             --        own-checks: all passed
  (same run)                    --        SIGNOFF PASS mim_top-eco2: 29 passed; not
                                          applicable: lock, antenna, rebuilt, levels,
                                          faults
  own checks of 1.2             --        own-checks: all passed
make handoff                    < 1 min   exit 0, 14 files and the manifest, revision
                                          1.2, tree clean, run release-1.2
signoff run --release           29 min    SIGNOFF PASS mim_top-eco2: 30 passed; not
                                          applicable: antenna, rebuilt, levels,
                                          faults
CI, fresh clone                 22 min    exit 0
==============================  ========  =============================================

The release run shared the machine with the fresh clone's 1.0 layout, and
CI with the clone's 1.0 and 1.1 sign-off, so their times are longer than
alone. In the fresh clone the lock check has no locked files to compare and
is not applicable. The record check of each configuration compared every
recorded figure with ``runs/signoff.csv`` and found each within its 2%.
The release run passed the lock check, the frozen check (12 of 12), the
goals (7 of 7) and the record check (16 of 16), with the same figures as
the fresh clone.

The rebuilt layouts were identical to those of the earlier releases and
runs, by SHA-256:

.. code-block:: text

   6ed653e3c029  build/mim_top/layout/11_finish.odb        (release 1.0: 6ed653e3c029)
   07dee3097954  build/mim_top-eco1/layout/11_finish.odb   (release 1.1: 07dee3097954)
   4977216ea6b2  build/mim_top-eco2/layout/11_finish.odb   (run eco-02 and CI: 4977216ea6b2)
   4157708ff9b9  build/mim_top-eco2/final/mim_top.def      (run eco-02)
   dbb57d5864ff  build/mim_top-eco2/final/mim_top.v        (run eco-02)
   5b45a1cc8000  build/mim_top-eco2/final/mim_top.spef     (run eco-02)
   39af99054a15  build/mim_top-eco2/final/mim_top.spares.txt

The 1.0 and 1.1 final DEFs matched those of the checkout as well.

2. Figures
==========

The main figures of revision 1.2 in the clean-checkout run are compared
with ``runs/signoff.csv`` and with revision 1.1 in the following table.
Power, drop and the paths through the SRAMs are estimates on the SRAMs'
typical-only views.

=========================  ==============  ==============  ==============
Figure                     1.1, release    1.2, recorded   1.2, release
=========================  ==============  ==============  ==============
Func setup at SS           +14.3 ps        +14.3 ps        +14.3 ps
Func hold at FF            +7.5 ps         +7.5 ps         +7.5 ps
Shift setup at SS          +33.7 ps        --              +32.6 ps
Shift hold at FF           +7.5 ps         --              +7.5 ps
Power at TT                190.39 mW       190.40 mW       190.40 mW
IR drop VDD, VSS           2.09%, 2.50%    --              2.09%, 2.50%
Standard-cell area         12,391 um2      12,580 um2      12,580 um2
Die area (goal 43,520)     43,519 um2      43,519 um2      43,519 um2
Wire length                567,205 um      568,276 um      568,276 um
Synthesized cells          80,806          80,806          80,806
Timed endpoints            62,538          62,538          62,538
Throughput                 16 a cycle      16 a cycle      16 a cycle
=========================  ==============  ==============  ==============

The ECO's own figures in the release run were 1,428 cells added, none
removed, resized or moved, and 384 nets rerouted, within the goals of
1,428, 0 and 476. Coverage was 99.3% of lines and 97.6% of branches, and the
mutant draw over all modules caught 27 of 30 and 19 of 20, as in release
1.1. The spare check passed in the fresh clone with the figures of run
eco-02 (reach 23.50 um worst, 30 clusters within 50 um of the register
block, four in each histogram channel).

3. Not run
==========

The register-only mutant draw (``make eco-mutants-registers``) is not part
of ``make signoff``. It ran in CI and caught 30 of 30 and 20 of 20. The
fresh clone's sign-off had no lock to compare, which only the release run
in the checkout did. No committed view is compared by the sign-off
(``rebuilt``), and no fault is listed for any configuration. No metal-only
change was made with the spares.
