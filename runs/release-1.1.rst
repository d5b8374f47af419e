.. ===========================================================================
.. release-1.1.rst
.. Release 1.1 of mim_top, commit d5168f7
.. ===========================================================================

============================
release-1.1: mim_top 1.1
============================

Release 1.1 of ``mim_top`` is commit d5168f7. It holds release 1.0 as it
was, with the outline pinned in the floorplan settings, and revision 1.1 as
an ECO on the routed 1.0 database: the atomic update of ``ERR_THRESH``
(specification, section 3.10), the patches of ``eco/`` and the ECO's layout
scripts (runs eco-01 and bench-1.1). It also drops the arcs of the ports
that each mode makes false from the timing views (run views-03).

1. Runs
=======

The first run is ``make signoff`` in a fresh clone of the commit, with an
empty build folder, an empty home folder and an environment of the path
alone, on 8 threads. It synthesized the 1.0 RTL, built the 1.0 layout to
GDS with its views, passed the route gate, proved the final netlist equal
to the RTL, checked the bump feed points and ran the whole sign-off of
``signoff/mim_top.toml`` and the own checks. It then copied and patched the
sources, synthesized the patched RTL, ran the ECO on the rebuilt 1.0
database, wrote its views, passed its route gate, proved its netlist equal
to the patched RTL, checked the feed points on its layout, and ran the
whole sign-off of ``signoff/mim_top-eco1.toml`` and the own checks on the
ECO's folder. ``make handoff HANDOFF_RUN=release-1.1`` then collected the
1.1 hand-off set. The second run is ``signoff run
signoff/mim_top-eco1.toml --release`` in the project's checkout at the same
commit, with a clean work tree, where the lock is compared. CI
(``.ci/run``) ran in a third fresh clone with an empty home folder. The
verdicts and run times are given in the following table.

==============================  ========  =============================================
Run                             Time      Verdict
==============================  ========  =============================================
make signoff, fresh clone       56 min    SIGNOFF PASS mim_top: 28 passed; not
                                          applicable: lock, frozen, antenna, rebuilt,
                                          levels, faults
  own checks of 1.0             --        own-checks: all passed
  (same run)                    --        SIGNOFF PASS mim_top-eco1: 29 passed; not
                                          applicable: lock, antenna, rebuilt, levels,
                                          faults
  own checks of 1.1             --        own-checks: all passed
make handoff                    < 1 min   exit 0, 13 files and the manifest, revision
                                          1.1, tree clean, run release-1.1
signoff run --release           21 min    SIGNOFF PASS mim_top-eco1: 30 passed; not
                                          applicable: antenna, rebuilt, levels,
                                          faults
CI, fresh clone                 20 min    exit 0
==============================  ========  =============================================

In the fresh clone the lock check has no locked files to compare and is not
applicable. The record check of each configuration compared every recorded
figure with ``runs/signoff.csv`` and found each within its 2%. The release
run passed the lock check, the frozen check (11 of 11), the goals (7 of 7)
and the record check (16 of 16), with the same figures as the fresh clone.

The rebuilt 1.0 layout was identical to that of release 1.0: the final
database has the SHA-256 ``6ed653e3c029`` of release-1.0, and the final DEF,
netlist and SPEF and all twelve stage DEFs matched those of the checkout.
The ECO's final database in the clone was identical to that of run eco-01
(``07dee3097954``), as were its final DEF and netlist.

2. Figures
==========

The main figures of the clean-checkout run are compared with
``runs/signoff.csv`` in the following table. Power, drop and the paths
through the SRAMs are estimates on the SRAMs' typical-only views.

=========================  ==============  ==============  ==============  ==============
Figure                     1.0, recorded   1.0, release    1.1, recorded   1.1, release
=========================  ==============  ==============  ==============  ==============
Func setup at SS           +14.3 ps        +14.3 ps        +14.3 ps        +14.3 ps
Func hold at FF            +7.5 ps         +7.5 ps         +7.5 ps         +7.5 ps
Shift setup at SS          --              +80.5 ps        --              +33.7 ps
Power at TT                190.32 mW       190.32 mW       190.39 mW       190.39 mW
IR drop VDD, VSS           --              2.09%, 2.50%    --              2.09%, 2.50%
Standard-cell area         12,372 um2      12,372 um2      12,391 um2      12,391 um2
Die area (goal 43,520)     43,519 um2      43,519 um2      43,519 um2      43,519 um2
Wire length                566,338 um      566,338 um      567,205 um      567,205 um
Synthesized cells          78,989          78,989          80,806          80,806
Timed endpoints            62,410          62,410          62,538          62,538
Throughput                 16 a cycle      16 a cycle      16 a cycle      16 a cycle
=========================  ==============  ==============  ==============  ==============

The ECO's own figures in the release run were 84 cells added, none removed,
resized or moved, and 222 nets rerouted, within the goals of 96, 0 and 362.
Coverage of the patched design was 99.3% of lines and 97.6% of branches,
and the mutant draw over all modules caught 27 of 30 and 19 of 20, as in
release 1.0. The bench's runs took 7.6 s together against the 40 s limit.

3. Not run
==========

The register-only mutant draw (``make eco-mutants-registers``) is not part
of ``make signoff``. It ran in CI on this commit and caught 30 of 30 and 20
of 20. The
fresh clone's sign-off had no lock to compare, which only the release run
in the checkout did. No committed view is compared by the sign-off
(``rebuilt``), and no fault is listed for either configuration.
