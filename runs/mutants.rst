.. ===========================================================================
.. mutants.rst
.. Mutants that survive the sign-off's mutant check
.. ===========================================================================

======================================
mutants: survivors of the mutant check
======================================

The sign-off's mutant check draws 30 mutants over the whole design and 20
more in control logic, and runs the bench on each. Four mutants survived
in the records of signoff-01 and signoff-02. Each was tried again with the
bench of the race fix (``tb-race.rst``, commit f0fd9ba). None of them could
be shown by a run, for the reasons given below, and the design was not
changed.

1. Scores
=========

The check was run with ``--only mutants`` before and after the race fix.
Its scores are given in the following table. The draw is the same in both
runs, and the same four mutants survive.

=================  ==========================  ==========================
Draw               Bench of 2d02354            Bench of f0fd9ba
=================  ==========================  ==========================
All modules        27 of 30 caught (90%)       27 of 30 caught (90%)
Control logic      19 of 20 caught (95%)       19 of 20 caught (95%)
Bars               85% and 70%                 85% and 70%
=================  ==========================  ==========================

The report lines of the run before the fix were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 284 s
   note: survivor 5 (all): rtl/mim_lb_sram.v:18: g_copy[0].u_hist_copy.u_data_cg.clk inverted at pin clk of u_line_buffer.g_sram[3].u_lb_sram.u_sram
   note: survivor 15 (all): rtl/mim_apb_bridge.v:81: u_apb_bridge.armed stuck at 1 in 'armed <= 1'b1;', in the logic of u_apb_bridge.armed
   note: survivor 17 (all): rtl/mim_clock_gate.v:13: g_copy[0].u_hist_copy.u_data_cg.scan_en inverted at pin SE of g_copy[1].u_hist_copy.u_data_cg.u_icg
   note: survivor 105 (control): rtl/mim_apb_bridge.v:80: the case match for 'if (~req_seen) begin' inverted, in the logic of u_apb_bridge.xfer_ack

The report lines after the fix were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 216 s
   note: survivor 5 (all): rtl/mim_lb_sram.v:18: g_copy[0].u_hist_copy.u_data_cg.clk inverted at pin clk of u_line_buffer.g_sram[3].u_lb_sram.u_sram
   note: survivor 15 (all): rtl/mim_apb_bridge.v:81: u_apb_bridge.armed stuck at 1 in 'armed <= 1'b1;', in the logic of u_apb_bridge.armed
   note: survivor 17 (all): rtl/mim_clock_gate.v:13: g_copy[0].u_hist_copy.u_data_cg.scan_en inverted at pin SE of g_copy[1].u_hist_copy.u_data_cg.u_icg
   note: survivor 105 (control): rtl/mim_apb_bridge.v:80: the case match for 'if (~req_seen) begin' inverted, in the logic of u_apb_bridge.xfer_ack

Five caught mutants were caught by another run after the fix (3, 20, 21,
23 and 28), because the traffic of the runs changed.

The check's mutated netlist, in which a plusarg switches on one mutant,
was also built with the bench of f0fd9ba. Each survivor was switched on
alone in the 12 runs at the bench's period of 0.709 ns. For every
survivor, every run passed and printed the same stimulus digests as the run
with no mutant, so the bench's traffic did not change by a single input.

The items of the report (``report.json``) read the same in both runs:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)

2. Clock of line-buffer SRAM 3 inverted (5)
===========================================

The mutant makes SRAM 3 of the line buffer take its inputs at the falling
edge of ``core_clk`` instead of the rising edge. Every input of that SRAM
(enable, write enable, address and write data) comes from a flip-flop on
the rising edge, so at the falling edge it already holds the value that the
next rising edge would take. The SRAM therefore does the same read or write
half a cycle early, in the same order. The read register takes the SRAM's
data at the end of the write cycle that follows each read, and the SRAM
holds its read data through that write, so the register takes the same
word. No port input reaches the SRAM without a flip-flop, so no stimulus
can make an input change between the two edges.

With zero delay, the mutant is not observable. It changes only when the
SRAM samples its pins, which is a matter for timing analysis of the SRAM's
clock pin, not for simulation.

3. Bridge flag ``armed`` stuck at 1 (15)
========================================

After a core reset, the core side accepts a new transfer only after it has
seen the APB request low (specification, section 5). The flag ``armed``
does this, and stuck at 1 it would let the bridge serve a request that is
still high when the core reset ends. A request cannot be high then. The
APB side drops a request when it sees the core reset, and the core side
sees the request low long before the reset ends, as given in the following
table for the worst phase at the design's clocks (0.709 ns and 4.0 ns).

=====================================================  ==================
Step after ``core_rst_n`` falls                        At most (ns)
=====================================================  ==================
Synchronized core reset (two ``core_clk`` edges)       1.42
Core reset flag for the APB side (one edge)            2.13
Flag through the ``pclk`` synchronizer (two edges)     10.13
Request dropped by the APB side (next edge)            14.13
Request seen low through the core synchronizer         15.55
=====================================================  ==================

The core reset lasts at least 32 ``core_clk`` cycles (22.69 ns), and its
synchronizer releases the core at least one cycle after ``core_rst_n``
rises, at 23.40 ns or later. The request is therefore seen low 7.85 ns,
11 core cycles, before the bridge leaves reset. At any clock ratio the same
steps take at most 12 ns plus five core cycles. The reset takes at least 32
core cycles or 16 ns, whichever is longer, plus one core cycle. The margin
is smallest, 2 ns, with a ``core_clk`` of 2 GHz, where the two minimums
are equal.

The reset_core run already applies core resets of the minimum length in
every ``pclk`` cycle of a read and of a write, at three core offsets, and
the reset_both run applies both resets together. No legal reset length or
phase reaches the bridge with the request high.

4. Test enable of histogram copy 1's clock gate inverted (17)
==============================================================

The mutant holds the test enable of the data clock gate of histogram copy 1
high, so the gate is open in every cycle. The copy's data registers then
also load in cycles in which the gate would be closed. Each stage that
reads a data register does so only in the cycle after one in which its own
valid kept the gate open, and the readout data is taken two cycles after
the read, also under its own enable. A value loaded while the gate would
have been closed is never used, so only the power changes. The sign-off
sets aside mutants that act only when a test pin rises, but here the test
pin's input is inverted, so the rule does not apply.

5. Idle case match in the acknowledge logic (105, control)
==========================================================

The mutant inverts the match of the idle state, but only in the logic of
the acknowledge ``xfer_ack``. In the idle state the acknowledge is then
loaded with ``req_seen & xfer_ack``, which is 0, because the acknowledge is
always low there. In the acknowledge state it holds instead of falling when
the request is seen low, so it falls one core cycle late, in the first idle
cycle. The reason given in ``signoff-01.rst`` (equal values in the idle
state) holds for the idle state only.

The APB side starts the next request only after it has seen the
acknowledge low, so a late fall can only add wait states. At the design's
clocks it adds none. The acknowledge falls at most three core cycles
(2.13 ns) after the APB side drops the request, 2.84 ns with the mutant,
and the APB side samples it first at the next ``pclk`` edge, 4 ns after the
drop. With a ``core_clk`` of 2.5 ns (``+period_ns=2.5``, outside the
bench's runs), the mutant made the hist_ctrl run slower, without any error.
It ran into the bench's watchdog at 90 us (cycle 36,000), where the run
without the mutant ends at cycle 34,078. The specification leaves the number of wait states open, so
no check written from it can fail on this mutant, and a watchdog set to
catch it would test the RTL's latency rather than the specification.

6. Not checked
==============

- The mutant check was not run with another seed (``--seed``), so the
  bench's catch rate over a second draw is unknown.
- The four survivors were tried at the bench's period only, apart from the
  one run of mutant 105 at 2.5 ns.

7. Lockstep runs
================

In release 1.4.1 each survivor was run beside the unchanged design in a
lockstep comparison of every output, from the bench's own stimulus
(``make lockstep``, ``bench-1.4.1.rst``, section 4). The inverted SRAM clock
(5) and the inverted test enable (17) change their own nets in over 750,000
cycles and the SRAM read data and the copy's data registers behind them,
and no output in any of 29 runs, so both are shown unobservable. No legal
run reaches the state of ``armed`` stuck at 1 (15), and the run now fails
if one does. The late acknowledge (105) changes ``apb_pready`` by one wait
state at a ``core_clk`` of 2.5 ns only. The last two stay open as above.
