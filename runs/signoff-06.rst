.. ===========================================================================
.. signoff-06.rst
.. Whole sign-off of the revision 1.1 ECO
.. ===========================================================================

=======================================
signoff-06: sign-off of revision 1.1
=======================================

Run signoff-06 is the whole sign-off of the ECO's configuration,
``signoff run signoff/mim_top-eco1.toml --record``, on the final layout of
run eco-01 with the testbench patch of commit 7d5335f and the configuration
of commit 8afb8c3. The configuration includes the locked limits of
``mim_top`` and the bump feed points of 1.0, and adds the frozen table and
the goals on the ECO's own figures. It wrote the configuration's rows into
``runs/signoff.csv``, against which later runs are compared.

1. Verdict
==========

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS mim_top-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 21 minutes on 8 threads.

2. Figures
==========

The main figures are compared with those of release 1.0 (run signoff-05) in
the following table.

==================================  ===============  ===============
Figure                              1.0, signoff-05  1.1, signoff-06
==================================  ===============  ===============
Setup, functional, SS               +14.3 ps         +14.3 ps
Hold, functional, FF                +7.5 ps          +7.5 ps
Setup, shift, SS                    +80.5 ps         +33.7 ps
Hold, shift, FF                     +7.5 ps          +7.5 ps
Synthesized cells                   78,989           80,806
Cell area                           12,372 um2       12,391 um2
Power at TT, workload               190.3 mW         190.4 mW
Drop, VDD and VSS, bump-fed         2.09%, 2.50%     2.09%, 2.50%
Clock slew at TT, worst pin         --               39.5 ps
Port register skew, SS, core_clk    --               14.4 ps
Coverage, lines and branches        99.3%, 97.6%     99.3%, 97.6%
Mutants, all and control            27/30, 19/20     27/30, 19/20
ECO: cells added, moved, rerouted   --               84, 0, 222
==================================  ===============  ===============

The synthesized count is that of the patched RTL, which the sign-off's
size and equivalence checks read. It counts every register of the held word
and the new decode as synthesis maps them, whereas the ECO reused the 1.0
logic of the low threshold bits.

The shift-mode setup slack fell from +80.5 ps to +33.7 ps. Its worst path
runs from ``u_apb_slave.xfer_addr[1]`` to ``u_regs.reg_rdata[30]`` under
the crossing's 709 ps bound, and the ECO's address decode added loads to
the request field's net, whose weak 1.0 inverter the repair may not size.
The functional worst path, in a bit-metric unit, is unchanged. The cell
count, area and power grew by what the added cells account for.

3. Not checked
==============

The faults check lists no fault for this configuration, and no committed
view is compared (``rebuilt``). The testbench cases added after commit
7d5335f (the reversed write order and the APB reset in mid-write) were not
in this run. Run release-1.1 repeats the sign-off with them.
