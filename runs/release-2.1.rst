.. ===========================================================================
.. release-2.1.rst
.. Release 2.1 of mim_top, the 1.5 GHz grade with run tracking mended
.. ===========================================================================

================================
release-2.1: mim_top 2.1
================================

Release 2.1 of ``mim_top`` is the 1.5 GHz grade with the burst unit's run
tracking mended at the first interval (the specification, section 3.6),
laid out anew from RTL on the outline, pins and M9 straps of 1.4 (the
physical datasheet, section 13). Its build inputs are those of commit
3113050, on which the release runs were made. ``ID`` reads 0x4D494D13, as
in 1.4 and 2.0.

1. Runs
=======

The first run is ``make signoff`` in a fresh clone of commit 3113050, with
an empty build folder, an empty home folder and an environment of the path
alone, beside CI and a sign-off in the checkout. It built the 1.0 layout to
GDS with its views, the 1.1, 1.2, 1.3 and 1.4 layouts on the database
before each and the 2.1 grade from RTL, and signed off the grade with its
own checks. It was then stopped, as planned, when it began the sign-off
of 1.0, since the five 1.x sign-offs would not have ended in the time
left. The 1.x build inputs and sign-off configurations are those of
release 2.0 apart from the grade's rows of ``runs/signoff.csv``, and their
sign-offs passed in the release run of 2.0 (``release-2.0.rst``); they
were not run again here. The second run is ``signoff run
signoff/mim_top-1500.toml --release`` in the checkout at commit 1e1bafd,
whose build inputs are those of 3113050 (the commit between changes the
tools' notes), with the build folder of the checkout, whose 2.1 layout is
the same; a first attempt beside the fresh clone was ended by the
out-of-memory killer, and this one ran alone. CI (``.ci/run``) ran in a
third fresh clone with an empty home folder at commit f0744f9, whose build
inputs are those of 3113050 (the later commit records the figures only).
The verdicts are given in the following table.

==============================  ========  =============================================
Run                             Time      Verdict
==============================  ========  =============================================
make signoff, fresh clone       116 min   stopped after the grade's part, as planned
  layouts 1.0 to 1.4 and 2.1    40 min    built, each final database as in section 2
  2.1 sign-off                  63 min    SIGNOFF PASS mim_top-1500: 29 passed; not
                                          applicable: lock, antenna, rebuilt, levels,
                                          faults; record 16 of 16, goals 3 of 3
  own checks of 2.1             12 min    own-checks: all passed; port clock check on
                                          the final netlist (536 s), drop-in, pin
                                          table, RTL against 1.4, reset-window, the
                                          bench's reset runs, burst-start, its
                                          survivor run and the burst unit's bench
                                          passed
signoff run --release           41 min    SIGNOFF PASS mim_top-1500: 30 passed; not
                                          applicable: antenna, rebuilt, levels, faults;
                                          lock 3 of 3, frozen 5 of 5, goals 3 of 3,
                                          record 16 of 16
make grade-handoff              < 1 min   exit 0, 14 files and the manifest, revision
                                          2.1, run release-2.1
CI, fresh clone                 67 min    exit 0
==============================  ========  =============================================

2. Layouts rebuilt
==================

The final databases of the fresh clone are given in the following table,
against those of the releases and of the checkout.

::

   6ed653e3c029  build/mim_top/layout/11_finish.odb        (release 1.0: 6ed653e3c029)
   07dee3097954  build/mim_top-eco1/layout/11_finish.odb   (release 1.1: 07dee3097954)
   4977216ea6b2  build/mim_top-eco2/layout/11_finish.odb   (release 1.2: 4977216ea6b2)
   2824550d70ca  build/mim_top-eco3/layout/11_finish.odb   (release 1.3: 2824550d70ca)
   3a7687837852  build/mim_top-eco4/layout/11_finish.odb   (release 1.4: 3a7687837852)
   d13ab20af453  build/mim_top-1500/layout/11_finish.odb   (checkout, 2.1: d13ab20af453)

Every layout of 1.0 to 1.4 was rebuilt byte for byte on this machine, and
the 2.1 layout of the fresh clone is that of the checkout.

3. Not covered
==============

The 1.x sign-offs were not run again in this release, as section 1 says.
The fresh clone's lock check was not applicable, since the clone has no
locked files beside it; the checkout's release run compared the lock.
Only the bump offset of the integration datasheet, section 5.2, was solved
for the drop, which leaves the chip 0.9 mV on VSS. The RTL of 2.1 was
compared with that of 1.4 as files and as boxed references, not by a proof
between the two. CI took 67 minutes beside two sign-offs, against the 30
it aims at. ``burst-start-1.4`` and ``reset-window-1.4`` fail on the 1.4
RTL, as they should, and are in neither CI nor ``make signoff``.
