.. ===========================================================================
.. bench-1.4.1.rst
.. Tests completed on the 1.4 macro
.. ===========================================================================

========================================
bench-1.4.1: tests of the 1.4 macro
========================================

Release 1.4 was signed off with the testbench held fixed, and three groups
of test work were left open: finding G2 of the design review (no check of
the histogram SRAM port clock edges), the six survivors of the 1.4 mutant
draw in the top (``eco-04.rst``) and the three survivors of the second 1.3
register draw in the interval control (``bench-1.3.rst``). The lock now
holds ``signoff/mim_top.limits.toml`` alone. It was copied into the project
again (``rsync -rl --exclude pending``, no file changed), and ``signoff
lock`` printed ``LOCK PASS`` with ``0 of 1 locked files are missing or
changed``. The bench files are now the project's own.

Nothing in ``rtl/``, the ``eco/rev-*-rtl.patch`` files, the constraints,
the flow, the ECO scripts or ``sim/models/`` changed, so every layout
rebuilds as before (``release-1.4.1.rst``). The tests are those of commits
13f4dbb to a290ff8. Every expected value was taken from the specification
and the interface datasheet.

1. Port clock check
===================

The sign-off's bench may not reach inside the design. Its design check
failed on a hierarchical reference into ``dut`` (``bench/inside: 1 places
where the bench reaches inside the design``) and on a ``bind`` into the
register file model, both tried on a scratch copy. The edge count is
therefore a wrapper, ``tb/mim_sram_clock_tb.sv``, whose top holds the
unchanged bench as ``u_bench`` and reads each register file's ``rclk``,
``wclk``, ``ren_in`` and ``wen_in`` by their hierarchical names, the RTL
names or, with ``MIM_NETLIST`` defined, the escaped names of the flat
netlists. Revisions 1.0 to 1.3 never build it.

The wrapper samples ``scan_en`` and each enable 1 ps before every rising
``core_clk`` edge and counts the edges on each pin until the next sample.
It fails the run through the bench's own error count on an edge in a cycle
whose enable is 0 with ``scan_en`` at 0, on an enable of 1 without an edge
(or with two), on an unknown enable and, in shift, on a port that does not
take exactly one edge each cycle or whose enable is 1. Nothing is judged
before a core reset has been applied and released, and a run in which a
port saw no cycle checked fails.

``eco/rev-1.4-tb.patch`` adds a ``scan`` test to the 1.4 bench, which runs
after ``hist_ctrl`` in the run ``+test=hist_ctrl,scan``, so the bench keeps
12 runs. It runs histogram traffic, shifts 1,024 cycles with both clocks
and random ``scan_in``, captures one cycle with traffic, shifts 64 more,
then resets both domains at the specification's minimum lengths, clears
the histograms and resumes checked traffic. The bench's own checks are off
from the first shift cycle to the end of the recovery resets, because the
chains of the final netlist replace every register's value. The shift runs
at the bench's 0.709 ns, not at 200 MHz.

The results are given in the following table. The netlist runs start from
a random state of seed 1, as the sign-off's gate simulation does.

========================  ==============  =======  ==========================
Design                    Runs            Result   Time (``make`` target)
========================  ==============  =======  ==========================
1.4 RTL                   all 12          12 pass  13.1 s (``gates-sram-clock``)
1.4 synthesized netlist   workload,       3 pass   90 s (``gates-sram-clock-synth``)
                          hist_repeat,
                          hist_ctrl,scan
1.4 final netlist         the same three  3 pass   313 s (``gates-sram-clock-final``)
========================  ==============  =======  ==========================

Outside the targets, hist_ctrl,scan also passed on the synthesized netlist
from seed 2 and on the final netlist from seed 2 and from all ones, and
reset_both on the final netlist from seed 3. The final netlist's run of
hist_ctrl,scan printed, for two of the 16 ports:

.. code-block:: text

   INFO SRAM clock copy 0 read     2024 edges,   99019 cycles checked,    936 enabled,  1088 shift cycles
   INFO SRAM clock copy 0 write    1606 edges,   99019 cycles checked,    518 enabled,  1088 shift cycles
   PASS  final hist_ctrl seed 1: 31577 edges on 16 ports, at least 100892 cycles checked, 738 enabled and 1088 shift cycles a port

The RTL gives 31,567 edges in that run. The capture cycle, taken from the
state that the chains left, accounts for the difference. A copy of the
scan test without the recovery resets passed on the RTL and failed on the
final netlist (``mon_alarm is 1 in cycle 1938, expected 0``), so the test
does reach the chains.

Seven bad copies of the 1.4 SRAM wrapper in ``tests/cases/`` (each marked
as a deliberate test fault) must each fail with the first error listed in
``tests/cases/hist_sram_cases.txt``. ``make gates-sram-clock-cases`` runs
them after the good RTL has passed, in 25.7 s, and CI runs it. What
catches each copy is given in the following table.

=====================================  ==============================================  ================
Copy                                   First error                                     Runs, cycle
=====================================  ==============================================  ================
Both gate enables tied high (G2)       copy 0 read port: 1 edge on rclk with ren_in    three, cycle 41
                                       low
Read gate enable inverted              the same, and no write-port error               three, cycle 41
Read and write gate enables swapped    read port: 1 edge on rclk with ren_in low       hist_repeat and
                                                                                       hist_ctrl 97,
                                                                                       workload 768
Write gate enable one cycle late       write port: wen_in high without an edge on      the same
                                       wclk, and no read-port error
Test enables tied low                  read port: 0 edges on rclk in shift cycle       hist_ctrl,scan
Read enable not held in shift          read port: ren_in 1 in shift cycle              hist_ctrl,scan
SRAM enable pins left unconnected      ren_in unknown, then 16 ports saw no cycle      hist_repeat
                                       checked
=====================================  ==============================================  ================

The first four are the cases that the check was written for. The other
three show the shift rules and the rule for a port never judged failing
once. The sign-off's mutant draw still cannot reach the gates, because it
boxes the SRAM wrapper as a macro, so these copies stand in for mutants
there.

2. Tests for the survivors
==========================

Each survivor was worked from the specification to a legal stimulus that
would show it at the ports or registers. The new tests are in the base
bench, since all of them lie in logic of release 1.0, and are folded into
existing runs, whose names are unchanged. ``eco/rev-1.1-tb.patch`` and
``eco/rev-1.3-tb.patch`` were made again on the new base and apply with no
offset or fuzz. The tests are given in the following table.

===========  ==================  =============================================  ==================
Mutant       Run                 Check (specification section)                  Draw rerun
===========  ==================  =============================================  ==================
1.4 draw,    hist_ctrl           A long run per polarization in every beat      caught
100                              across a ``HIST_CLEAR``, with ``HIST_EN`` set
                                 again during the clear. ``HIST_X[8]`` and
                                 ``HIST_Y[6]`` count only the runs that can
                                 have ended after the clear (3.8)
1.3 draw,    frames              Frame mode with ``INTERVAL`` 0 ends an         caught
94                               interval at every frame start, never by the
                                 cycle limit (3.4, 0 counts as 1)
Fresh draw,  alarm,thresh,mask   An X run of 21 over ``BURST_THRESH`` 20 ends   caught
27                               in each of the four X copies and must set
                                 ``ALARM[1]`` and raise ``mon_alarm`` (3.6,
                                 3.9); only a Y run was above the threshold
                                 before
1.4 draw,    ``make long-tests``  34.6 million one-cycle intervals;            survives, caught
12                               ``INTERVAL_COUNT`` read every 2^20 ends        by the long test
                                 against the pulses seen, and exactly after
                                 ``ACC_EN`` is cleared (3.4)
===========  ==================  =============================================  ==================

The lines of the bench on copies with the mutant made by hand were:

.. code-block:: text

   ERROR cycle 71652: HIST_X[8] reads 226 after runs across a clear, expected 112 to 162
   ERROR cycle 25730: mon_interval_done missing in cycle 25730 for the interval end at accumulator cycle 25729
   ERROR cycle 8820: ALARM after an X run above BURST_THRESH into copy 0 (0x020) reads 0x00000000, expected 0x00000002

The long test is ``tests/long/interval_count_tb.sv``, which no run of
``design.json`` names and which has a watchdog of its own. ``make
long-tests`` runs it on the 1.0 RTL (125.6 s) and on a copy with bit 25
stuck at 0 (``tests/cases/interval_count_bit25.patch``), where it must
fail (118.9 s to the failure):

.. code-block:: text

   ERROR ... INTERVAL_COUNT while counting reads 0x00000014, expected 0x02000006 to 0x02000024

On the 1.4 RTL it passed in 142.1 s. ``make signoff`` runs both, and CI
does not.

3. Draws before and after
=========================

Each draw that found a survivor was run again with its configuration and
seed, with ``--only lock,mutants`` and 4 cores, before and after the tests
(runs ``b141-*-before`` and ``b141-*-after`` of the build folder, commit
761b349 and commit 6648d55). The scores are given in the following table.

===============================================  =============  =============  ===========
Draw                                             Before         After          Bar
===============================================  =============  =============  ===========
A: ``signoff/mim_top-eco4-sram.toml``, default   26/30, 18/20   26/30, 19/20   26/30, 14/20
B: ``signoff/mim_top-eco3-regs.toml``, seed 2    30/30, 17/20   30/30, 18/20   26/30, 14/20
C: ``signoff/mim_top-eco4.toml``, seed 3 (fresh) 29/30, 20/20   30/30, 20/20   26/30, 14/20
===============================================  =============  =============  ===========

Draw C is the fresh probe asked for beside the others, one whole-design and
one control draw with a seed not used before. Its only survivor was 27, the
X burst compare. After the tests, draw A keeps 12, 15, 19, 20 and 109, and
draw B keeps 104 and 108.

4. Lockstep runs
================

Where a survivor cannot change anything at the ports, a lockstep run shows
it. ``tests/lockstep/lockstep.py`` builds a copy of the revision's RTL with
the mutant's patch (``tests/cases/mutant-REV-N.patch``) and every module
renamed, drives it from the bench's own inputs beside the unchanged
design, and compares every output 0.2 ps after every edge of both clocks,
with an unknown counted as a difference after both resets. It also counts
the cycles in which the mutated net itself differs, so that a run that
never reaches the mutated state cannot pass. Each survivor runs the 12
runs of its revision from an unknown start and from all ones, reset_both
from three random starts, and the extra runs of ``tests/lockstep/
survivors.py`` (other seeds, a ``core_clk`` of 0.5 or 2.5 ns, or a
register value forced in both copies where the bench never writes it).
``make lockstep`` took 189 s on 4 cores and CI runs it. The results are
given in the following table.

=======  ==============================================  ============  =============
Mutant   Change                                          Outputs       Mutated net
                                                                       differed
=======  ==============================================  ============  =============
1.4-15   reset value of ``metric_valid_pipe``            equal, 29     6,244 cycles
1.4-19   valid term of ``metric_frame_pipe``             equal, 29     11,667
1.4-20   ``acc_en`` stuck at 1 in an accumulator valid   equal, 29     394,979
1.4-109  reset of ``sum_valid_pipe`` lost                equal, 29     318
1.3-104  reset value of ``running``                      equal, 29     5,914
1.3-108  accumulator gate enable stuck at 1              equal, 29     462,796
1.0-5    clock of line-buffer SRAM 3 inverted            equal, 29     756,878
1.0-17   test enable of copy 1's data gate inverted      equal, 29     792,553
1.0-15   ``armed`` stuck at 1                            equal, 32     0 (unreached)
1.0-105  late fall of ``xfer_ack``                       differ at     35,672
                                                         2.5 ns
=======  ==============================================  ============  =============

The first eight are closed as unobservable by these runs: the mutated net
differs in thousands of cycles and no output ever does. For 1.0-5 and
1.0-17 the net differs by construction, and the nets behind it
(``rd_out`` of the SRAM, ``fetch_data`` and ``ro_data`` of the copy) differ
too without reaching an output. No legal run reaches the state of 1.0-15,
a request still high when the core reset ends. Only a core reset of three
cycles, far below the minimum, does, and even then every output stays
equal. The list holds it as unreached, and the run fails if a legal run
ever makes ``armed`` differ. It stays open, since only a proof under the
reset rule would close it. 1.0-105 differs only with a ``core_clk`` of
2.5 ns, where ``apb_pready`` rises one ``pclk`` cycle later (a wait state),
and is equal at 0.709 and 0.5 ns. The specification leaves the number of
wait states open, so no check written from it can fail there, and it stays
listed as it stands (``mutants.rst``).

The lockstep runs of 1.4-12, 1.4-27, 1.4-100 and 1.3-94 differ, as the
tests above require. 1.4-12 needs a count forced to just below 2^25 in both
copies, and now differs in the bench's own hist_ctrl,scan, alarm and frames
runs for 100, 27 and 94. The unchanged renamed copies of 1.0, 1.3 and 1.4
are equal in all 27 runs each. ``make lockstep-bad`` lists mutant 1.4-23,
which the bench catches, as equal, and must see that fail (``listed as
equal, but 17 runs differ, first ... cycle 20470 ... on apb_prdata``).

5. Budget
=========

Every configuration keeps 12 runs. The cycles of the changed 1.4 runs are
given in the following table.

===================  ==============  ==============
Run                  1.4 cycles      1.4.1 cycles
===================  ==============  ==============
frames               35,076          40,966
alarm,thresh,mask    93,011          95,415
hist_ctrl(,scan)     71,313          102,021
===================  ==============  ==============

The longest run stays within the bench's history of 131,072 cycles and its
watchdog of 126,939 cycles at 0.709 ns. The function checks of CI on commit
a290ff8 gave the figures of the following table for each configuration
(the sign-off's ``rtl_simulation_s`` for all 12 runs, against its 40 s).

=============  ============  ================  ==================  ============
Configuration  Bench (s)     Lines             Branches            Mutants
=============  ============  ================  ==================  ============
1.0            7.0           99.28% (555/559)  97.56% (240/246)    27/30, 19/20
1.1            5.1           99.29% (556/560)  97.56% (240/246)    27/30, 19/20
1.3            7.5           99.29% (557/561)  97.58% (242/248)    27/30, 19/20
1.4            7.7           99.29% (557/561)  98.39% (244/248)    28/30, 19/20
=============  ============  ================  ==================  ============

Coverage of 1.4 stays at 99.3% of lines and rises from 97.6% to 98.4% of
branches. The register draws of 1.1 and 1.3 caught 30 of 30 and 20 of 20,
and draw A as in section 3. CI passed in a fresh clone with an empty home
folder in 26.7 min, beside the release's ``make signoff`` (run
release-1.4.1). Its new parts took 14.0 s (the port clock check on the RTL),
23.8 s (the bad copies), 148 s (``make lockstep``) and 9 s (``make
lockstep-bad``).

6. What failed or went unchecked
================================

- The bench fails on the unchanged 1.0 design at other clock periods. At a
  ``core_clk`` of 2.5 ns, reads with the access phase at the sixth
  ``pclk`` edge after a core reset end with ``apb_pslverr``
  (``reset_core``, 20 errors), and at 0.5 ns a read at the third edge
  completes (``reset_both``, 1 error). The interface datasheet, section
  5.5, gives the window in ``pclk`` edges, which the design meets at the
  design's clocks only, since the core's synchronizer counts
  ``core_clk`` cycles. The datasheet states no clock ratio there. This
  stays open for a later revision, of the datasheet or of the design.
- 1.0-15 and 1.0-105 stay open as in ``mutants.rst``. Draw A keeps mutant
  12, which only the long test reaches, so its score is unchanged.
- The six unobservable survivors of draws A and B rest on the lockstep
  runs, not on a proof. Their extra stimulus uses forces on internal nets
  where the bench writes no such register value, which shows that the state
  is reached but is not an APB transfer.
- The edge check runs in zero delay, so it cannot see a glitch or the
  timing at the gated pins. On the synthesized netlist, which has no
  chains, its shift exercises only the held enables and the test enables.
- The case of mutant 100 depends on the ``HIST_EN`` write landing inside
  the clear, 55 cycles early at the design's clocks, and its accepted count
  is wide (112 to 162 runs). The X burst alarm is checked at threshold + 1
  only, and the long test stops just past 2^25 without the wrap at 2^32.
- The sign-off's gate simulation holds inputs that only the netlist has as
  ``[[inserted]]`` says. Whether it forces ``scan_en`` in the scan test was
  not checked, and its shift may then not run there.
