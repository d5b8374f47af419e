.. ===========================================================================
.. release-1.4.1.rst
.. Release 1.4.1 of mim_top, commit a290ff8
.. ===========================================================================

================================
release-1.4.1: mim_top 1.4.1
================================

Release 1.4.1 of ``mim_top`` is commit a290ff8. Its macro is that of
release 1.4, rebuilt byte for byte, and its testbench adds the tests that
the held testbench of 1.4 had left open: the port clock check of the
histogram SRAMs with its bad copies, a shift and capture run, tests for the
mutant survivors of three draws, the long test of ``INTERVAL_COUNT`` and
the lockstep runs of the survivors that show nothing at the ports (run
bench-1.4.1). ``ID`` reads 0x4D494D13, as in 1.3 and 1.4.

1. Runs
=======

The first run is ``make signoff`` in a fresh clone of the commit, with an
empty build folder, an empty home folder and an environment of the path
alone, on 8 threads, in 196 min (11,734 s), beside CI and the release run
for its first part. It built the 1.0 layout to GDS with its views and
signed it off with the own checks, then did the same for the 1.1 ECO, the
1.2 spares, the 1.3 metal-only change and the 1.4 clock gates, each on the
rebuilt database before it, with the port clock check of 1.4 on its
synthesized and final netlists among the own checks, and ended with the
long test of ``INTERVAL_COUNT`` on the 1.0 and 1.4 RTL. ``make handoff``
then collected the 1.4 hand-off set. The second run is ``signoff run
signoff/mim_top-eco4.toml --release`` in a work tree of the project's
checkout at the same commit, where the lock is compared, with the build
folder of the checkout, whose layouts are the same. CI (``.ci/run``) ran in
a third fresh clone with an empty home folder at the same commit. The
verdicts and run times are given in the following table.

==============================  ========  =============================================
Run                             Time      Verdict
==============================  ========  =============================================
make signoff, fresh clone       196 min   SIGNOFF PASS mim_top: 28 passed; not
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
  own checks of 1.4             --        own-checks: all passed; port clock check
                                          passed on the synthesized (118 s) and
                                          final netlists (294 s)
  long test, 1.0 and 1.4 RTL    8 min     passed on 1.0 (152 s) and 1.4 (174 s),
                                          failed on the faulted copy as it must
make handoff                    < 1 min   exit 0, 14 files and the manifest, revision
                                          1.4.1, tree clean, run release-1.4.1
signoff run --release           75 min    SIGNOFF PASS mim_top-eco4: 30 passed; not
                                          applicable: antenna, rebuilt, levels, faults
CI, fresh clone                 26.7 min  exit 0
==============================  ========  =============================================

Each sign-off of 1.1 to 1.4 in the fresh clone reported ``not applicable:
lock, antenna, rebuilt, levels, faults``, since the fresh clone has no
locked files to compare. The release run passed the lock check (``0 of 1
locked files are missing or changed``, the limits alone), the frozen check
(11 of 11), the goals (8 of 8, 138 cells added, 281 nets rerouted,
130.35 mW) and the record check (16 of 16). It ran on 3 cores beside the
fresh clone's sign-off, and CI beside it too, so both took longer than
alone.

The rebuilt layouts were identical to those of the earlier releases, by
SHA-256:

.. code-block:: text

   6ed653e3c029  build/mim_top/layout/11_finish.odb        (release 1.0: 6ed653e3c029)
   07dee3097954  build/mim_top-eco1/layout/11_finish.odb   (release 1.1: 07dee3097954)
   4977216ea6b2  build/mim_top-eco2/layout/11_finish.odb   (release 1.2: 4977216ea6b2)
   2824550d70ca  build/mim_top-eco3/layout/11_finish.odb   (release 1.3: 2824550d70ca)
   3a7687837852  build/mim_top-eco4/layout/11_finish.odb   (release 1.4: 3a7687837852)
   a57b66678cd8  build/mim_top-eco4/final/mim_top.def      (release 1.4)
   d8cbc1668b68  build/mim_top-eco4/final/mim_top.v        (release 1.4)
   fe42f87d3da2  build/mim_top-eco4/scan/chains.txt        (release 1.4)

The hand-off set of 1.4.1 holds the 14 files of the 1.4 set. Thirteen have
the SHA-256 of the 1.4 set's manifest. The GDS has the same length and
differs only in the date fields of its library and structure headers (one
BGNLIB and 201 BGNSTR records, 1,616 bytes), which the merge writes at each
build. Its manifest names revision 1.4.1, commit a290ff8, a clean tree and
run release-1.4.1.

2. Figures
==========

Every figure of the release run equals that of release 1.4 and
``runs/signoff.csv``: setup +14.3 ps at SS and hold +2.6 ps at FF in the
functional mode, +32.6 ps and +7.5 ps in shift, 130.35 mW at TT on the
workload, 2.42% of drop on the worse rail, 80,446 synthesized cells and 16
symbols a cycle. The bench's own figures changed with its tests: 9.2 s of
RTL simulation for the 12 runs (``rtl_simulation_s``, beside the other
runs), coverage 99.29% of lines and 98.39% of branches (97.58% in 1.4), and
the whole draw 28 of 30 and 19 of 20, as in 1.4.

3. A first attempt
==================

The first ``make signoff`` of the commit ran beside the release run and
two gate simulations of the new bench. The machine ran out of memory, and
the kernel ended the sign-off of 1.0 in the fresh clone after its LVS check
and then the release run after its gate simulation (``Out of memory:
Killed process ... (python3)``, 9.4 GB and 11.5 GB resident). Both were
stopped and run again one at a time, as given above. Each whole sign-off
holds about 10 GB in its own process, and two of them with their timing
jobs exceed the machine's 47 GB, so only one runs at a time. Nothing else
was at fault, and every check that had finished before the kill had passed.

4. Not run
==========

The register draws of 1.1 and 1.3, the clock-gate draw of 1.4 and the
lockstep runs are not part of ``make signoff``; they ran in CI and passed.
Draws B and C of bench-1.4.1 (the 1.3 register draw with seed 2 and the
whole 1.4 draw with seed 3) are review draws outside both. The fresh
clone's sign-off had no lock to compare, which only the release run did. No
committed view is compared by the sign-off (``rebuilt``), and no fault is
listed for any configuration.
