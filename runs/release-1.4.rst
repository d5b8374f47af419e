.. ===========================================================================
.. release-1.4.rst
.. Release 1.4 of mim_top, commit 8ccfc93
.. ===========================================================================

============================
release-1.4: mim_top 1.4
============================

Release 1.4 of ``mim_top`` is commit 8ccfc93. It holds releases 1.0 to 1.3
as they were, and revision 1.4 as an ECO on the routed 1.3 layout: the
clock of each port of the eight histogram SRAMs gated by that port's own
enable, with the function, ports, registers and outline of 1.3 (the
specification, section 5; physical datasheet, section 11; runs power-01,
eco-04 and signoff-09).

1. Runs
=======

The first run is ``make signoff`` in a fresh clone of the commit, with an
empty build folder, an empty home folder and an environment of the path
alone, on 8 threads. It built the 1.0 layout to GDS with its views and
signed it off with the own checks, then did the same for the 1.1 ECO on
the rebuilt 1.0 database, the 1.2 spares on the rebuilt 1.1 database and
the 1.3 metal-only change on the rebuilt 1.2 database, and then made the
1.4 clock gates on the rebuilt 1.3 database, wrote their views, passed
their route gate, proved the netlist equal to the patched 1.4 RTL, checked
the bump feed points and ran the whole sign-off of
``signoff/mim_top-eco4.toml`` and the own checks on the 1.4 folder. ``make
handoff HANDOFF_RUN=release-1.4`` then collected the 1.4 hand-off set, and
``make handoff-1.3`` the 1.3 set. The second run is ``signoff run
signoff/mim_top-eco4.toml --release`` in the project's checkout at the same
commit, with a clean work tree, where the lock is compared. CI
(``.ci/run``) ran in a third fresh clone with an empty home folder at the
same commit. The verdicts and run times are given in the following table.

==============================  ========  =============================================
Run                             Time      Verdict
==============================  ========  =============================================
make signoff, fresh clone       154 min   SIGNOFF PASS mim_top: 28 passed; not
                                          applicable: lock, frozen, antenna, rebuilt,
                                          levels, faults
  own checks of 1.0             --        own-checks: all passed
  (same run)                    --        SIGNOFF PASS mim_top-eco1: 29 passed
  own checks of 1.1             --        own-checks: all passed
  (same run)                    --        SIGNOFF PASS mim_top-eco2: 29 passed
  own checks of 1.2             --        own-checks: all passed
  (same run)                    --        SIGNOFF PASS mim_top-eco3: 29 passed
  own checks of 1.3             --        own-checks: all passed
  (same run)                    --        SIGNOFF PASS mim_top-eco4: 29 passed
  own checks of 1.4             --        own-checks: all passed
make handoff                    < 1 min   exit 0, 14 files and the manifest, revision
                                          1.4, tree clean, run release-1.4
make handoff-1.3                < 1 min   exit 0, 14 files and the manifest, revision 1.3
signoff run --release           35 min    SIGNOFF PASS mim_top-eco4: 30 passed; not
                                          applicable: antenna, rebuilt, levels,
                                          faults
CI, fresh clone                 20 min    exit 0
==============================  ========  =============================================

Each sign-off of 1.1 to 1.4 in the fresh clone reported ``not applicable:
lock, antenna, rebuilt, levels, faults``. The release run and CI shared
the machine with the fresh clone's sign-off runs, so their times are
longer than alone, and so is the fresh clone's, which ran 46 min longer
than that of release 1.3 for the fifth configuration and the shared
machine; CI alone took 18.4 min on
commit 550ab95, whose build inputs are those of the release. In the fresh
clone the lock check has no locked files to compare and is not
applicable. The release run passed the lock check (2 of 2, the locked
testbench, its patches and the limits unchanged), the frozen check (11 of
11), the goals (8 of 8) and the record check (16 of 16), with the figures
of signoff-09.

The rebuilt layouts were identical to those of the earlier releases and
runs, by SHA-256:

.. code-block:: text

   6ed653e3c029  build/mim_top/layout/11_finish.odb        (release 1.0: 6ed653e3c029)
   07dee3097954  build/mim_top-eco1/layout/11_finish.odb   (release 1.1: 07dee3097954)
   4977216ea6b2  build/mim_top-eco2/layout/11_finish.odb   (release 1.2: 4977216ea6b2)
   2824550d70ca  build/mim_top-eco3/layout/11_finish.odb   (release 1.3: 2824550d70ca)
   3a7687837852  build/mim_top-eco4/layout/11_finish.odb   (run eco-04, twice: 3a7687837852)
   a57b66678cd8  build/mim_top-eco4/final/mim_top.def      (run eco-04)
   d8cbc1668b68  build/mim_top-eco4/final/mim_top.v        (run eco-04)
   69b5d76c42d5  build/mim_top-eco4/final/mim_top.spef     (run eco-04)
   fe42f87d3da2  build/mim_top-eco4/scan/chains.txt        (release 1.3)

The 1.4 final DEF, netlist, SPEF and chain list matched those of the
checkout, whose layout is that of run eco-04.

2. Figures
==========

The main figures of revision 1.4 in the clean-checkout run are compared
with ``runs/signoff.csv`` and with release 1.3 in the following table.
Power, drop and the paths through the SRAMs are estimates on the SRAMs'
typical-only views.

=========================  ==============  ==============  ==============
Figure                     1.3, release    1.4, recorded   1.4, release
=========================  ==============  ==============  ==============
Func setup at SS           +14.3 ps        +14.3 ps        +14.3 ps
Func hold at FF            +7.5 ps         +2.6 ps         +2.6 ps
Shift setup at SS          +32.6 ps        --              +32.6 ps
Shift hold at FF           +7.5 ps         --              +7.5 ps
Power at TT                190.40 mW       130.35 mW       130.35 mW
IR drop VDD, VSS           2.09%, 2.50%    --              2.09%, 2.42%
Standard-cell area         12,580 um2      12,595 um2      12,595 um2
Die area (goal 43,520)     43,519 um2      43,519 um2      43,519 um2
Wire length                568,433 um      571,525 um      571,525 um
Synthesized cells          80,517          80,446          80,446
Timed endpoints            62,542          60,910          60,910
Throughput                 16 a cycle      16 a cycle      16 a cycle
=========================  ==============  ==============  ==============

The synthesized count is that of each revision's reference netlist. The
change's own figures in the release run were 138 cells added (bound 152),
none removed, resized or moved, 281 nets rerouted (bound 303) and 130.35 mW
against the goal of 133.2 mW. Coverage was 99.3% of lines and 97.6% of
branches, and the mutant draw over all modules caught 28 of 30 and 19 of
20. The spare check passed in the fresh clone with the 138 new cells listed
apart (1,180 unused spares, reach 23.50 um worst), the clock check judged
the 16 gated SRAM pins at their gates, and the shift simulation passed
through every chain at the lengths of 1.3.

3. Not run
==========

The clock-gate mutant draw of 1.4 (``make gates-mutants-sram``) and the
register draws of 1.1 and 1.3 are not part of ``make signoff``; they ran
in CI and passed. The fresh clone's sign-off had no lock to compare, which
only the release run in the checkout did. No committed view is compared
by the sign-off (``rebuilt``), and no fault is listed for any
configuration. No bench run counts the SRAM clock edges (design review,
finding G2), and no fault simulation of the gates or spares was run.

4. CI at the landing
====================

The landing's CI of commit d1fce59 stopped with exit code 2 after 443 s.
The machine's disk, which also held the build folders of the release runs,
was full, and the 1.2 spare stage failed to stamp its scripts:

.. code-block:: text

   cut: write error: No space left on device
   make[3]: *** [flow/flow.mk:32: build/mim_top-eco2/stamps/flow/common.tcl.sha] Error 1
   ERROR coverage     1 of 2 items passed, 17 s
   ERROR mutants      0 of 1 items passed, 26 s

The coverage and mutant builds of 1.3 failed for the same reason. Nothing
in the design, the flow or the checks was at fault. The fresh clones of the
release runs (63 GB) were removed, and CI in a fresh clone of d1fce59 with
an empty home folder then passed in 14.6 min, with 9.3 GB in its build
folder at the peak. ``make ci`` now checks first that the build folder has
12 GB free (``CI_DISK_GB``) and stops with the figure otherwise, which it
was seen to do with ``CI_DISK_GB=1000``. CI of commit 046861a, which adds
the check, passed in a fresh clone with an empty home folder in 15.4 min.
