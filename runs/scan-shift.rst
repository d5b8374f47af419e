.. ===========================================================================
.. scan-shift.rst
.. Scan shift simulation of the placed netlist
.. ===========================================================================

===========================================
scan-shift: shift through the placed chains
===========================================

The netlist of the placed design (``6_place``, 82,254 standard cells, 5,530
taps and 16 SRAMs) was written from the layout database and simulated in
four states with the simulator, zero delay and no timing checks. Both clocks
ran at 200 MHz with ``scan_en`` at 1 and both resets asserted. Every chain
received its own pattern of 1,772 bits (twice the longest chain): a single
one at bit 7 + 47k for chain k, then a random run, followed by 886 zeros to
flush it. Each scan output was compared with its own input, delayed by the
chain length and inverted where the chain has an odd number of inverting
stages. Because the ones of the walking part sit at a different bit for
every chain, an output that follows another chain's input is caught.

``make scan-shift`` passed on all 17 chains, as given in the following
table. The whole target took 3.3 s, of which the simulation took 1.6 s.

=========  ==========  ========  =============  =============  ======
Chains     Clock       Length    Parity         Bits compared  Result
=========  ==========  ========  =============  =============  ======
0 to 14    core_clk    886       non-inverting  1,772 each     PASS
15         core_clk    877       inverting      1,781          PASS
16         pclk        90        non-inverting  2,568          PASS
=========  ==========  ========  =============  =============  ======

The parity is counted from the chain list and the netlist: every SDFH stage
inverts, and the port buffer (``HB1xp67`` after repair) does not.

.. code-block:: text

   PASS chain 14  core_clk   886 flops  non-inverting  1772 bits compared
   PASS chain 15  core_clk   877 flops  inverting      1781 bits compared
   PASS chain 16  pclk        90 flops  non-inverting  2568 bits compared
   17 passed, 0 failed

1. Seen to fail
===============

The check was run on three bad inputs in the build folder, none of them
kept. Each ended with a non-zero exit, as given in the following table.

=================================================  =================  ==========================
Bad input                                          Failing chains     Bits wrong
=================================================  =================  ==========================
SI of flops 100 and 500 of chain 3 swapped         3                  641 of 1,772
SI of flop 200 swapped between chains 7 and 8      7, 8               466 of 1,772 each
Parity of chain 5 flipped in the chain table       5                  1,772 of 1,772
=================================================  =================  ==========================

In the first case the first wrong bit was the walking one of chain 3 (bit
148), because the swap cuts flops 100 to 499 out of the path.

2. Not checked
==============

- Timing of the shift. The run has zero delay and no clock tree, so hold
  along the chains is left to the timing sign-off of the shift mode.
- Capture. Only shifting is simulated, with ``scan_en`` held at 1.
- The SRAM contents, which are not in any chain.

A four-state reset run of the same netlist in the functional mode (the
testbench of ``make reset-x`` on the gate-level files) kept
``scan_out[6:4]`` unknown after both resets. Chains 4, 5 and 6 end on
bit-metric flops (``step[0]``, ``metric[0]`` and ``segment[3]``), which
have no reset and load from line-buffer words that were never written.
The other outputs were known at every edge. This is not a fault in the
shift mode, but a chip-level four-state simulation will see those pins
unknown unless the stitch step gates ``scan_out`` with ``scan_en``.
