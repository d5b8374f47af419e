.. ===========================================================================
.. tb-race.rst
.. Event-order race in the testbench, and its fix
.. ===========================================================================

===============================================
tb-race: stimulus that followed the event order
===============================================

The traffic of the frames run was once seen to differ between two builds of
the testbench that should have been equal. A stimulus change landing on a
``core_clk`` edge was suspected. Every bench run now prints an INFO line
with two digests of the inputs (FNV-1a over 32-bit words), taken at each
rising edge as the design samples them. One covers the streaming inputs,
``core_rst_n`` and scan on ``core_clk``, and the other the APB inputs and
``presetn`` on ``pclk``. With that line the race was found, fixed at
commit f0fd9ba, and the fix shown on the RTL and on both netlists.

1. Cause
========

The core driver was an ``always @(posedge core_clk)`` process. At each
rising edge it drew the beat of the next cycle with ``gen_step``, which
reads ``gen_quiet``, ``gen_delay``, ``gen_frames`` and the other generator
controls, and stepped the reference model. The test tasks changed those
controls in two kinds of time step:

- just after waiting for a rising edge of ``core_clk``. Every CTRL write
  ends with ``wait_core(4)`` and every DELAY write with ``wait_core(156)``,
  each followed by ``gen_quiet = 0``.
- 0.1 ns after a ``pclk`` edge, when an APB transfer returns to its caller
  (``gen_frames = 0`` in the frames run, ``gen_delay`` after a DELAY
  write). With both clocks on a 1 ps grid, 4,000 ps against 709 ps, the
  step 0.1 ns after one ``pclk`` edge in 709 fell on a rising
  ``core_clk`` edge.

In both cases the beat drawn at that edge saw the old or the new value
according to which process the simulator ran first, and Verilator and the
event-driven simulator run them in opposite orders. Since an idle cycle
draws fewer random numbers than a paired one, one cycle of difference
changes all traffic after it.

A second, smaller dependence was in ``snap_release``, which passed two
calls of ``test_rand()`` as the data and strobe arguments of one call. The
order in which a simulator evaluates the arguments is not defined, so the
APB digest differed between simulators from the first release on.

2. Seen before the fix
======================

The bench of commit 2d02354 with the digest line added was built in three
ways: with the options of ``tb/run_bench.sh``, with the sign-off's options
(``--x-initial unique``, ``-O1``, the sign-off's probes), and in the
event-driven simulator. Both Verilator builds gave the same digests in all
12 runs. The simulator gave other core digests in all 12 runs, and other
cycle counts in seven of them, as given in the following table (first eight
hex digits of the core digest, and ``core_clk`` edges).

============  ==================  ==================  ==================
Run           Verilator           Simulator           After the fix
============  ==================  ==================  ==================
workload      1b714796  44,470    b3224f1a  44,075    3faa3393  44,470
hist_repeat   d3995e75  26,597    a06ba3b0  26,597    d3995e75  26,597
delay         7e6d42fb  35,561    00ac1909  38,839    3ceb9888  35,482
short_runs    8445f87a  11,618    433eaaae  11,618    48e1b7b3  11,618
snapshot      370c0397  20,611    a59d63e2  20,611    bd72bec1  20,611
saturation    fd467988   9,779    938a7533   9,779    afeb2f3e   9,779
reset_core    0002515f  31,968    e3f27ec5  29,716    0fa4e870  32,047
reset_apb     b8809a4e  11,149    97b746c1  11,189    e5727f1e  12,927
reset_both    d5a3ddf1  12,645    7e9284bf  14,377    b6f99b64  14,140
frames        77fb0042  25,508    785acdb3  25,626    7b935532  25,547
alarm         7f3d3133  11,477    a247e521  11,482    cb9aa19c  11,482
hist_ctrl     c0ead699  70,958    ad080be4  70,958    fa923820  70,958
============  ==================  ==================  ==================

A trace of the frames run, with the edge count and the running core digest
printed at every edge, put the first difference at core edge 413
(292.463 ns). That edge samples the beat drawn at edge 412, the edge after
which ``set_delay(11)`` releases ``gen_quiet``:

.. code-block:: text

   Simulator  TRC C 292000 412 c3f7e1a6fc7cad6c
              TRC C 292000 413 0188aa0c057d62eb
   Verilator  TRC C 292000 412 c3f7e1a6fc7cad6c
              TRC C 292000 413 3caec265cb4ddd67

Every run still passed in both simulators before the fix. The checks held,
but each build checked other traffic.

3. Fix
======

The bench was changed so that no stimulus or sample depends on the order of
processes within one time step:

- The core inputs are driven, and ``mon_interval_done`` and ``mon_alarm``
  sampled, by one process at the falling edge of ``core_clk``, half a cycle
  from the edge at which the design samples them. The cycle count stays a
  nonblocking update at the rising edge, so the tasks see the same count as
  before.
- The APB outputs are sampled at the falling edge of ``pclk`` and read at
  the next rising edge. The APB inputs were already driven 0.1 ns after the
  edge.
- ``pclk`` starts at 1.2375 ns and the bench runs at 100 fs precision. Every
  core-side event of the bench lies on a whole picosecond, and every
  ``pclk`` edge and each bench delay after one on a half picosecond, so no
  APB step of the bench can meet a ``core_clk`` edge.
- ``snap_release`` draws its data and strobe in separate statements.
- The tasks' reads of ``mon_alarm`` use the value sampled at the falling
  edge.

No check was removed or widened. The model still steps each cycle before
the outputs of that cycle are compared, as before.

4. Seen after the fix
=====================

The digests after the fix are given in the last column of the table in
section 2. The project's bench script was built twice in separate folders,
the second build checked against the digests of the first:

.. code-block:: text

   TB_BUILD=build/tb-1 tb/run_bench.sh
   TB_BUILD=build/tb-2 DIGESTS_REF=build/tb-1/digests.txt tb/run_bench.sh

The digests were the same in every build listed in the following table,
and every run passed in each.

=============================================  ========  ==================
Build                                          Runs      Result
=============================================  ========  ==================
``tb/run_bench.sh``, build 1                   12        12 passed
``tb/run_bench.sh``, build 2, checked against  12        12 passed, digests
the digests of build 1                                   equal
Sign-off bench check                           12        16 of 16 items
Event-driven simulator, 1 thread and 4         24        24 passed
threads
Sign-off gate simulation, synthesized netlist  48        48 passed
(three random starts and all ones)
Sign-off gate simulation, final netlist        48        48 passed
(three random starts and all ones)
=============================================  ========  ==================

The gate simulation is the sign-off's ``gatesim`` check, run with
``--only gatesim`` on the synthesized netlist and the final layout copied
into ``build/mim_top``, which its configuration names. Each of the 96 gate
runs printed the digests of its RTL run. The sign-off command's own output
for the RTL and the gate runs was:

.. code-block:: text

   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        16 of 16 items passed, 39 s
   figures: bench_symbols_per_cycle=16

   PASS  gatesim      24 of 24 items passed, 432 s

The coverage and mutant checks, run on their own with ``--only``, kept
their figures: 99.3% of lines and 97.6% of branches, and 27 of 30 mutants
caught, 19 of 20 in control logic (``mutants.rst``).

5. Seen to fail
===============

``tb/run_bench.sh`` fails a run whose digest differs from the reference
given in ``DIGESTS_REF``, a run that prints no digest, and a reference it
cannot read. It was run against the digests of the bench before the fix:

.. code-block:: text

   PASS  test=hist_repeat                                   0.43 s
   FAIL  test=frames                                        0.46 s  (stimulus digest differs from .../tb-before-digests.txt)
   1 passed, 1 failed

The hist_repeat run passed there because its traffic did not change with
the fix in Verilator (table in section 2). With a reference file that does
not exist, the script stopped with ``reference digests ... not readable``
and exit 1. In a scratch copy of the bench with the digest line taken out,
the frames run failed with ``no stimulus digest in .../frames.log``.

6. Not checked
==============

- The digests cover the inputs only. The outputs are judged by the bench's
  own checks, as before.
- The grid separation holds for a ``core_clk`` period in whole picoseconds.
  A ``+period_ns`` with a fraction of a picosecond would put core edges on
  the ``pclk`` grid again.
- The race fix was not tried in a third simulator.
