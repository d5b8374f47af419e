.. ===========================================================================
.. README.rst
.. Table of the implementation runs of mim_top
.. ===========================================================================

=====================
mim_top run history
=====================

1. Runs
=======

Each run that decided something is listed in the following table, with a
record of its own in this folder. Slacks are setup slacks at SS and hold
slacks at FF, with 5% OCV, in the functional mode. Hold slacks are with
ideal clocks until the clock tree is built. Area is the area of the standard
cells and the 16 SRAMs. Commit names the commit whose files the run used. A
dash marks a figure that the run did not give.

=============  ============  =======  ========  ========  =========  ========  ===  ==========
Run            Stage         Commit   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
=============  ============  =======  ========  ========  =========  ========  ===  ==========
synth-trial    synthesis     bf9170d  -55       -2,440    --         --        --   25,233
place-00       placement     56d775f  --        --        --         --        --   --
place-01       placement     56d775f  +3.4      0         --         0         --   --
place-02       placement     56d775f  +6.0      0         -8.1       1         --   26,355
scan-shift     scan shift    983befa  --        --        --         --        --   --
route-00       GDS           65ad14a  +9.0      0         +6.7       1         0    26,927
route-01       GDS           e2a58b6  +7.3      0         +6.8       1         0    26,967
route-02       GDS           e2a58b6  -7.4      -7.4      +7.3       2         0    26,969
route-03       GDS           fc09c74  +11.2     0         +7.3       2         0    26,970
route-04       GDS           4907f70  +11.2     0         +7.3       2         0    26,970
route-t1       GDS           fc09c74  +14.6     0         +8.1       15        0    --
route-t2       GDS           4907f70  +10.6     0         +7.3       476       0    --
signoff-01     sign-off      fc09c74  +15.9     0         +7.2       --        0    26,970
signoff-02     sign-off      4907f70  +15.9     0         +7.2       --        0    26,970
signoff-03     sign-off      6111f66  +15.9     0         +7.2       --        0    26,970
route-t3       global route  2d02354  +8.7      0         +6.0       2         --   --
route-t4       GDS           2d02354  +11.2     0         +7.2       1         0    27,187
route-t5       global route  2d02354  +7.2      0         +4.3       4         --   --
route-t6       GDS           cf44c92  +11.8     0         +7.5       4         0    26,872
route-05       GDS           b1c2355  +11.1     0         +7.8       0         0    27,045
signoff-04     sign-off      b1c2355  +15.8     0         +7.5       --        0    27,045
tb-race        testbench     f0fd9ba  --        --        --         --        --   --
mutants        sign-off      376898e  --        --        --         --        --   --
views-01       hand-off      1073a29  --        --        --         --        --   --
clock-tree-01  clock tree    dd77287  --        --        --         --        --   --
review-01      IR drop       4907f70  --        --        --         --        --   --
route-06       GDS           c3b2d8f  +10.2     0         +7.1       0         0    27,068
signoff-05     sign-off      c3b2d8f  +14.3     0         +7.5       --        0    27,068
clock-tree-02  clock tree    c3b2d8f  --        --        --         --        --   --
views-02       hand-off      c3b2d8f  --        --        --         --        --   --
release-1.0    sign-off      9540449  +14.3     0         +7.5       0         0    27,068
views-03       hand-off      b85fb88  --        --        --         --        --   --
bench-1.1      testbench     2681bb6  --        --        --         --        --   --
eco-01         ECO to GDS    23386ba  +10.2     0         +7.1       --        0    27,087
signoff-06     sign-off      8afb8c3  +14.3     0         +7.5       --        0    27,087
release-1.1    sign-off      d5168f7  +14.3     0         +7.5       --        0    27,087
eco-02         ECO to GDS    67c9149  +10.2     0         +7.1       --        0    27,276
signoff-07     sign-off      af9bee5  +14.3     0         +7.5       --        0    27,276
release-1.2    sign-off      a047e1c  +14.3     0         +7.5       --        0    27,276
bench-1.3      testbench     7a0df3d  --        --        --         --        --   --
eco-03         ECO to GDS    994020a  +10.2     0         +7.1       --        0    27,276
signoff-08     sign-off      e871fce  +14.3     0         +7.5       --        0    27,276
release-1.3    sign-off      0cd9f02  +14.3     0         +7.5       --        0    27,276
power-01       power         e54fe84  --        --        --         --        --   --
eco-04         ECO to GDS    61c3bd0  +10.2     0         +5.0       --        0    27,291
signoff-09     sign-off      550ab95  +14.3     0         +2.6       --        0    27,291
release-1.4    sign-off      8ccfc93  +14.3     0         +2.6       --        0    27,291
bench-1.4.1    testbench     a290ff8  --        --        --         --        --   --
release-1.4.1  sign-off      a290ff8  +14.3     0         +2.6       --        0    27,291
trial-2.0      global route  0e9dedd  +1.5      0         +5.8       7         --   27,344
layout-2.0-01  clock tree    0e9dedd  --        --        --         --        --   --
layout-2.0-02  GDS           0e9dedd  +10.1     0         +7.2       3         0    27,604
reset-window   testbench     cbaa194  --        --        --         --        --   --
layout-2.0-03  GDS           ffef5f7  +13.0     0         +7.3       18        0    27,492
layout-2.0-04  GDS           ffef5f7  +10.5     0         +8.0       4         0    27,439
signoff-10     sign-off      ffef5f7  +9.0      0         +8.7       --        0    27,439
release-2.0    sign-off      39adac7  +9.0      0         +8.7       --        0    27,439
burst-start    testbench     24a44d5  --        --        --         --        --   --
layout-2.1-01  GDS           84e5c5f  +9.9      0         +7.9       1         0    27,599
layout-2.1-02  GDS           c13e2d5  +11.6     0         +8.1       3         0    27,568
layout-2.1-03  GDS           0f05c04  +17.6     0         +7.4       4         0    27,650
signoff-12     sign-off      0f05c04  +8.2      0         +4.8       --        0    27,650
signoff-13     sign-off      3113050  +8.7      0         +4.8       --        0    27,651
release-2.1    sign-off      3113050  +8.7      0         +4.8       --        0    27,651
=============  ============  =======  ========  ========  =========  ========  ===  ==========

Run route-01 took the RTL of commit 65ad14a and the layout scripts and
constraints of commit e2a58b6, so it differs from route-00 by the port
buffers and the clock slew limit alone (its record is part of
``route-00.rst``). Run route-02 took commit e2a58b6 whole, and so differs
from route-01 by the APB core-reset window of commit 2992e36 in the RTL. Run route-03 was
made twice, in a scratch build and in ``build/mim_top``, with the same
figures. Run route-04 differs from route-03 by the slew and capacitance
margin of the routed ECO's design repair, which resized two cells. The
checks that were run on the routed layouts are recorded in
``own-checks.rst`` and ``loops.rst``, and the whole sign-off runs in
``signoff-01.rst`` (route-03) and ``signoff-02.rst`` (route-04), and
``make signoff`` from a clean clone in ``signoff-03.rst``. Runs
route-t1 and route-t2 are trials against the last track of global-route
overflow, each with one uncommitted change to the commit named
(``overflow-trials.rst``). Run review-01 solved the static drop of the
routed layout of route-04 fed from the bumps at the workload power, with
trial changes of the grid made only for the solve (``review-01.rst``).

Runs route-t3 to route-t5 followed the cause of that overflow through the
placed cells (``overflow-trials.rst``), and run route-05 removed it by
pairing the histogram copies by readout slot and keeping their pin logic in
the pairs' channels (``route-05.rst``). Run route-t6 tried a shallower
clock tree on the floorplan of route-04 and was not kept
(``clock-tree-02.rst``). Run route-06 reinforced the supply of the
histogram SRAMs for the drop fed at the bumps, which sign-off now checks
(``route-06.rst``). The whole sign-off runs of route-05 and route-06 are
``signoff-04.rst`` and ``signoff-05.rst``. Runs tb-race, mutants, views-01
and clock-tree-01 are records of the testbench's stimulus race, the
surviving mutants, the hand-off views and the clock tree of route-04, and
clock-tree-02 and views-02 those of route-06, the final layout. Run
release-1.0 is release 1.0 of the macro, commit 9540449: ``make signoff``
from a fresh clone and ``signoff run --release``, both passing
(``release-1.0.rst``).

Run views-03 took the arcs of the ports that each mode makes false out of
the timing views (``views-03.rst``). Revision 1.1 is an ECO on the routed
1.0 layout: run bench-1.1 is its testbench (``bench-1.1.rst``), and run
eco-01 the ECO on the 1.0 database rebuilt with the outline pinned, from
edit to GDS with its proof and checks (``eco-01.rst``). Its WNS, hold and
area are those of the ECO's final layout in the flow's timing. Run
signoff-06 is the whole sign-off of the ECO's configuration
(``signoff-06.rst``). Run release-1.1 is release 1.1, commit d5168f7:
``make signoff`` from a fresh clone, signing off 1.0 and the ECO, and
``signoff run --release`` of the ECO's configuration, all passing
(``release-1.1.rst``). Revision 1.2 adds spare cells to the routed 1.1
layout: run eco-02 places and routes them on the rebuilt 1.1 database, with
the spare check and its failures on bad inputs (``eco-02.rst``), and run
signoff-07 is the whole sign-off of the spares' configuration
(``signoff-07.rst``). Their area counts the spares. Run release-1.2 is
release 1.2, commit a047e1c: ``make signoff`` from a fresh clone, signing
off 1.0, 1.1 and the spares, and ``signoff run --release`` of the spares'
configuration, all passing (``release-1.2.rst``). Revision 1.3 adds the
alarm mask, and run bench-1.3 is its testbench (``bench-1.3.rst``). Run
eco-03 makes it as a metal-only change from ten spares on the rebuilt 1.2
database, with the base layers held (``eco-03.rst``), and run signoff-08
is the whole sign-off of its configuration (``signoff-08.rst``). Its area
is that of 1.2, since no cell was added. Run release-1.3 is release 1.3,
commit 0cd9f02: ``make signoff`` from a fresh clone, signing off 1.0, 1.1,
1.2 and the metal-only change, and ``signoff run --release`` of the 1.3
configuration, all passing (``release-1.3.rst``).

Revision 1.4 gates the histogram SRAMs' port clocks by their enables. Run
power-01 split the power of 1.3 and derived the power and drop expected of
1.4 before any 1.4 layout (``power-01.rst``). Run eco-04 adds the gates,
their pin buffers and hold cells on the rebuilt 1.3 database, with two
trials on a scratch copy before it (``eco-04.rst``), and run signoff-09 is
the whole sign-off of its configuration (``signoff-09.rst``). Their area
counts the 138 new cells. Run release-1.4 is release 1.4, commit 8ccfc93:
``make signoff`` from a fresh clone, signing off 1.0 to 1.3 and the clock
gates, and ``signoff run --release`` of the 1.4 configuration, all passing
(``release-1.4.rst``).

Release 1.4.1 is the 1.4 macro with the tests that its held testbench had
left open. Run bench-1.4.1 adds the port clock check of the histogram
SRAMs, tests for the survivors of three mutant draws with the draws run
again, and lockstep runs of the survivors that show nothing at the ports
(``bench-1.4.1.rst``). Run release-1.4.1 is release 1.4.1, commit a290ff8:
``make signoff`` from a fresh clone with the new testbench, signing off 1.0
to 1.4 on layouts rebuilt byte for byte, and ``signoff run --release`` of
the 1.4 configuration (``release-1.4.1.rst``).

2. RTL freeze
=============

The RTL is frozen at commit 2992e36, the last change to ``rtl/``, which
kept APB transfers failing for 4 pclk cycles after a core reset as the
reset rules require. Every run from route-02 on uses this RTL. A later RTL
change needs a reason from a report, a review or a failing test, and CI
checks coverage from the freeze on. The RTL of 1.0 stays frozen under
revision 1.1, whose RTL change is the patch ``eco/rev-1.1-rtl.patch`` on a
copy. Revision 1.2 changes neither RTL nor testbench. Revisions 1.3 and
1.4 change the RTL by the patches ``eco/rev-1.3-rtl.patch`` and
``eco/rev-1.4-rtl.patch``, applied after those of 1.1. Release 1.4 changed
no testbench, and release 1.4.1 adds ``eco/rev-1.4-tb.patch`` after the 1.1
and 1.3 testbench patches, with the RTL of 1.4.

Revision 2.0 is the 1.5 GHz grade, laid out anew from RTL at 666 ps. Run
trial-2.0 synthesized and placed the 1.4 RTL at that period and took it
through global routing before any layout of the grade (``trial-2.0.rst``),
with its figures at global routing in the table. Runs layout-2.0-01 to
layout-2.0-04 are the grade's layouts: the first stopped at the tree on a
clock slew of 62 ps and placed pins away from 1.4, the second was the
first complete one, the third raised the leak price and failed the spare
check on a short histogram channel, and the fourth is the layout of
release 2.0 (``layout-2.0-01.rst`` to ``layout-2.0-04.rst``). Runs 01 and
02 used the files that commit 0e9dedd took, before its last changes to the
tree and the pins in run 01's case. Their WNS and hold are the flow's at
the finish stage, and their area counts the spares. Run reset-window is
the test of the core-reset window on the 1.4 and 2.0 RTL
(``reset-window.rst``). Run signoff-10 is the whole sign-off of the grade's
configuration on layout-2.0-04 (``signoff-10.rst``), and ``loops-2.0.rst``
holds its loop report at 666 ps. Run release-2.0 is release 2.0, whose
build inputs are those of commit 39adac7: ``make signoff`` from a fresh
clone, signing off 2.0 and then 1.0 to 1.4 with their own checks, and
``signoff run --release`` of the grade's configuration, all passing
(``release-2.0.rst``).

Revision 2.1 mends the burst unit's tracking at the first interval. Run
burst-start is the test that shows the fault on 1.4 and none on 2.1
(``burst-start.rst``). Runs layout-2.1-01 to layout-2.1-03 are the grade's
layouts of 2.1: the first with the first RTL patch, whose sign-off
(signoff-11) was stopped when the review found the handover fault, the
second with the final RTL, which ended at 28.3% SLVT, and the third with
the global-route repair kept from threshold swaps (``layout-2.1-01.rst``
to ``layout-2.1-03.rst``). Run signoff-12 is the whole sign-off of
layout-2.1-03, which failed on one slew and on the record of 2.0's
figures (``signoff-12.rst``); the routed ECO's wider slew margin then gave
the final layout, whose figures signoff-13 records (``signoff-13.rst``).
Run release-2.1 is release 2.1, whose build inputs are those of commit
3113050: ``make signoff`` from a fresh clone through the grade's sign-off
and own checks, and ``signoff run --release`` of the grade's configuration
in the checkout (``release-2.1.rst``).
