.. ===========================================================================
.. burst-start.rst
.. Test of run tracking at the first interval, 1.4 and 2.1
.. ===========================================================================

=====================================================
burst-start: run tracking at the first interval
=====================================================

With ``HIST_EN`` at 0, the first interval after ``ACC_EN`` rose counted
one run of 1 too few when every beat had an errored symbol at lane 15, at
every core period and seed. Read from the RTL, the burst unit kept or
cleared the open run by ``acc_en`` in its first stage, while its counters
take ``acc_en`` in the second stage, the accumulator cycle. The first
counted beat had therefore passed the first stage untracked, and the run
it left open was cleared. The unit has been the same since release 1.0, so
every release up to 2.0 has the fault. The burst alarm took ``acc_en`` in
the first stage too, one beat ahead of the counters.

The test ``tests/burst_start/burst_start_tb.sv`` (commit 24a44d5) is
written from the specification's rule (section 3.6) alone, without the
RTL. It drives the same errored lanes in every beat on
both polarizations, writes ``INTERVAL`` = 40 and then ``CTRL``, and checks
every snapshot word of the first interval exactly, at core periods of 0.5,
0.666, 0.709, 1.0 and 1.3 ns, with ``DELAY`` at 128, 2, 37 and 64 and
three draws of the ``pclk`` phase and write cycle each, 48 cases a period.
The counts of the first interval are given in the following table, for
each polarization.

==================================  ==============  ==============  ==============
Case                                Expected        2.1             1.4
==================================  ==============  ==============  ==============
1: lanes 3 and 15, ``ACC_EN``       79, 0, 0        79, 0, 0        78, 0, 0
2: as 1, ``HIST_EN`` set first      80, 0, 0        80, 0, 0        80, 0, 0
3: lanes 14, 15, 0, ``ACC_EN``      1, 0, 39        1, 0, 39        2, 0, 38
4: as 3, ``HIST_EN`` set first      0, 0, 40        0, 0, 40        0, 0, 40
==================================  ==============  ==============  ==============

The counts are ``SNAP_SHORT`` for runs of 1, 2 and 3. Before case 5 was added, ``make burst-start`` (the first 2.1 patch) passed
48 of 48 cases at each period in 12.4 s, and ``make burst-start-1.4``
failed 24 of 48 at each period, every run of cases 1 and 3. The 1.4 target
stays a listed miss of the releases up to 2.0. The reference model
gives the rule's counts (``FirstIntervalTest``, 77 of 77 model tests
passed).

The fix, ``eco/rev-2.1-rtl.patch`` (commits 84e5c5f and c13e2d5), keeps
the open run on every valid beat and uses it only when the stage that left
it proves tracked: ``acc_en`` in the next cycle, ``hist_en`` in its own
first stage, or a write that hands ``ACC_EN`` over to ``HIST_EN`` between
the two. The burst alarm takes a long run by the same rule. The first
patch left out the handover, which the review of the change found
(``doc/design_review.rst``, section 7, B1). Case 5, added then, writes
``CTRL`` = 0x1 and then 0x4 while runs of 150 errored symbols stream on
both polarizations, and requires every histogram bin but 150 to read 0,
since a run cut at the handover lands in a lower bin. It passes on 2.1 and
on 1.4, which kept the run there, and failed in 59 of 60 runs on a copy of
2.1 without the handover term, with one run in a lower bin each. With it
the sweep has 60 cases a period and takes 17.5 s. The burst unit's own
bench, with its model changed to the same rule and its stimulus handing
over in one cycle, passed on 2.1 with five seeds, failed on the unit of
1.0 to 2.0 with 14 to 315 mismatches and on the first 2.1 patch with 3 to
8.

The mutant draw in the burst unit (``make grade-mutants-burst``) on the
final 2.1 RTL caught 28 of 30 mutants and 20 of 20 in control logic.
Survivor 14 holds ``carry_live`` at 1, so the open run is carried whether
or not its stage was tracked. The sign-off bench does not show it, and this
test does (80 in place of 79 in case 1 at every period). ``make
burst-start-mutant`` applies ``tests/cases/mutant-2.1-14.patch`` to a copy
of the 2.1 RTL and passes only when the test fails on a short-run count.
Survivor 23 holds ``hist_en`` at 1 in the handover term, so the stage after
the last counted one stays tracked when ``ACC_EN`` falls with ``HIST_EN``
at 0. It can change only the burst alarm of that one stage, exactly as a
write that reached the core one cycle later would, and the counts of that
interval are discarded, so no run at the ports can tell it from the design;
it stays a listed survivor.

Cases 1 to 4 reach no run of 4, and case 5 keeps the burst alarm off, so
the burst alarm at the first beat and at the handover is covered by the
unit bench and the review's model, not by this test.
