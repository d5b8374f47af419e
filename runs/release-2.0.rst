.. ===========================================================================
.. release-2.0.rst
.. Release 2.0 of mim_top, the 1.5 GHz grade
.. ===========================================================================

================================
release-2.0: mim_top 2.0
================================

Release 2.0 of ``mim_top`` is the 1.5 GHz grade of the macro, with
``core_clk`` at 666 ps: the function of 1.4 with the core-reset window
kept through an APB reset, laid out anew from RTL on the outline, pins and
M9 straps of 1.4 (the physical datasheet, section 12). Its build inputs
are those of commit 39adac7, on which the release runs were made. ``ID``
reads 0x4D494D13, as in 1.4; the chip tells the grades apart by its part
number.

1. Runs
=======

The first run is ``make signoff`` in a fresh clone of commit 39adac7, with
an empty build folder, an empty home folder and an environment of the path
alone, on cores 0 to 9 and, from its 1.1 sign-off on, all 15. It built the 1.0 layout to GDS with its views, then
the 1.1, 1.2, 1.3 and 1.4 layouts on the database before each and the 2.0
grade from RTL, signed off the grade with its own checks first, and then
1.0 and each later revision with theirs. The second run is ``signoff run
signoff/mim_top-1500.toml --release`` in the project's checkout, where the
lock is compared, at commit 7949c5b, whose build inputs are those of
39adac7 (the commits between them change documents, run records, CI's
wiring, a second bad input of the drop-in check and a make target that
writes the abstract alone), with the build folder of the checkout, whose
2.0 layout is the same. CI (``.ci/run``) ran in a third fresh clone with an
empty home folder at commit 7949c5b. The verdicts are given in the
following table.

==============================  ========  =============================================
Run                             Time      Verdict
==============================  ========  =============================================
make signoff, fresh clone       257 min   exit 0, every part passed
  layouts 1.0 to 1.4 and 2.0    18 min    built, each final database as in section 2
  2.0 sign-off                  29 min    SIGNOFF PASS mim_top-1500: 29 passed; not
                                          applicable: lock, antenna, rebuilt, levels,
                                          faults; record 16 of 16
  own checks of 2.0             --        own-checks: all passed; port clock check on
                                          the synthesized (87 s) and final netlists
                                          (318 s), drop-in, pin table, RTL against
                                          1.4, reset-window and the bench's reset runs
                                          passed
  1.0 sign-off                  --        SIGNOFF PASS mim_top: 28 passed
  own checks of 1.0             --        own-checks: all passed
  1.1 sign-off                  --        SIGNOFF PASS mim_top-eco1: 29 passed
  own checks of 1.1             --        own-checks: all passed
  1.2 sign-off                  --        SIGNOFF PASS mim_top-eco2: 29 passed
  own checks of 1.2             --        own-checks: all passed
  1.3 sign-off                  --        SIGNOFF PASS mim_top-eco3: 29 passed
  own checks of 1.3             --        own-checks: all passed
  1.4 sign-off                  --        SIGNOFF PASS mim_top-eco4: 29 passed
  own checks of 1.4             --        own-checks: all passed; port clock check on
                                          the synthesized (98 s) and final netlists
                                          (331 s)
  long test, 1.0 and 1.4 RTL    8 min     passed on 1.0 (154 s) and 1.4 (180 s),
                                          failed on the faulted copy as it must
signoff run --release           54 min    SIGNOFF PASS mim_top-1500: 30 passed; not
                                          applicable: antenna, rebuilt, levels, faults;
                                          lock 3 of 3, frozen 5 of 5, goals 3 of 3,
                                          record 16 of 16
make grade-handoff              < 1 min   exit 0, 14 files and the manifest, revision
                                          2.0, run release-2.0
CI, fresh clone                 42 min    exit 0
==============================  ========  =============================================

2. Layouts rebuilt
==================

The final databases of the fresh clone are given in the following table,
against those of the releases and of run layout-2.0-04.

::

   6ed653e3c029  build/mim_top/layout/11_finish.odb        (release 1.0: 6ed653e3c029)
   07dee3097954  build/mim_top-eco1/layout/11_finish.odb   (release 1.1: 07dee3097954)
   4977216ea6b2  build/mim_top-eco2/layout/11_finish.odb   (release 1.2: 4977216ea6b2)
   2824550d70ca  build/mim_top-eco3/layout/11_finish.odb   (release 1.3: 2824550d70ca)
   3a7687837852  build/mim_top-eco4/layout/11_finish.odb   (release 1.4: 3a7687837852)
   f8f011b6b339  build/mim_top-1500/layout/11_finish.odb   (layout-2.0-04: f8f011b6b339)

Every layout of 1.0 to 1.4 was rebuilt byte for byte, and the 2.0 layout
of the fresh clone is that of the checkout.

3. The grade's sign-off
=======================

The sign-off of ``mim_top-1500`` in the fresh clone repeated every figure
of run signoff-10 (its record check passed 16 of 16 items in the release
run), and its own checks passed: the clock and clock-slew checks at SS, TT
and FF, the cell check (25.4% SLVT), the floorplan and scan check, the
shift simulation through every chain, the four-state reset simulation of
the RTL and the final netlist, the spare check, the SRAM port clock check
on the 2.0 RTL (12 runs) and both netlists (3 runs each), the drop-in check
against the rebuilt 1.4 views, the pin table check, the RTL files against
1.4 (only ``mim_apb_slave.v`` differs), the reset-window test at 0.5,
0.666, 0.709 and 1.0 ns (18,720 cases each, none failing) and the bench's
reset runs at those periods from three random starts (36 of 36). The
release run's lock check passed 3 of 3 files against the locked limits of
both configurations and the testbench, and its frozen check found no
change in the ports, pins, pin order, outline and M9 of 1.4.

4. Not covered
==============

The release run's lock check was not applicable in the fresh clone, which
has no locked files beside it; the checkout's run compared the lock. Only
the bump offset of the integration datasheet, section 5.2, was solved for
the drop. The RTL of 2.0 was compared with that of 1.4 as files and as
boxed references, not by a proof between the two, since the equivalence
checker takes no reference as its second design. The reset-window test
simulates ideal flip-flops. CI ran beside the release runs and took 42
minutes, against the 30 it aims at (the grade adds about 12 minutes of
function checks on the function side, which bounds CI); no part was moved
to ``make signoff``, since each is a check that the grade needs on every
landing. ``reset-window-1.4`` fails on the 1.4 RTL, as it should, and is
in neither CI nor ``make signoff``.
