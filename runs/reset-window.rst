.. ===========================================================================
.. reset-window.rst
.. Test of the core-reset window on the 1.4 and 2.0 RTL
.. ===========================================================================

================================================
reset-window: the core-reset window, 1.4 and 2.0
================================================

The bench held fixed for release 2.0 failed its ``reset_both`` run on the
1.4 RTL at the grade's period:

::

   ERROR cycle 2939: read with its access phase at pclk edge 2 after core_rst_n rose completed without apb_pslverr

Read from the RTL, the APB reset clears the count that extends the
core-reset window, so when both resets end close together the window can
close at the flag alone. The test ``tests/reset_window/reset_window_tb.sv``
(commit cbaa194) confirms the cause outside the locked bench. It releases
``core_rst_n`` and then ``presetn`` at offsets of -4 to +12 ns in 250 ps
steps, at 16 ``pclk`` phases each (offset 0 at every phase), with a
transfer held through both resets and reads and writes of ``BURST_THRESH``
with their access phase at ``pclk`` edges 1 to 8 after the rise, and judges
each against the interface datasheet, section 5.5. The results are given
in the following table.

======================  ==========  ==========  ==========  ==========
Target and RTL          0.5 ns      0.666 ns    0.709 ns    1.0 ns
======================  ==========  ==========  ==========  ==========
``reset-window-1.4``    4,319       4,057       4,000       3,505
``reset-window`` (2.0)  0           0           0           0
======================  ==========  ==========  ==========  ==========

Each period has 18,720 cases. Every 1.4 failure is a transfer first sampled
at edge 3 or 4 that completed OKAY, for ``presetn`` rising from 2.75 ns
before ``core_rst_n`` to 7.75 ns after it, offset 0 included (109, 94, 91
and 59 failing cases there). On 2.0, edges 2 to 4 always ended with
``apb_pslverr``, edges 6 to 8 always completed, and edge 5 did either
(1,318, 1,747, 1,844 and 2,687 of 4,368 cases ended with ``apb_pslverr``).
The sweep takes 3.2 s on 2.0 and 3.7 s on 1.4 in the four-state simulator;
a run in the bench's simulator at 0.709 ns gave the same counts.

``reset-window-bench`` runs the locked bench's ``reset_core``,
``reset_apb`` and ``reset_both`` on the 2.0 RTL at the four periods from
three random start states each: 36 of 36 passed in 21.5 s.

The test was seen to fail on three broken copies of the 2.0 RTL besides
1.4: a wrong ``BURST_THRESH`` reset value, a design that answers while the
APB side is in reset, and a missing source file. The simulations use
ideal flip-flops, so a synchronizer stage that resolves late is not
simulated; the specification's derivation covers it. ``reset-window-1.4``
fails as it should and stays a listed miss of the 1.x releases; it is not
in CI or ``make signoff``, which run ``reset-window`` and
``reset-window-bench``.
