.. ===========================================================================
.. bench-1.1.rst
.. Testbench of revision 1.1 and its results
.. ===========================================================================

=============================================
bench-1.1: testbench of revision 1.1
=============================================

Revision 1.1 of ``mim_top`` changes ``ERR_THRESH`` into a threshold in
force and a held low word. A write to ``ERR_THRESH_LO`` loads the held
word, and a write to ``ERR_THRESH_HI`` commits both halves in one core
cycle (the specification, section 3.10). ``ID`` reads 0x4D494D11. The
testbench of the revision is ``eco/rev-1.1-tb.patch`` (commit 7d5335f,
with two more cases of the thresh test in commit 7ffd375 and the register
cases of section 6 after it), which
``make eco-src`` applies to the copy of the frozen sources after the RTL
patch. Every expected value was taken from the specification and the
interface datasheet, and the patched RTL was only run.

1. Existing checks
==================

The checks of release 1.0 were brought to the revision as listed in the
following table. No check was removed or widened.

==============================  ============================================
Check                           Change
==============================  ============================================
``ID`` in every run             Reads 0x4D494D11.
alarm run, four threshold       A write of ``ERR_THRESH_HI`` follows every
changes                         low write, and the 2^32 case writes the low
                                half first, so each change commits the
                                value that the run expects.
hist_ctrl run, strobed low      A low write with pstrb 1000 leaves the
write                           read-back at 0xFFFFFFFF. After the next high
                                write it reads 0x01FFFFFF.
==============================  ============================================

The bench model holds the held word beside the threshold in force. A
core reset sets both to all ones, and an APB reset changes neither.

2. The thresh test
==================

The new test runs the steps given in the following table, with a read of
both threshold registers after every write. The error alarm is checked in
every cycle against the model except in the commit sweep, which judges its
own ends. Outside the sweep, intervals are 250 cycles long and carry 250
errors, and a high write is made just after an end, so that no end falls
in the transfer.

==================================  ==========================================
Step                                Checked
==================================  ==========================================
High write alone after reset        Commits 0xFFFFFFFF as the low half. No
                                    alarm against 0xFFFFFFFF.
Commit sweep, 88 commits            Described below.
Low writes of 0x12345678, then      The read-back keeps the low half in force
0x00C3A5F9 with pstrb 1001 and      until the high write, which commits
0x5A000000 with pstrb 0110          0x000000F9. The alarm follows 249.
High writes of 1, then 0, with no   Each commits the committed low half again
low write between                   (no alarm against 0x1000000F9, the alarm
                                    against 249).
High write with pstrb 0000 after a  Commits the held 0x400 with the high half
low write of 0x400                  unchanged. No alarm.
Halves in the other order, to       The new high half goes in force with the
0x1_000000F9 and back to 0x400      old low half, and the next high write
                                    commits the held word. The alarm follows
                                    249 under the high half 0 until 0x400 is
                                    committed.
APB reset of minimum length         The held 200 survives and is committed.
between the two writes              The alarm follows 200.
Core reset of minimum length        The held 100 is lost, and the high write
between the two writes              commits 0xFFFFFFFF as the low half. No
                                    alarm.
APB reset of minimum length in      The threshold in force is unchanged after
each pclk cycle of a low write,     the reset. After the low write is made
counting stopped                    again, the high write commits exactly that
                                    low half with the new high half.
==================================  ==========================================

In the sweep ``INTERVAL`` is 1, which ends an interval in every cycle, and
``CTRL.ERR_ALARM_EN`` stays set. Each commit sits in 160 planned beats,
which carry 12 errors (mid) or 25 (high) each, and the low write and then
the high write are made inside them. The commits alternate between 0x12
and 0x1_00000006. Against 0x12 only high beats alarm, against the mix
0x6 both kinds do, and against 0x1_00000006 or 0x1_00000012 neither does.
In a commit from 0x12, mid beats after the low write show a low write that
acts at once, and in either direction mid beats during the high write show
a mix in the commit. The beats turn
high from a point that moves from trial to trial, every second beat
around the high write and every eighth elsewhere. Trials are also shifted
by 0 to 10 pclk cycles, because with equal lengths they met only two
phases of the clocks.

Because the alarm is sticky, the first alarm of a trial fixes the verdict
of every end up to it. A trial passes when one switch cycle explains those
verdicts, with the ends before it judged against the old threshold and
the rest against the new one, and the switch lies from the cycle in which
the access phase of the high write starts to the cycle after
``apb_pready`` rises (the interface datasheet, section 5.2). A failing
trial names the end that no switch explains and, where only a mix of
halves gives its verdict, that mix. The alarm is taken to rise exactly two
cycles after the end (the specification, section 3.9), and
``mon_interval_done`` must be high for every end of the trial.

Error counts stay far below 2^32, and a mix whose high half is 1 cannot be
told from the other threshold with a high half of 1. The commit from 0x12
to 0x1_00000006 shows the mix of the old high half and the new low half,
and the commit back shows the mix of the new high half and the old low
half. Each kind of mix is therefore checked in one direction.

In the case of the other order, the high writes are 0xA5A50001 and
0x5A5A0000, whose reserved bits [31:16] are set, so a commit that took its
low half from the write data would show in the read-back and in the alarm.
The APB reset case first times one low write (6 pclk cycles). ``presetn``
then falls in each pclk cycle from the setup phase to two cycles past the
end of the write. Each trial reads both registers after the reset, makes
the low write again with a new value, commits it with a new high half and
reads both registers once more. The held word may or may not take an
abandoned write and no read shows which, so the case judges the threshold
in force only.

3. Runs and times
=================

The sign-off's design check allows a bench 12 runs, and release 1.0 has
12. A thirteenth run was refused (``fail bench/runs: 13 runs (at most
12)``). The bench now takes several tests in one run, named with commas
between them, and holds both resets between two tests. The new test runs
after the alarm test as ``+test=alarm,thresh``, in ``tb/run_bench.sh`` and
in the bench plusargs of ``design.json`` alike. ``+test=thresh`` alone also
passes (46,083 cycles).

The runs of ``tb/run_bench.sh`` on the patched sources are given in the
following table, with the bench of release 1.0 on the 1.0 RTL for
comparison.

===========================  ==============  =======  ==============  =======
Run                          1.0 cycles      1.0 s    1.1 cycles      1.1 s
===========================  ==============  =======  ==============  =======
workload                     44,470          0.69     44,470          0.70
hist_repeat                  26,597          0.44     26,597          0.47
delay                        35,482          0.65     35,482          0.64
short_runs                   11,618          0.22     11,618          0.21
snapshot                     20,611          0.38     20,611          0.36
saturation                   9,779           0.19     9,779           0.19
reset_core                   32,047          0.55     32,047          0.52
reset_apb                    12,927          0.25     12,927          0.23
reset_both                   14,140          0.28     14,140          0.28
frames                       25,547          0.42     25,547          0.42
alarm (1.1: alarm,thresh)    11,482          0.21     57,626          0.86
hist_ctrl                    70,958          0.98     70,992          0.97
Total                        --              5.26     --              5.85
===========================  ==============  =======  ==============  =======

The two added cases lengthen the alarm,thresh run from 52,316 to 57,626
cycles, and from 0.80 s to 0.86 s as the median of five runs of each build
on the same machine. The sign-off's bench check gave ``rtl_simulation_s``
4.84 for all runs, against 40 s (5.23 before the two cases, in an earlier
run under another load). The bench takes 40 to 45 s to build, against 30 s
for release 1.0.

4. Results on revision 1.1
==========================

All 12 runs passed with ``tb/run_bench.sh`` in the patched copy, and
``make eco-src`` applied both patches cleanly. The sign-off of the ECO
printed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 40 s

The sweep printed the first line below, and the APB reset case the
second. In the 18 trials that pin the switch to one cycle, all commits back
to 0x12 whose high beats start before it, the first end judged against the
new threshold lies 9 or 10 cycles after the start of the access phase and
13 cycles before ``apb_pready`` rises.

.. code-block:: text

   INFO thresh: 88 commits, 8753 ends judged, 0 commits failed; switch pinned in 18, 9 to 10 cycles after the access phase started, 13 to 13 before apb_pready rose
   INFO thresh: APB reset from pclk cycle 0 to 7 of a low write of 6 cycles, 6 writes abandoned

A scratch copy of the bench that printed the held word after each APB
reset showed it without the abandoned write in cycle 0 and with it in
cycles 1 to 5, so the case meets both outcomes.

The coverage check, run alone before the two cases were added, gave 99.3%
of lines and 97.6% of branches, as for release 1.0.

5. Seen to fail
===============

The patched testbench was applied alone to a copy of the frozen 1.0 RTL.
Five runs failed there (workload, reset_core, reset_both, alarm,thresh and
hist_ctrl) and seven passed. Every failing run reads the old ``ID``. In
the thresh test 40 of the 88 commits failed, all from 0x12 to
0x1_00000006, because the low write acted at once and the mid beats before
the high write alarmed against the mix 0x6. Lines from the log of the
alarm,thresh run:

.. code-block:: text

   ERROR cycle 11663: ID (0x000) reads 0x4d494d10, expected 0x4d494d11
   ERROR cycle 17026: threshold trial 8, 0x000000000012 to 0x000100000006: the first alarm, from the end in cycle 16886 with 12 errors, fits no single switch from the old to the new threshold between the access phase (cycle 16916) and apb_pready (cycle 16938)
       only a mix of halves gives that alarm (0x000100000012 does not, 0x000000000006 does)
   INFO thresh: 88 commits, 4990 ends judged, 40 commits failed; switch pinned in 19, 9 to 10 cycles after the access phase started, 12 to 13 before apb_pready rose
   BENCH FAIL (432 errors)

The bench prints only its first 40 errors, and the read-back errors of the
strobed low writes in that run are counted but not shown. The hist_ctrl
run shows the same fault:

.. code-block:: text

   ERROR cycle 53615: ERR_THRESH_LO after a held write with pstrb 1000 (0x024) reads 0x01ffffff, expected 0xffffffff

The alarm,thresh run was also made on scratch copies of the 1.1 RTL with
one change each in ``mim_regs.v``. Each failed, as given in the following
table.

==============================================  ==============================
Change                                          First failure
==============================================  ==============================
Low half committed a cycle after the high half  25 of 88 commits, a mix 0x6
High half committed a cycle after the low half  25 of 88 commits, a mix 0x6
No reset of the held word                       Read-back after the lone high
                                                write since reset
No commit for a high write with pstrb 0000      Read-back and alarm after it
Held word written without strobes               Read-back after the two
                                                strobed low writes
Low write merged over the low half in force     As above (0x12000078)
Commit keeps the low half in force              Alarm run and 56 commits
==============================================  ==============================

The two added cases were then run on four more scratch copies, with a copy
of the bench that prints every error instead of the first 40. The outcome
of each case is given in the following table.

============================================  ==============  ================
Change                                        Other order     APB reset case
============================================  ==============  ================
High write takes the low half from the write  Fails           Fails in all 8
data                                                          cycles
Low write also writes the low half in force   Fails           Fails in all 8
                                                              cycles
Held word loaded from the fields of the       Passes          Passes
setup phase, without the request
APB side keeps its request through            Passes          Fails in cycles
``presetn``                                                   1 and 2
============================================  ==============  ================

The first change also fails the alarm test and 68 of the 88 sweep commits,
and the second fails 40 commits, as the 1.0 RTL does. The fourth also fails
the reset_apb run (``BURST_THRESH reads 0x00 after an APB reset, expected
0x11 or 0x45``). The third passes all 12 runs. Two lines from the log of
each of the first, second and fourth copies, in that order:

.. code-block:: text

   ERROR cycle 50377: ERR_THRESH_LO after a high write of 1 ahead of its low write (0x024) reads 0xa5a50001, expected 0x00000400
   ERROR cycle 51336: ALARM with 250 errors against the new high half 0 over the old 249 (0x020) reads 0x00000000, expected 0x00000001
   ERROR cycle 52047: ALARM with 250 errors against 249 while 1024 is held (0x020) reads 0x00000000, expected 0x00000001
   ERROR cycle 56690: ERR_THRESH_LO after an APB reset from pclk cycle 1 of a low write (0x024) reads 0xa0000001, expected 0x00001000
   ERROR cycle 55630: ERR_THRESH_LO after an APB reset from pclk cycle 1 of a low write (0x024) reads 0x00000000, expected 0x00001000
   ERROR cycle 55889: ERR_THRESH_LO after an APB reset from pclk cycle 2 of a low write (0x024) reads 0x00000000, expected 0x00001010

6. Mutants
==========

The mutant check of the ECO's configuration was run with ``--only
mutants``. Its scores are given in the following table.

=================  ======================  ==========
Draw               Caught                  Bar
=================  ======================  ==========
All modules        27 of 30 (90%)          26 of 30
Control logic      19 of 20 (95%)          14 of 20
=================  ======================  ==========

The survivors are 5, 15, 17 and 105, the four of release 1.0
(``mutants.rst``). None lies in the new logic. One mutant of the draw lies
in the new lines, and the alarm,thresh run caught it:

.. code-block:: text

   110,control,caught,"test=alarm,thresh","rtl/mim_regs.v:243: the case match for 'ADDR_ERR_THRESH_LO: thresh_held <= held_merged;' inverted ..."

No mutant fell on the commit of ``ERR_THRESH_HI`` or on ``ID``. A second
configuration was tried that keeps every module but ``mim_regs`` free of
mutants, so that the whole draw falls in the register file. ``signoff
validate`` accepted it, with an include of the ECO's configuration, but the
run refused it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 0 s
           error run: [[mutants.keep]] cannot name the top

The top, ``mim_top``, is one of the modules to keep, and the draw cannot be
confined to ``mim_regs`` without it. The configuration was not kept, and
the new lines were not scored by a draw of their own.

The draw of ``signoff/mim_top-eco1-regs.toml`` keeps every module but
``mim_regs`` and the top free of mutants, which the check accepts. With the
bench of commit 7ffd375 it caught 28 of 30 and 19 of 20, every mutant of the
held word and the commit among them. The three survivors lay in the
register logic of release 1.0, and a case was added for each from the
register rules of the specification, section 4, and the responses of the
interface datasheet, sections 3.2 and 5.4. The cases are given in the
following table.

========  ============================  =================================  ==========
Survivor  Mutant                        Case                               Run
========  ============================  =================================  ==========
6         The clamp of ``CYCLE_LIMIT``  ``CYCLE_LIMIT`` at 0x2001 written  hist_ctrl
          takes bits [31:29] as         0xE0000123 with pstrb 0111, then
          strobed                       0xFFFFFFFF with pstrb 0000. Both
                                        read back 0x123.
24        ``CTRL[0]`` is lost in a      With ``ACC_EN`` and                reset_core
          write with pstrb[0] 0         ``FRAME_MODE`` set in traffic,
                                        ``CTRL`` written 0 with pstrb
                                        0000 and 0xFFFFFF00 with pstrb
                                        1110. It reads 0x3, and a
                                        snapshot loads after.
93        ``CTRL`` takes the fields of  ``FRAME_MODE`` written as the      reset_core
          the last transfer in every    last transfer before a core
          cycle                         reset, and 0xFFFFFFFF written
                                        during a core reset, which ends
                                        with ``apb_pslverr``. ``CTRL``
                                        reads 0 after each.
========  ============================  =================================  ==========

``DELAY`` got the same strobe case as ``CYCLE_LIMIT`` (0xFFFFFF40 with
pstrb 0001 reads 0x40). A read of ``CTRL`` with ``apb_pstrb`` set would also
show survivor 93, but APB4 requires the strobes to be low in a read, and the
bench already drives a random ``apb_pwdata`` in every read. No such read was
added, and the two core reset cases show the mutant in legal transfers
instead.

Each case was seen to fail on a scratch copy of the patched RTL with the
survivor's change made by hand. The copy of survivor 24 also fails the
snapshot loads after the writes (204 errors in all). The first lines of
each copy's log, in the order of the table:

.. code-block:: text

   ERROR cycle 55156: CYCLE_LIMIT after 0xE0000123 written with pstrb 0111 (0x010) reads 0x10000000, expected 0x00000123
   ERROR cycle 29717: CTRL after writes with pstrb 0000 and 1110 (0x004) reads 0x00000002, expected 0x00000003
   ERROR cycle 30198: mon_interval_done missing in cycle 30198 for the interval end at accumulator cycle 30197
   ERROR cycle 32515: CTRL after a core reset that followed a CTRL write (0x004) reads 0x00000002, expected 0x00000000
   ERROR cycle 32651: CTRL after a write refused during a core reset (0x004) reads 0x0000001f, expected 0x00000000

The register draw was then run again with ``--only lock,mutants``. The draw
is the same, because it follows from each expression's text. Its scores are
given in the following table.

=============  ==============  ================  ==========
Draw           Before          After             Bar
=============  ==============  ================  ==========
All modules    28 of 30 (93%)  30 of 30 (100%)   26 of 30
Control logic  19 of 20 (95%)  20 of 20 (100%)   14 of 20
=============  ==============  ================  ==========

The check printed the first line below, and its report holds the two items
after it.

.. code-block:: text

   PASS  mutants      16 of 16 items passed, 70 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The mutant check of the ECO's configuration gave 27 of 30 and 19 of 20
again, with the survivors 5, 15, 17 and 105 of release 1.0. The cases
lengthen reset_core from 32,047 to 32,690 cycles and hist_ctrl from 70,992
to 71,223. As medians of nine runs of each build, taken in turn on the same
machine, reset_core stays at 0.54 s and hist_ctrl goes from 0.97 s to
0.98 s. All 12 runs passed with ``tb/run_bench.sh`` in a patched copy, and
the sign-off's design and bench checks passed, with ``rtl_simulation_s``
5.14 against 40 s.

7. Not checked
==============

- The commit cycle itself cannot be seen at the ports. The sweep checks the
  port bounds of the interface datasheet, section 5.2, and one switch, but
  not that an end in the commit cycle is judged against the old threshold.
- A mix with a high half of 1 is not told apart from the threshold
  0x1_00000006, for the reason given in section 2.
- The sweep takes the alarm two cycles after the end, as the specification
  gives it. The interface datasheet, section 2, calls that delay
  unspecified.
- A held word loaded from the setup phase's fields alone is not seen by any
  run. The specification leaves the held word open after an APB reset in
  mid-write, so the APB reset case cannot show it, and the bench makes no
  low write that ends with ``apb_pslverr``, none during an APB reset and no
  core reset right after a low write, where such a load would differ.
- The APB reset case was shown to fail only through a fault of the APB
  side, which the reset_apb run also finds.
- The coverage check was not run again after the two thresh cases and the
  register cases were added.
- The gate simulations of the sign-off were not run on this bench.
- The runs used the design's clocks only (0.709 ns and 4.0 ns).
