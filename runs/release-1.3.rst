.. ===========================================================================
.. release-1.3.rst
.. Release 1.3 of mim_top, commit 0cd9f02
.. ===========================================================================

============================
release-1.3: mim_top 1.3
============================

Release 1.3 of ``mim_top`` is commit 0cd9f02. It holds releases 1.0, 1.1
and 1.2 as they were, and revision 1.3 as a metal-only change on the base
layers of 1.2: ``CTRL[5]`` (``ALARM_MASK``) and ``ID`` 0x4D494D13, made
from ten spare cells (the specification, section 3.9; physical datasheet,
section 10; runs bench-1.3, eco-03 and signoff-08).

1. Runs
=======

The first run is ``make signoff`` in a fresh clone of the commit, with an
empty build folder, an empty home folder and an environment of the path
alone, on 8 threads. It built the 1.0 layout to GDS with its views and
signed it off with the own checks, applied the 1.1 ECO and did the same,
placed the spares on the rebuilt 1.1 database and did the same, and then
made the metal-only change on the rebuilt 1.2 database, wrote its views,
passed its route gate, proved its netlist equal to the patched 1.3 RTL,
checked the bump feed points and ran the whole sign-off of
``signoff/mim_top-eco3.toml`` and the own checks on the 1.3 folder. ``make
handoff HANDOFF_RUN=release-1.3`` then collected the 1.3 hand-off set. The
second run is ``signoff run signoff/mim_top-eco3.toml --release`` in the
project's checkout at the same commit, with a clean work tree, where the
lock is compared. CI (``.ci/run``) ran in a third fresh clone with an empty
home folder at the same commit. The verdicts and run times are given in
the following table.

==============================  ========  =============================================
Run                             Time      Verdict
==============================  ========  =============================================
make signoff, fresh clone       108 min   SIGNOFF PASS mim_top: 28 passed; not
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
  (same run)                    --        SIGNOFF PASS mim_top-eco3: 29 passed; not
                                          applicable: lock, antenna, rebuilt, levels,
                                          faults
  own checks of 1.3             --        own-checks: all passed
make handoff                    < 1 min   exit 0, 14 files and the manifest, revision
                                          1.3, tree clean, run release-1.3
signoff run --release           31 min    SIGNOFF PASS mim_top-eco3: 30 passed; not
                                          applicable: antenna, rebuilt, levels,
                                          faults
CI, fresh clone                 27 min    exit 0
==============================  ========  =============================================

The release run and CI shared the machine with the fresh clone's sign-off
runs, so their times are longer than alone. In the fresh clone the lock
check has no locked files to compare and is not applicable. The record
check of each configuration compared every recorded figure with
``runs/signoff.csv`` and found each within its 2%. The release run passed
the lock check, the frozen check (10 of 10, base layers included), the
goals (7 of 7) and the record check (16 of 16), with the same figures as
the fresh clone.

The rebuilt layouts were identical to those of the earlier releases and
runs, by SHA-256:

.. code-block:: text

   6ed653e3c029  build/mim_top/layout/11_finish.odb        (release 1.0: 6ed653e3c029)
   07dee3097954  build/mim_top-eco1/layout/11_finish.odb   (release 1.1: 07dee3097954)
   4977216ea6b2  build/mim_top-eco2/layout/11_finish.odb   (release 1.2: 4977216ea6b2)
   2824550d70ca  build/mim_top-eco3/layout/11_finish.odb   (run eco-03 and CI: 2824550d70ca)
   7604d4b50c6e  build/mim_top-eco3/final/mim_top.def      (run eco-03)
   ad8ac034d4ec  build/mim_top-eco3/final/mim_top.v        (run eco-03)
   99ac54956eb0  build/mim_top-eco3/final/mim_top.spef     (run eco-03)
   6bb18c2508ef  build/mim_top-eco3/final/mim_top.spares.txt
   fe42f87d3da2  build/mim_top-eco3/scan/chains.txt

The 1.3 final DEF, netlist, SPEF, spare list and chain list matched those
of the checkout, whose layout is that of run eco-03.

2. Figures
==========

The main figures of revision 1.3 in the clean-checkout run are compared
with ``runs/signoff.csv`` and with revision 1.2 in the following table.
Power, drop and the paths through the SRAMs are estimates on the SRAMs'
typical-only views. Every 1.3 figure lies within 2% of the 1.2 rows of
``runs/signoff.csv`` as well.

=========================  ==============  ==============  ==============
Figure                     1.2, release    1.3, recorded   1.3, release
=========================  ==============  ==============  ==============
Func setup at SS           +14.3 ps        +14.3 ps        +14.3 ps
Func hold at FF            +7.5 ps         +7.5 ps         +7.5 ps
Shift setup at SS          +32.6 ps        --              +32.6 ps
Shift hold at FF           +7.5 ps         --              +7.5 ps
Power at TT                190.40 mW       190.40 mW       190.40 mW
IR drop VDD, VSS           2.09%, 2.50%    --              2.09%, 2.50%
Standard-cell area         12,580 um2      12,580 um2      12,580 um2
Die area (goal 43,520)     43,519 um2      43,519 um2      43,519 um2
Wire length                568,276 um      568,433 um      568,433 um
Synthesized cells          80,806          80,517          80,517
Timed endpoints            62,538          62,542          62,542
Throughput                 16 a cycle      16 a cycle      16 a cycle
=========================  ==============  ==============  ==============

The synthesized count is that of each revision's reference netlist, the
1.3 RTL for 1.3, and the layout's cells are those of 1.2 in both. The
change's own figures in the release run were no cell added, removed,
resized or moved and 30 nets rerouted, within the goals of 0 and 81.
Coverage was 99.3% of lines and 97.6% of branches, and the mutant draw over
all modules caught 27 of 30 and 19 of 20, as in release 1.2. The spare
check passed in the fresh clone with the figures of run eco-03 (10 spares
in use, reach 23.50 um worst over the unused ones), and the shift
simulation passed through every chain, chain 13 at 901 flip-flops.

3. Not run
==========

The register-only mutant draw of 1.3 (``make metal-mutants-registers``) is
not part of ``make signoff``. It ran in CI and caught 30 of 30 and 20 of
20. The fresh clone's sign-off had no lock to compare, which only the
release run in the checkout did. No committed view is compared by the
sign-off (``rebuilt``), and no fault is listed for any configuration. No
fault simulation of the used spares was run.
