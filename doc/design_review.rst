.. ===========================================================================
.. design_review.rst
.. Review findings of the design and their cover
.. ===========================================================================

==============================
Jonesboro-MIM design review
==============================

The design's rules were checked by working concrete cases through them:
ordinary traffic, limits, errors and mode changes, the floorplan areas and
pin counts, and the timing, clock and power budgets. Every finding below
comes with a case that fails on the rules as they stood before its fix.

1. Findings
===========

Severity is high where the block would fail a requirement or give wrong
results, and medium where a target is put at clear risk. Functional fixes
stand in the Jonesboro-MIM monitor specification (the specification below),
with their effect at the ports in the Jonesboro-MIM interface datasheet.
Physical fixes stand in the Jonesboro-MIM physical design datasheet (the
physical datasheet below) and, for C4, also in the constraints. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 43 7 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Copy 1 gets bin 15 in cycle 0, bin 40 in cycle 1 and bin 15 again in
       cycle 2. The second bin 15 read is taken before the first write
       reaches the SRAM, and by its increment the write register holds bin
       40, so bin 15 goes from 7 to 8 instead of 9.
     - high
     - Forward from the write register and the last two written updates,
       compare one cycle ahead, youngest first. Only a 4:1 select and the
       saturating increment stay in the loop (specification, section 3.7).
     - ``hist_repeat`` (spacings 1 to 4, other bins between, every copy).
       Loop timing report.
   * - R2
     - Words are read only in odd cycles, so the LLR path always has an odd
       latency. With a fixed three-stage corrected-bit path, D = 127 meets
       the LLRs of port cycle 0 with the corrected bits of cycle 126, and
       random traffic reads a BER of about 0.5.
     - high
     - One extra corrected-bit stage, used when the least significant bit of
       D is 0 (specification, section 3.1).
     - ``delay`` (D = 2, 3, 127 and 128, and a change of D).
   * - R3
     - With errors on every odd lane, each beat ends 8 single-symbol runs per
       polarization. A counter that adds 1 per cycle keeps 1 of them, so
       SNAP_SHORT[0] reads one eighth of the true count.
     - high
     - Each counter adds the number of runs of its length that end in the
       beat, up to 8, 6 and 4 (specification, section 3.6).
     - ``short_runs``. Model tests.
   * - R4
     - SNAP_METRIC[0] holds 0x3_FFFF_FFF8 and its low word is read. An
       interval end then loads 0x4_0000_0010, and the high word reads 0x4.
       Software assembles 0x4_FFFF_FFF8, which is 2^32 too high.
     - high
     - The bank loads only after SNAP_RELEASE, and an end that finds it held
       is skipped and counted in OVERRUN (specification, section 3.5).
     - ``snapshot`` (end between the two reads of one word, overruns).
       Model tests.
   * - R5
     - Bin 7 of copy 0 holds 3,000,000,000 and of copy 1 1,400,000,000. A
       32-bit sum returns 105,032,704.
     - high
     - Sum the four copies in 34 bits and saturate at 0xFFFFFFFF
       (specification, section 3.8).
     - ``saturation``. Model tests.
   * - R6
     - The accumulator gate opens only on a valid beat. With ``llr_valid``
       low for the 32 reset cycles, the 17 accumulators get no edge and keep
       their power-up X. An interval end without a valid beat leaves the old
       sum in place, and a histogram stage-valid flop that powers up at 1
       writes a random bin.
     - high
     - The synchronized reset is ORed into every gate enable and the interval
       end into the accumulator enable. Pipeline valid and write-enable flops
       are not gated (specification, section 5).
     - ``reset_both`` from a random start state. Four-state reset
       simulation.
   * - R7
     - The core acknowledges a read of ID (0x4D494D10 in release 1.0), and a
       core reset one
       cycle later clears the acknowledge and the read data. If the pclk
       synchronizer catches the acknowledge before the reset flag, the read
       ends with OKAY and 0x00000000.
     - high
     - The core-side read-data register is loaded only by a completed access
       and is not reset. Every unacknowledged transfer that meets a core
       reset ends with ``apb_pslverr`` (specification, section 5, and
       interface datasheet, section 5.5).
     - ``reset_core`` (core reset at its minimum length in each cycle of an
       APB read and write).
   * - R8
     - Frame mode with INTERVAL = 1,000, and ``cb_frame`` stops while beats
       stay valid. With every LLR at -16.0 against a 0 bit, a level sum is
       16 x 47,274 = 756,384 per beat, so a metric accumulator wraps after
       3.72 x 10^8 beats (0.26 s) and no snapshot or alarm ever follows.
     - high
     - The interval also ends after CYCLE_LIMIT cycles (2^28 at reset), and
       STATUS.SNAP_BY_LIMIT marks it (specification, section 3.4).
     - ``frames`` (lost marker, reduced CYCLE_LIMIT). Model tests.
   * - R9
     - Four groups of a 33.25 um SRAM stack and a 28 um channel fill the
       245 um core width. A channel beside the 93.6 um stack is 2,621 um2, so
       about 7,800 um2 of lane-group logic fills 10,483 um2 to 74%, before
       8 to 24% placement growth and the escape of 1,042 SRAM signal pins
       per group.
     - high
     - A logic row of about 20 um between the two SRAMs of each stack raises
       each group to about 3,850 um2 (51%). Each group is sized for at most
       60% before growth, halos included (physical datasheet, section
       2.3).
     - Placement run with per-region utilization and congestion map.
   * - R10
     - About 90 mW at TT over 245 x 175 um is 2.1 W/mm2, and 2.3 W/mm2 over
       the SRAM band. Each 50 um bump of a rail then carries about 8 mA, and
       with one feed point per bump the static drop is estimated at 3.4%,
       against the 3% limit.
     - medium
     - Feed each bump over its pad footprint on the M9 straps, size the M8
       and M9 straps for 2.3 W/mm2, and check the drop before routing
       (physical datasheet, section 3).
     - Early drop on the placed grid. Sign-off ir check, fed at the
       bumps of the physical datasheet, section 3.1 (run signoff-05).
   * - R11
     - The early SRAM clock branch was counted at 16 pins, but each
       fakeregfile_128x64 has ``rclk`` and ``wclk``, which makes 24. Left on
       the register tree, the 1,088 write-port inputs see a DFFHQNx1
       clock-to-output of 30 to 38 ps at FF against a 50 ps hold plus 8 ps
       of uncertainty, and miss by 20 to 28 ps.
     - medium
     - All 24 SRAM clock pins are placed on the early branch (physical
       datasheet, section 4).
     - Clock-tree report of the SRAM clock pins. Hold at FF.
   * - C1
     - Four long runs end in one beat only with correct symbols at lanes 0,
       5, 10 and 15. Lane 15 is then correct, so the next beat ends at most
       three. Under allocation in completion order, copy 3 of a polarization
       therefore never gets hits in consecutive cycles, and the required
       back-to-back test of every copy cannot be run.
     - high
     - A long run goes to the copy of the four-lane group that holds the
       correct symbol ending it, copy 4p + lane / 4 (specification,
       section 3.6).
     - ``hist_repeat`` (a run of 15 ending in one group every beat, for
       every copy). Model tests.
   * - C2
     - Bin 14 is hit in cycle 0 and bin 15, in the same word 7, in cycle 3.
       The bin 15 read meets the bin 14 write to word 7 on one edge, the SRAM
       model returns an undefined word, and forwarding by bin finds no match,
       so bin 15 becomes X + 1.
     - high
     - Forward whole 64-bit words by word address, so no read from a
       same-word collision is used. The masked write changes only the bin's
       half (specification, section 3.7).
     - ``hist_repeat`` (both bins of one word at spacings 1 to 4).
   * - C3
     - In cycle mode with INTERVAL = 0xFFFFFFFF and a limit only in frame
       mode, a metric accumulator at 756,384 per beat wraps after
       3.72 x 10^8 cycles, long before the 4.29 x 10^9-cycle interval ends.
     - high
     - CYCLE_LIMIT applies in both modes (specification, section 3.4).
     - ``saturation`` (cycle mode with INTERVAL above a reduced
       CYCLE_LIMIT). Model tests.
   * - C4
     - A BUFx12f_ASAP7_75t_L stage loaded for 60 ps at TT (about 78 fF, 40 ps
       input slew) gives about 87 ps at SS in the kit's Liberty, 45% over
       the 60 ps limit. A tree built to the TT figure misses at SS at every
       stage.
     - medium
     - Build the tree to 60 ps at SS, and check the slew at every clock-tree
       pin at SS after the tree (physical datasheet, section 4). The
       constraints limit clock-path slew to 60 ps in both modes.
     - Clock-tree stage slew report at SS. ``make check-clock-slew`` on the
       final layout at SS, TT and FF in both modes.
   * - C5
     - No rule gave the bin of a long run. With an 8-bit
       run-length counter that wraps, a run of 272 symbols lands in bin 16
       and one of 256 in bin 0, which is never read as a burst.
     - medium
     - Bin = length, lengths of 255 and more in bin 255, and a run-length
       counter that saturates at 255 (specification, section 3.6).
     - ``saturation`` (runs of 254, 255, 256 and 272). Model tests.

2. Revision 1.1
===============

The change of revision 1.1 (specification, section 3.10) was worked through
apart from its design, from the specification, the 1.0 RTL and the intended
register change alone. The cases were a commit in the cycle of an
interval end and one cycle either side, a core reset between and during the
two writes, partial strobes, an APB reset between and during the writes, a
high write with no low write before it, and the reads at each step. The
review also simulated the crossing, the register file and the alarm
compare with the change applied, over 400 phases of the two clocks. The
findings, and what was done about each, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 43 7 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The 1.1 RTL under the 1.0 testbench: ``alarm`` changes the threshold
       with a low write alone, which no longer takes effect, and 224 checks
       fail; ``reset_core`` reads ID 0x4d494d11 against 0x4d494d10.
     - high
     - A testbench patch for revision 1.1 in ``eco/``, with every threshold
       change written low then high and the 1.1 ID, and a reference model
       of both revisions' threshold registers.
     - Every bench run of the patched design (run bench-1.1). Model tests
       of the threshold registers.
   * - E2
     - High half written first, then the low half: the threshold in force
       becomes the new high half with the old low half, 0x0001_56785555,
       and stays so until the next high write. A low write alone, the usual
       change in 1.0 when bits [47:32] are 0, changes nothing.
     - medium
     - The specification states the write order, that a low write takes
       effect only at the next high write, and what the reversed order
       leaves in force (section 3.10).
     - ``alarm,thresh`` (reversed order). Model test of the reversed order.
   * - E3
     - An APB reset 4 ns or more into a low write's transfer leaves the new
       held word, and one in its first 3 ns the old, while a read of the low
       half shows neither. A later high write alone then commits either.
     - medium
     - The specification states that the held word is unknown after an APB
       reset during a low write, and that software writes the low half
       again before the next commit (section 3.10, interface datasheet
       section 5.5).
     - ``alarm,thresh`` (APB reset in each of eight pclk cycles of a low
       write, then the low half rewritten and committed). Both outcomes
       occur, so the check accepts either and checks the rewrite.
   * - E4
     - A register model built from a read-write ``ERR_THRESH_LO`` expects a
       write of 0x10 to read back; it reads 0xFFFFFFFF until the commit.
     - medium
     - ``ERR_THRESH_LO`` is typed W/R: a write goes to the held word and a
       read returns the low half in force (specification, section 4).
     - ``alarm,thresh`` and the register test's read-back after a strobed
       low write.
   * - E5
     - "The cycle of the commit" read as the first cycle in force puts the
       switch one cycle late.
     - low
     - The commit is named as the cycle C in which the write reaches the
       register file, in force from C + 1, and the outcome changes once
       (section 3.10).
     - ``alarm,thresh`` sweep of 88 commits against the port-level bounds.
       The proof of the ECO's netlist against the patched RTL.
   * - E6
     - Section 4 lists the registers that act whatever the strobes but not
       the commit, and "accepted write" is not defined.
     - low
     - The commit acts on any strobes, and a write is accepted when it
       reaches the register file (sections 3.10 and 4).
     - ``alarm,thresh`` (high write with ``apb_pstrb`` at 0).
   * - E7
     - ID's fields are not given, the error alarm's rule still names
       ``ERR_THRESH`` rather than the threshold in force, and R7 quotes the
       1.0 ID without saying so.
     - low
     - ID's fields are given (section 4), the alarm's rule names the
       threshold in force (section 3.9), and R7 names the release.
     - Text only.

The review found the rest correct: no interval end is judged against a
mixed threshold while software writes low then high, because the split
compare samples both halves from one register in the end cycle. The
port-level rules of the interface datasheet, section 5.2, held with 6.9 ns
and 9.3 ns to spare, and a core reset between or during the writes always
leaves all ones in both the held word and the threshold in force.

3. Revision 1.2
===============

The spare-cell plan of revision 1.2 (physical datasheet, section 9) was
worked through apart from its design, from the requirements and the plan
alone, with the routed 1.1 layout as data. The cases were a change of the
size of revision 1.1 in the register block, a one-gate fix on a bit-metric
path at the south edge, a new register in a histogram pipeline between the
SRAM pairs, and a spare register's clock and scan hookup in each mode. The
findings, and what was done about each, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 43 7 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - 56 of the 108 tile centres lie on an SRAM, its halo or its pin
       keep-out, so the anchors of 34 clusters move more than the 5.13 um
       that the tile argument allows, up to 20.7 um. Pin ``wd_in[205]`` of
       line-buffer SRAM 1 ends 24.93 um from the nearest cluster, and the
       plan measures no reach.
     - medium
     - A tile whose centre is blocked aims its cluster at the mean place of
       its registers and SRAM pins. Reach is measured on the layout for
       every register and SRAM pin and fails above 25 um (section 9.2).
     - ``make spares-check`` (reach), run eco-02 and the release run.
   * - S2
     - Four SDFHx1 put at the histogram channels' centres and legalized by
       the detailed placer with every start cell locked were all pushed out
       of the channel regions, by up to 19.2 um, since every cell there
       belongs to the channel's group. A histogram pipeline fix would then
       find no spare register in its channel.
     - medium
     - The ECO places spares on free sites by its own search, without the
       detailed placer, and spares inside a channel join its group. Four
       clusters in each channel (section 9.2).
     - ``make spares-check`` (histogram channels), run eco-02.
   * - S3
     - A spare register used as a new stage of a histogram copy's gated
       pipeline, hung on an ungated leaf as the plan said, reloads on idle
       cycles, so the next register takes its data one enabled step early.
     - medium
     - A used spare register hangs on the leaf that clocks its neighbours,
       gated or not, under 53 sinks. Every channel has gated leaves with
       room (section 9.4).
     - Text only. The leaves were read on the 1.2 layout (run eco-02).
   * - S4
     - The capacity table counts 77 cells for revision 1.1, but its ECO
       also needed two drive buffers and five hold buffers and resized two
       cells, none of which a metal-only change can do.
     - low
     - Drive and hold delay come from the clusters' BUFx2 and inverter
       pairs, seven of them, within the 21 clusters that the inverters
       already need (section 9.3).
     - ``make spares-check`` (capacity).
   * - S5
     - The ID bump to 0x12 would name the later metal release 1.2, the
       same as this revision, which reads 0x4D494D11.
     - low
     - The next metal release is named 1.3 and reads 0x4D494D13, which sets
       bit 1 alone with the NOR2 and an inverter of ``spare_c075``
       (section 9.3).
     - Text only.

The review found the rest correct: the counts (95 tiles with a register or
pin, 119 clusters, 1,190 spares and 1,428 cells), the mapping of revision
1.1 onto the cluster masters, the capacity near the register block, the
reach of every bit-metric register (within 20.02 um), the tie-net pin
counts, the chain lengths after a stitch (905, or 936 for a change of the
size of revision 1.1 in one chain), and the frozen goals. Hold at FF of a
newly stitched scan link, the clock slew of a leaf after a distant sink is
added and the bound on rerouted nets were not worked.

4. Revision 1.3
===============

The metal-only change of revision 1.3 (specification, section 3.9, and
physical datasheet, section 10) was worked through apart from its design,
from the specification, the patched RTL and the first layout of the change,
with the 1.2 layout as its start. The cases were mask writes in the cycle of
each alarm event and one cycle either side in both directions, an unmask
with an ``ALARM`` bit set, a core reset in each phase of a ``CTRL`` write
with an access in the first cycle after it, an APB reset with the mask set,
the mask register's clock leaf and scan link, the setup and hold of the new
paths in both modes, and the hand mapping gate by gate against the patched
RTL. The register file and the interval unit of the patched RTL were also
simulated alone over 64 trials of mask writes, alarm events and clears. The
findings, and what is proposed for each, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 43 7 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``spare_c076_sel1`` makes the next state of ``mon_alarm`` as (old D
       AND NOT next mask) OR (B1 AND B2), and its B1 and B2 stay on
       ``spare_c076_one``, because the 1.2 tie-off puts every AO22 input on
       the high tie. The D pin of ``u_interval.mon_alarm`` is therefore
       constant 1, and ``mon_alarm`` is high from the first ``core_clk``
       edge on, in reset, under the mask and with both ``ALARM`` bits at 0.
       The proof of the final netlist against the 1.3 RTL fails at
       ``mon_alarm``, and timing finds no path to its D pin.
     - high
     - The stage moves B1 of ``spare_c076_sel1`` to ``spare_c076_zero``,
       which turns the second product off, and B2 stays on the high tie
       (physical datasheet, section 10.2). No separate check of the ties
       was added: the proof of the final netlist against the 1.3 RTL
       judges every tied input of a used spare, and it failed on this one.
       With the pins moved in a copy of the database, the path to
       ``mon_alarm`` has +115.9 ps of setup at SS on the 709 ps crossing
       bound and +60.4 ps of hold at FF.
     - ``metal-equiv``. Run bench-1.3 on the final netlist, ``+test=mask``.
   * - M2
     - The interval unit resets from its own copy of the core reset, one
       cycle behind the register file. With ``ALARM_MASK`` at 1 and
       ``ALARM[1]`` set, the mask term leaves the register file as 0 in the
       first cycle R of the synchronized reset, while the ``ALARM`` bits
       clear only in cycle R + 2. ``mon_alarm`` is then 1 in cycle R + 1
       alone (0, 1, 0 in R, R + 1 and R + 2 in simulation of the patched
       RTL), a false alarm in the reset of a masked link, against the
       interface datasheet, sections 2 and 5.4. The bench checks
       ``mon_alarm`` once, 8 core cycles after ``core_rst_n`` falls, which
       is after the pulse.
     - medium
     - The mask term is taken without the reset (bit 5 of the merged write
       in a ``CTRL`` write, else ``CTRL[5]``), so the mask of cycle R holds
       ``mon_alarm`` low until the interval unit's reset takes over. The
       specification, section 3.9, gives ``mon_alarm`` in each cycle of a
       core reset: the mask of cycle R applies in R + 1, and ``mon_alarm``
       is low from R + 2. In metal, the NOR2 of
       ``spare_c076``, with B on the low tie, inverts
       ``eco3_alarm_mask_select`` into A2 of ``spare_c076_sel1`` in place
       of ``eco3_alarm_mask_next_n``.
     - Run bench-1.3, ``+test=mask``, with ``mon_alarm`` checked at every
       ``core_clk`` edge of each core reset. ``metal-equiv``.
   * - M3
     - The read-back AO22 (``spare_c105_sel0``) follows the AND5
       ``_138933_`` on the deepest product of read data bit 5. The path
       from ``xfer_addr[1]`` to ``u_regs.reg_rdata[5]`` drops from +66.6 ps
       on the 1.2 layout to +28.0 ps on the 709 ps crossing bound, in both
       modes, which is the least margin of the change.
     - low
     - The same AO22 goes on input B of ``_138933_`` (product
       ``_073688_``, whose path already has +116.4 ps with the AO22 after
       the AND5), so the deep product stays as in 1.2. The worst path to
       read data bit 5 is then that of the AO21's other product, at
       +67.7 ps.
     - ``metal-timing``, paths to ``u_regs.reg_rdata[5]``.
   * - M4
     - The sign-off configuration of revision 1.3
       (``signoff/mim_top-eco3.toml``) bounds the cells added, removed,
       resized and moved but not ``nets_rerouted``, although the physical
       datasheet, section 10.4, gives 78. A run that disturbs a few hundred
       neighbours in the register area would pass.
     - low
     - A ``nets_rerouted`` goal of 78, or 81 with the net that the fix of
       M2 adds.
     - Sign-off of ``mim_top-eco3`` (ECO figures).

The review found the rest correct. Mask writes in the cycle of an error or
burst alarm event and one cycle either side, in both directions, and
unmasks and masks with an ``ALARM`` bit set, follow the rule of section 3.9
in every cycle. In the simulation, 9 error events and 70 burst events met a
change of the mask, and no cycle outside reset differed from the rule in
1,834. A core reset in any phase of a ``CTRL`` write leaves the mask at 0,
and the bridge takes no request in the first cycle after it, because it
waits for the request to fall first. An APB reset leaves the mask as it was.

The mask register hangs on the ungated leaf ``clknet_leaf_73_core_clk`` (38
sinks), since the leaf of ``CTRL[4:0]`` holds 53 and ``CTRL`` must take a
write in any cycle. At SS its clock arrives 8.9 to 9.5 ps before that of the
``CTRL`` bits, 6.1 ps before ``mon_alarm`` and 7.0 ps before read data bit
5, with 35.4 ps of slew (20.7 ps at FF). It sits in chain 13 at position 88
of 901, between ``u_regs.thresh_held[5]`` and ``u_regs.err_threshold[5]`` on
its own leaf, and both hops meet hold at FF in the shift mode by +21.1 ps
and +33.5 ps. The ID read path has +51.0 ps on the crossing bound in both
modes, and +120.3 ps in the functional mode and +4,411.3 ps in the shift
mode on ``core_clk``. The read-back from the mask register has +439.8 ps of
setup at SS and +74.1 ps of hold at FF.

Apart from M1, every moved pin implements the patched RTL, and every
register output is taken from QN in the right polarity. The mask register
holds the mask and feeds it back through ``spare_c076_inv0``. ``mon_alarm``
and read data bits 1 and 5 are stored true, since each QN drives an
inverter, and ``xfer_wdata[5]`` is the inverted QN of its register. The NOR2
and inverter of the ID bit are the smallest mapping in reach. The mask
register could hold the complement of the mask (D from the NAND2, QN as the
mask), which saves an inverter and a gate on its D path, but the margins do
not need it.

The bound on rerouted nets was worked again from the touched nets of the
first run: 9 new nets, 12 nets of the design and 5 tie nets, 26 in all,
give 78 with two neighbours for each. The run rerouted those 26 (17 nets of
1.2 rewired and 9 new) and disturbed no neighbour, so the bound holds with
room. Two neighbours a net is a fair allowance here, because the clock
leaf, the ``scan_en`` net and the live reset are long. The fix of M1 adds
no net, and that of M2 adds one, which raises the bound to 81.

5. Revision 1.4
===============

The port clock gates of revision 1.4 (specification, section 5, and physical
datasheet, section 11) were worked through apart from their design, from the
specification, the patched RTL and the trial layout in
``build/mim_top-eco4``, with the rebuilt 1.3 layout as its start. The cases
were a read and a write of one word on one edge, back-to-back hits on one bin
and on the two bins of one word at spacings of 1 to 4 cycles, the clear, a
readout at the end of draining, an update in the first cycle after a core
reset, the gate latches from an unknown start, scan shift and capture, the
enable's setup and hold at each gate, hold at the SRAM inputs, the path from
the SRAM into ``fetch_data``, and the order of the gated SRAM clocks against
their input registers in zero-delay simulation. One copy with its wrapper and
models was simulated against a counting model in the 1.3 and 1.4 RTL, in the
four-state simulator and in the bench's simulator, over these cases, 3,000
cycles of random traffic, 64 shift cycles with a capture and a core reset
during traffic. It compared 392 words with no
error, and its check at each port edge found no input already changed by that
edge. Every same-word collision that the model flagged (368 in one run) was
replaced by forwarding, and the 1.3 and 1.4 cycle traces were identical. In
the shift each port took 64 edges in 64 cycles with no read or write, and no
word changed. The bench on the 1.4 RTL passed 7 of 7 runs (``workload``,
``hist_repeat``, ``saturation``, ``reset_core``, ``reset_apb``,
``reset_both`` and ``hist_ctrl``). The four-state reset testbench passed on
the 1.4 RTL and on the final netlist, with every gate latch known from the
fourth ``core_clk`` edge and no unknown SRAM clock after the release. Each
copy of the 1.3 and 1.4 final netlists was cut out with its SRAM, gates,
clock paths and input cones back to the launching registers and run for
2,000 cycles on random register data, and none of the 16 runs showed a race
or a missing edge. The simulator showed no race even with six extra stages
in front of the SRAM clocks, so the margin was also counted in primitive
stages of the cell models. The SRAM clock pins are 13 stages from
``core_clk`` (11 in 1.3), their inputs change 16 to 18 stages down, and each
gate's enable changes 7 stages or more after its clock. Static timing on the
final DEF and SPEF gave at least +5.0 ps of hold at every SRAM input at FF in
both modes (+15.5 ps in 1.3), +158.9 ps of enable setup at the gates at SS and
+78.5 ps of hold at FF, +378.2 ps from the SRAM into ``fetch_data`` at SS
(+422.2 ps in 1.3), and at most 1.1 ps between the ``rclk`` and ``wclk``
arrivals of one SRAM (0.6 ps in 1.3). The clock slew check passed at SS in
both modes with 55.2 ps. The cases held apart from the findings below. The
model judges a same-word read by the write enable at the read edge, which
still works with two gate nets, and the register file's timing view sets no
relation between ``rclk`` and ``wclk``. A readout issued in the first idle
cycle after the last write read the new word in 8 of 8 cases, three cycles
before the earliest readout that the top can issue. The reset rule holds,
because the array and its read data have no reset and nothing uses the read
data after a reset before the next read, and the table of modes holds as
written. A compare of the 1.3 and 1.4 final netlists found the same ports,
138 new cells, and no other change than the 16 SRAM clock pins and the 101
SRAM inputs behind hold cells, so the ID and the interface datasheet's claim
stand. The findings, and what is proposed for each, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 43 7 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 16 register-file clock pins now follow a gate and a BUFx12f and
       arrive at 404.0 to 432.1 ps at SS and 207.2 to 224.8 ps at FF, while
       the register mean of the 1.3 layout is 420.6 ps and 219.4 ps. Run on
       the trial layout, the check of the early SRAM branch (physical
       datasheet, section 4) fails in both corners. At SS 10 of the 24 SRAM
       clock pins arrive after the mean, by up to 11.5 ps at ``wclk`` of
       ``g_copy[3]``, and at FF 8 of them, by up to 5.4 ps. On the 1.3
       layout the same check passes with 31.9 ps and 13.4 ps of lead.
       ``gates-own-checks`` and ``gates-signoff`` therefore fail, and
       section 11 does not revise the rule of section 4, which the hold cells
       of section 11.4 now replace.
     - medium
     - Judge the early branch at the clock pins of the 16 gates, which lead
       the register mean by 54.1 ps or more at SS and 25.6 ps or more at FF,
       and keep the pin rule for the line-buffer SRAMs. Section 4 states
       that the gated register-file pins arrive later and take their hold at
       FF from the hold cells, and the clock check follows a gated pin back
       to its gate.
     - ``gates-own-checks`` (``check-clocks``, early branch at SS and FF)
       on the final 1.4 layout.
   * - G2
     - The register-file model acts only on an edge whose port enable is 1,
       and no check counts the edges. With the enables of both gates tied to
       1 in ``mim_hist_sram``, the copy testbench gives the cycle trace of
       the unchanged 1.4 RTL, and ``workload``, ``hist_repeat`` and
       ``hist_ctrl`` pass. A gate that does not close, which is the whole
       function of the revision, passes every bench run.
     - low
     - None in 1.4, since the testbench was held fixed for the power figures
       of this revision. Release 1.4.1 adds the edge check: a wrapper of the
       bench counts the edges at each register file's ``rclk`` and ``wclk``
       in every cycle and fails on an edge whose enable was 0 with
       ``scan_en`` at 0, on an enable of 1 without an edge, and in shift on
       a port without one edge a cycle or with an enable of 1. The bench
       gains a shift and capture run. The mutant draw of 1.4 still cannot
       reach the gates, because the sign-off boxes the SRAM wrapper as a
       macro, so seven bad copies of the wrapper stand in. Closed.
     - ``gates-sram-clock`` on the 1.4 RTL (12 runs), the synthesized and
       the final netlist (``gates-sram-clock-netlists``, in
       ``gates-own-checks``), and ``gates-sram-clock-cases`` in CI, where
       the copy with both enables tied high fails at cycle 41 (run
       bench-1.4.1). The power goal of at most 133.2 mW stands beside them.
   * - G3
     - The frozen check of the sign-off compares the driver of every clock
       pin with the 1.3 final DEF. The eight SRAMs
       (``g_copy[N].u_hist_copy.u_hist_sram.u_sram``) now hang on
       ``sram_gclk_buffer_cN_read`` and ``_write`` in place of
       ``sram_clk_receiver*``, and no pattern of ``except`` matched them.
       Four patterns (``sram_hold_*``, ``sram_clk*``, ``sram_gclk_c*`` and
       ``sram_pin_clk_c*``) matched no change in the kept aspects, because
       the hold cells lie off the clock tree and nets are not compared
       there. The first sign-off of the trial layout failed the frozen check
       on both counts (``clock_tree: 8 changes`` and ``4 frozen.except
       names that match no change``).
     - medium
     - ``except`` adds ``*u_hist_sram.u_sram``, with the reason that their
       clock pins move to the pin buffers, and drops the four unused
       patterns. Section 11.5 lists the same.
     - Sign-off of ``mim_top-eco4`` (frozen check).

6. Revision 2.0
===============

The plan of the 1.5 GHz grade was first reviewed against its limits and
the run records of 1.4, which gave findings S1 to S3. The plan section of
the grade (physical datasheet, section 12), the specification and the 2.0
RTL patch were then given to one reviewer with no part in them, who worked
the period budget at SS and FF, each path class of the trial, the loops,
the port budgets, the core-reset window at core periods of 0.5, 0.666,
0.709 and 1.0 ns with both resets released together at every phase and a
reset in each cycle of a transfer, the SLVT share, power and drop, scan at
200 MHz, the histogram SRAM port clock gates and the drop-in rule, and gave
findings T1 to T11. The window cases were simulated on the 2.0 and 1.4 APB
slaves with the unchanged bridge and synchronizers: on 2.0 no transfer
completed at the fourth edge or earlier and none failed at the sixth or
later, and the 1.4 fault and the 1.x workaround held as the specification
states. The findings, and what was done for each, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 43 7 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The APB reset clears the count that extends the core-reset window.
       Both resets released together at 709 ps, first ``pclk`` edge 2.5 ns
       later: the core flag falls at about 2.1 ns, both synchronizers change
       at edge 2 while the APB side is still in reset, and a read held
       through the resets completes OKAY at edge 3, where the interface
       datasheet (section 5.5) requires ``apb_pslverr`` through edge 4; a
       write takes effect. The bench's ``reset_both`` releases ``presetn``
       2.4 to 7.1 ns first at 709 ps and 1.1 to 5.7 ns at 666 ps, hence its
       failure at cycle 2939 at the grade's period.
     - high
     - The 2.0 patch no longer clears the count on the APB reset. The 1.x
       releases keep the fault, and the specification and integration
       datasheet give the chip's workaround.
     - ``reset-window`` (18,720 cases a period, none failing on 2.0) and
       ``reset-window-1.4`` (3,505 to 4,319 failing, a listed miss of 1.x);
       the bench's ``reset_core``, ``reset_apb`` and ``reset_both`` at 0.5,
       0.666, 0.709 and 1.0 ns from three random starts
       (``reset-window-bench``); the sign-off's crossing check and the
       four-state reset simulation of ``mim_top-1500``.
   * - S2
     - No fixed ``pclk`` count after the core flag holds the window from
       0.5 to 2.5 ns. At 0.5 ns the APB side sees the flag at edge 2 and
       needs two more edges; at 2.5 ns it sees it at edge 4 and may add at
       most one, or the read at edge 6 fails.
     - medium
     - The specification derives the range in which every case holds, core
       periods up to 0.98 ns at 250 MHz, which covers both grades; each
       reset still drives only its own synchronizer.
     - ``reset-window`` and ``reset-window-bench`` at 0.5, 0.666, 0.709
       and 1.0 ns.
   * - S3
     - The drop rises with the power while M9 is kept and M8 runs east-west,
       so the grid below M9 wins little on the south-edge strip. The chip's
       4.1 mV share of VSS at 130.4 mW falls to about 2.8 mV at 139.8 mW.
     - medium
     - Power goal at the plan's figure with 2%, under 150 mW; the
       integration datasheet states each rail's drop and the chip's share
       for the grade beside those of 1.4.
     - Sign-off power and ir of ``mim_top-1500``; integration datasheet,
       section 15.
   * - T1
     - The across-block column of the budget charged 25 ps of register skew
       where the 1.4 tree measured 41.4 ps at SS, took the derated 420.6 ps
       as the mean insertion (400.5 ps without derates) and the clock to
       output without the late derate. Redone, the across-block allowance is
       461 ps, not 473 ps.
     - medium
     - Section 12.1 rebuilt from section 4.2: mean 400.5 ps, skew 41.4 ps,
       clock to output 63 ps at the late derate.
     - Sign-off slack of ``mim_top-1500`` on the final layout.
   * - T2
     - The budget and trial leave out paths captured on the early SRAM
       branch, clock-gate enables and hold at FF.
     - low
     - Section 12.2 gives the worst slack of those classes on the final
       layout.
     - Sign-off slack, and ``check-clocks`` of ``grade-own-checks``.
   * - T3
     - The trial's slack, logic and wire do not add up to one allowance,
       since the logic column leaves out the launch register, and the trial
       is of the netlist with the leak price of 0.16; with the tree charged,
       most classes are negative before repair, so the trial alone does not
       show that no RTL change is needed.
     - medium
     - Section 12.2 states what the columns hold and gives the final
       worst slack of each class of the grade's layout, which closes with
       no RTL change for timing.
     - Sign-off slack of ``mim_top-1500``; the loop report at 666 ps.
   * - T4
     - The loops were planned at about +26 ps from the 1.4 loop report,
       while the trial had them at +18.5 and +18.8 ps with the ideal clock,
       about -1 ps once the tree is charged; no exception may apply.
     - medium
     - The loop report is made again on the final layout at 666 ps, with
       no exception on the loops.
     - ``grade-timing`` (``loops.rpt``); sign-off slack.
   * - T5
     - The 28% SLVT cap is checked by the synthesis script, and the grade's
       limits carry no Vt figure; repair raised the share to 27.5% with the
       leak price of 0.16.
     - medium
     - The leak price of 0.25 leaves the routed share at 25.4%. The
       project's cell check, which fails above 28% on the final netlist,
       runs in ``grade-own-checks``.
     - ``check-cells`` of ``grade-own-checks``.
   * - T6
     - A chip that used its 1.4 share of 4.1 mV on VSS, raised by the same
       709/666, reaches 22.6 mV (3.2%) with the grade; other bump offsets
       are unsolved.
     - medium
     - None in the macro, as the plan states (S3). The integration
       datasheet makes the grade's smaller share a condition of the
       drop-in. The other offsets stay unsolved, as in 1.4, and are listed.
     - Integration datasheet, section 15; Known weaknesses.
   * - T7
     - The 2.0 count has no reset, so with ``pclk`` stopped during a core
       reset and an APB reset after it, the count stays unknown in
       simulation.
     - low
     - The specification requires ``pclk`` to run during a core reset,
       which the minimum length in ``pclk`` cycles already implies.
     - Four-state reset simulation of the grade (both clocks running).
   * - T8
     - The specification bounded the flag's fall by four core periods,
       which gives 1.0 ns with no margin, while the patch's comment gives
       three core cycles a ``pclk`` period.
     - low
     - The specification derives 3T + t < P (1.3 ns at 250 MHz) and, with a
       late first synchronizer stage, 4T + t < P (0.98 ns), the range in
       which every case holds; the comment and the specification agree.
     - ``reset-window`` at 0.5 to 1.0 ns.
   * - T9
     - 2.0 changes what is seen at the ports when both resets end together,
       yet reads the ``ID`` of 1.4.
     - low
     - Kept, since the register map and the function at 1.41 GHz are those
       of 1.4 and the chip tells the grades apart by its part number; the
       specification states it.
     - Specification, section 4.
   * - T10
     - The trial's area of 25,626 um2 holds the SRAMs, which the text did
       not say, and the netlist that the grade takes had no figures.
     - low
     - Section 12.2 says so and gives the figures of the 0.25 netlist.
     - ``synth`` of the grade.
   * - T11
     - The drop-in check does not compare the abstract's M8 obstructions,
       and its only bad input moves a pin.
     - low
     - The check now compares the M1 to M6 and M8 obstructions of the
       abstract too, and a second bad copy moves one M9 strap. The outline
       and obstruction comparisons have no bad input, which is listed.
     - ``check-dropin``, ``check-dropin-bad``, ``check-dropin-bad-strap``;
       Known weaknesses.

7. Revision 2.1
===============

The change of the burst unit (specification, section 3.6) was given with
the specification, the interface datasheet and the 2.0 unit to one
reviewer with no part in it, who worked ``ACC_EN`` rising and falling with
``HIST_EN`` at 0 and at 1, ``HIST_EN`` rising and falling alone, both
falling together, a histogram clear running with ``ACC_EN`` at 0 and at 1,
invalid beats beside every enable change, a ``DELAY`` refill, interval
restarts, frame mode waiting for its frame start, the burst alarm's cycle,
saturation at 255, the core reset in four-state simulation, scan, and the
timing of the new logic at 666 ps. A slot-by-slot model of the
specification's rule was run against the 2.0 unit, the first 2.1 unit and
two repairs, over 8 directed cases and 240 random runs of 4,000 cycles.
The first 2.1 unit departed from the model only in the case of B1, and
2.0 in 20,654 cycles, at the rise and fall of ``ACC_EN``. The findings,
and what was done for each, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 43 7 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - One ``CTRL`` write clears ``ACC_EN`` and sets ``HIST_EN``, so both
       enables are never 0 and the open run must continue. The beat in the
       first stage at that write is taken by neither the counters
       (``acc_en`` is 0 in its accumulator cycle) nor the histogram
       (``hist_en`` was 0 in its first stage), and the first 2.1 patch
       dropped the run there: a run of 22 symbols across the write was
       taken as a run of 2, so the histogram got no update, and a run
       across a ``DELAY`` refill landed in bin 6 in place of 14, each
       without the burst alarm. The same
       holds for a clear that ends in the cycle in which ``ACC_EN`` falls.
       2.0 kept the run.
     - medium
     - A handover term (``acc_en`` of the last cycle and ``hist_en`` of
       this one) keeps the run through that stage, in the one definition of
       a tracked stage that the carry and the burst alarm share.
     - ``burst-start`` case 5 (a run cut there lands in a lower bin; it
       failed 59 of 60 runs on a copy without the term); the unit bench,
       whose stimulus hands over in one cycle.
   * - B2
     - ``CTRL.ACC_EN`` now reaches the carry adder in the same cycle,
       through the gate of the carried run, so a late ``acc_en`` from the
       register file across the block lies in front of the adder, the
       run-length select, the group bins and the pair counts. A block-level
       synthesis of the unit at 666 ps with ``acc_en`` arriving 190 ps
       after the clock gave -65 ps for 2.1 against -59 ps for 2.0, with 29
       failing ends from ``acc_en`` against 12.
     - medium (risk)
     - None in the RTL. The layout times the path in full. Exporting the
       next value of ``ACC_EN`` from the register file would put a register
       in front of the adder, but it changes two more modules.
     - Sign-off slack of ``mim_top-1500``; the worst path from
       ``u_regs.ctrl[0]`` through the burst units (section 8).

8. Status of the cover
======================

The runs named for B1 and B2 pass on the final layout of revision 2.1
(database d13ab20af453, commit 2868d6e, and its sign-off signoff-13): the
burst-start test passes 60 cases at each of five core periods on the 2.1
RTL, its handover case among them, and failed 59 of 60 runs on a copy
without the handover term; the burst unit's bench passes with five seeds
and fails on the first 2.1 patch; and the worst path from
``u_regs.ctrl[0]`` into the burst units has +52.1 ps at SS on the
sign-off's parasitics, against +8.7 ps for the block's worst setup path.

The runs named for S1 to S3 and T1 to T11 pass on the layout of revision
2.0 (run layout-2.0-04, commit ffef5f7, and its whole sign-off signoff-10):
the reset-window test passes 18,720 cases at each of the four core periods
on the 2.0 RTL and fails 3,505 to 4,319 on the 1.4 RTL, as S1 states; the
bench's reset runs pass 36 of 36 from random starts at those periods; the
sign-off's crossing check and the four-state reset simulations of the RTL
and the final netlist pass; setup is +9.0 ps at SS and hold +8.7 ps at FF
at 666 ps, and the worst loop +48.7 ps over one cycle; power is 138.5 mW
against the goal of 142.6 mW, with the drop of 1.94% on VDD and 2.70% on
VSS that section 15 of the integration datasheet gives beside 1.4's; the
cell check reads 25.4% SLVT, and the drop-in check passes with the M1 to
M8 obstructions compared. T6 and T11 stay open in part, as their rows
say.

The runs named for G1 and G3 pass on the final layout of revision 1.4 (run
eco-04 and its whole sign-off signoff-09): the clock check judges the 16
gated pins at their gates (least lead 40.1 ps at SS and 23.1 ps at FF over
the 24 branch pins), and the frozen check passes with the gates, their
buffers and the eight SRAMs excused. The power goal named for G2 passes at
130.4 mW. The edge check named for G2 passes on the 1.4 RTL and on both
1.4 netlists, and fails on each of the seven bad copies of the SRAM
wrapper (run bench-1.4.1, release 1.4.1), so G2 is closed.

The runs named for M1 to M4 pass on the final layout of revision 1.3 (run
eco-03, commit 994020a, and its whole sign-off signoff-08, commit e871fce).
The proof of the first 1.3 layout's netlist failed at ``mon_alarm``, as M1
states, and the proof of the final netlist against the patched 1.3 RTL
passed (``metal-equiv``). The bench's check of ``mon_alarm`` in every cycle
of a core reset made with the mask set failed on the RTL before the fix of
M2 and passes after it (run bench-1.3, commit 7a0df3d), and the sign-off
ran the bench, that check included, on the 1.3 synthesized and final
netlists. The read-back path of M3 has +113.8 ps on the crossing bound, and
the worst path to read data bit 5 is unchanged from 1.2. The goal of M4
read 30 rerouted nets against 81. The fresh clone of release run
release-1.3 (commit 0cd9f02) repeated all of these.


The runs named for S1, S2 and S4 pass on the layout of revision 1.2, in run
eco-02 and again in the fresh clone of release run release-1.2 (commit
a047e1c), whose sign-off of the spares' configuration passed. The findings
of sections 1 and 2 were covered on releases 1.0 and 1.1, and revision 1.2
changes neither RTL nor testbench.

The runs named for E1 to E6 pass on the patched RTL of revision 1.1, and on
its synthesized and final netlists from three random starts and from all
ones (release run release-1.1, commit d5168f7, on the ECO's layout of run
eco-01). The model tests pass, 59 of 59, and the ECO's netlist was proved
equal to the patched RTL in the same run. The findings R1 to C5 of section 1 were
covered on release 1.0 and are not changed by revision 1.1.

Every bench run named in the table passes on the RTL, and on the
synthesized and final netlists from three random starts and from all ones
(sign-off run signoff-05, on the layout of route-06, commit c3b2d8f). The
model tests (``python3 tests/model/run_tests.py``) pass, 51 of 51. The flow
reports named for R9, R11 and C4 come from the build of route-06 and from
signoff-05: 52.2% to 58.1% utilization in the four lane-group regions at
placement, all 24 SRAM clock pins early by at least 31.8 ps at SS and
13.4 ps at FF with hold met at FF (+7.5 ps), clock slew of at most
54.5 ps at SS, and +69.1 ps on the worst loop path of the loop timing
report. The clock figures were read with ``make check-clocks`` and ``make
check-clock-slew`` on a copy of the final layout of route-06.

R10 is met at the bump offset that the physical datasheet assumes. The
placed grid dropped 0.89% on VDD and 1.38% on VSS at the budget power
(route-04). Over each fakeregfile_128x64 the routed grid of route-06 has M5
straps every quarter pitch and a via stack on every free M7 track after a
reserved one, and sign-off feeds each rail at the bumps. At the workload
power of 190.3 mW, signoff-05 reads 2.09% on VDD and 2.50% on VSS, against
2.91% and 3.73% on route-05 with the same feed (physical datasheet, sections
3.4 and 3.5). Only the bump offset of the physical datasheet, section 3.1,
was solved on route-06. On route-04 every other offset tried missed 3% (run
review-01), and those offsets have not been solved again. The drop and power
figures rest on the SRAMs' typical-only views, so they are estimates.
