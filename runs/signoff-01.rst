.. ===========================================================================
.. signoff-01.rst
.. First whole sign-off run of the routed macro
.. ===========================================================================

==============================================
signoff-01: first whole sign-off run, route-03
==============================================

The sign-off command was run in full (``signoff run signoff/mim_top.toml
--record``) on the layout of run route-03 (commit fc09c74), both modes, at
SS, TT and FF, with parasitics extracted from the final layout. It took
about 30 minutes. The verdict was:

.. code-block:: text

   SIGNOFF FAIL mim_top (not signed off): 26 passed; failed: gatesim,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

The main figures of the passing checks are given in the following table.
Power and IR drop rest on the SRAMs' typical-only views and the plan's
per-macro power, so they are estimates.

=================================  =========================================
Check                              Figure
=================================  =========================================
slack                              36 of 36 items; setup +15.9 ps at SS,
                                   hold +7.2 ps at FF (func); shift setup
                                   +99.3 ps, hold +7.2 ps
clocks                             port skew 11.6 ps (bar 35.5 ps), clock
                                   slew 35.1 ps at TT, 14,259 sinks
ir                                 2.05% VDD, 2.10% VSS (limit 3%)
power                              190.2 mW at TT on the workload run, of
                                   which 131.3 mW in the SRAMs
drc                                0 violations (258 rules, 90 windows)
lvs                                7 of 7 items
coverage                           99.3% of lines, 97.6% of branches
mutants                            26 of 30 caught, 19 of 20 in control
bench                              16 of 16 items, 16 symbols per cycle
equiv, rtl                         6 of 6 and 7 of 7 items
crossings, exceptions              6 of 6 and 3 of 3 items
=================================  =========================================

1. Failures
===========

``electrical`` failed on one data pin at SS, in both modes:

.. code-block:: text

   fail slew/func/SS : 1 pins over; worst u_llr_capture.beat_data[657]$_DFF_P_/D
        0.3211 ns (at most 0.32)

The flow's own extraction had put that pin just under the 320 ps limit, so
the routed ECO's design repair did nothing for it. The ECO now keeps 10% of
each slew and capacitance limit in hand (commit 4907f70). On the rebuilt
layout the electrical check passed all 13 items, with the routed slacks
unchanged.

``gatesim`` failed the saturation run from an all-ones start, on both the
synthesized and the final netlist, and passed every other run from all four
starts:

.. code-block:: text

   fail synth/test=saturation,hist_preload=FFFFFFFE : fails from ones:
        BENCH FAIL (11 errors), after: ERROR cycle 6620: HIST_X[0] reads
        0x00000000, expected 0xffffffff

The RTL fails the same way from that start. From all ones, the core reset
synchronizer reads "not in reset" for its first two cycles, and the
histogram clear engine, all ones too, writes zeros to words 127, 0 and 1
before the reset takes hold. That is the power-up behaviour that the
specification allows (histogram contents are undefined after power-up), so
the design was left as it is. The preload that stands in for counts reached
in use was applied at time zero, before that window, and is now applied at
10 ns, inside the reset (commit 92f28e3). The run then passes on the RTL from
zeros, ones and random starts.

2. Surviving mutants
====================

Four mutants of 30 survived in the whole design and one of 20 in control
logic. They and the reason that no test catches them are given in the
following table.

================================================  ==============================
Mutant                                            Why no run catches it
================================================  ==============================
Clock of line-buffer SRAM 3 inverted              The read data is held from one
                                                  read to the next, so at zero
                                                  delay the read register takes
                                                  the same word on either edge.
Bit 15 of the write data stuck at 0 in the        Caught since commit 6718c52,
DELAY clamp                                       which writes each of bits 8 to
                                                  31 alone.
``armed`` stuck at 1 in the APB bridge            A request that stays high
                                                  across a core reset is
                                                  dropped on the APB side
                                                  within the reset's minimum
                                                  length, so no legal stimulus
                                                  reaches the bridge with it.
Test enable of one histogram clock gate inverted  Only opens the gate in every
                                                  cycle, which changes power,
                                                  not function.
Condition ``~req_seen`` of the idle state         In the idle state the
inverted in the logic of ``xfer_ack`` (control)   acknowledge is 0 in every
                                                  reachable state, so by
                                                  reasoning the condition
                                                  chooses between equal
                                                  values. The command's proof
                                                  did not decide it, so it
                                                  stays a survivor.
================================================  ==============================
