.. ===========================================================================
.. eco-01.rst
.. Revision 1.1 as an ECO on the routed 1.0 database
.. ===========================================================================

==============================================
eco-01: revision 1.1 on the routed 1.0 layout
==============================================

Revision 1.1 makes the update of ``ERR_THRESH`` atomic: a write to
``ERR_THRESH_LO`` loads a held word, and a write to ``ERR_THRESH_HI``
commits both halves in one core cycle, and ``ID`` reads 0x4D494D11
(specification, section 3.10). The chip has placed the 1.0 outline, pins and
power hookup, so the change was made as a functional ECO on the routed
database of release 1.0 (run route-06, rebuilt by make at commit fc28587),
with the scripts of ``eco/`` (physical datasheet, section 8). The ECO's
files are those of commit 23386ba.

1. Rebuilt start
================

Commit fc28587 pins the released outline in the floorplan settings instead
of deriving it from the netlist's area. The first try pinned 246.83 um, the
rounded figure of the floorplan report, and every stage DEF differed from
1.0's (``DIEAREA ( 0 0 ) ( 246834 176310 )`` against 246830). With 246.834
um the whole 1.0 flow rebuilt the same files, which were compared by
SHA-256 with the copies of release 1.0 and of run route-06:

.. code-block:: text

   6ed653e3c029...  build/mim_top/layout/11_finish.odb    (release 1.0: 6ed653e3c029)
   60cd3a507bb8...  build/mim_top/final/mim_top.def
   830d3862f1aa...  build/mim_top/final/mim_top.v
   483d166d6acd...  build/mim_top/final/mim_top.spef
   060632cb57e4...  build/mim_top/layout/1_floorplan.def

All twelve stage DEFs matched as well. The GDS differs only in the time
stamps of its library and structure headers, as it did between route-06 and
release-1.0. The floorplan's new stop was seen to fail once: a copy of the
settings with a die 10 um wider ended with ``floorplan: starting
utilization 59.59 % is outside 62.0 +- 0.5 % of the released outline``.

2. Edit, repair and result
==========================

The edit moved the 1.0 next-state logic of each low threshold bit onto a
new held bit, after ``feedback_pins`` had found, for each of the 32 bits,
the pins on the bit's own QN net inside its next-state cone and checked that
every cell on the feedback path served that bit alone. It then added one
AOI22 a bit, the commit decode and the ID term, placed the new cells and
routed them incrementally. Before repair the commit's select nets drove 32
AOI22 inputs each from an AND5x1 and a NOR2x1:

.. code-block:: text

   289.5  486.3 ^ eco1_commit_gate/Y (AND5x1_ASAP7_75t_L)
   344.1  830.3 v eco1_keep_gate/Y (NOR2x1_ASAP7_75t_L)
   -221.0   slack (VIOLATED)     u_apb_slave.xfer_write to u_regs.err_threshold[21]

The repair stage, with every start cell and every untouched net held,
resized the two select drivers, added two buffers and five hold buffers, and
the shift-mode stage found no hold miss on the new scan hops. The figures of
each stage are given in the following table (flow timing on extracted
parasitics, functional mode unless marked).

==========================  ==========  =========  =====  ===========  ==========
Stage                       Setup SS    Hold FF    Cells  Router       Wiring
                            (ps)        (ps)       added  violations   faults
==========================  ==========  =========  =====  ===========  ==========
1.0 final (start)           +10.2       +7.1       --     --           --
12_eco_edit                 -235.1      +7.1       77     0            0
13_eco_repair               +10.2       +7.1       84     0            0
14_eco_scan_hold (shift)    +24.2       +7.4       84     0            0
11_finish                   +10.2       +7.1       84     0            0
==========================  ==========  =========  =====  ===========  ==========

The worst path of the ECO's final layout is that of 1.0, so the change
costs no slack. The new registers hang on leaves 73, 74, 83, 85, 86, 87 and
88 of ``core_clk``, at most 9.9 um from the leaf driver, and the cell count
grew from 91,647 to 91,731 with the SLVT share at 25.4%.

3. Checks
=========

The ECO's netlist was proved equal to the patched RTL, synthesized with the
1.0 script (``Verdict: EQUIVALENT``), and the route gate passed in both
modes. The shift simulation passed through all 17 chains at their new
lengths (900 flops in chain 13 and 904 in chain 14), and the four-state
reset simulation of the ECO's netlist found no unknown control output and
read every reset value right, with ``ID`` at 0x4D494D11. The frozen check
of the sign-off, against the rebuilt 1.0 final DEF, gave:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   figures: cells_added=84 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=222

The goals of the configuration bound these figures. The change itself needs
77 cells, and repair may add a quarter as many buffers, so at most 96 cells
are added. No start cell may be removed, resized or moved. The nets that
reach a new cell numbered 181 in the shift stage, and the router may rip up
as many neighbours as it reroutes own nets, so at most 362 nets are
rerouted.

4. What failed on the way
=========================

- The first edit stopped at ``eco: no register u_regs.err_threshold[0]``,
  because the database keeps the brackets of a register's name escaped. The
  lookup now drops the escapes, and new registers are named with them.
- The first frozen check stopped in the netlist reader: ``Cannot add cell
  `\eco1_address_2_n' because a signal with the same name was already
  created``. Each new gate now carries a ``_gate`` suffix.
- The first shift simulation of the ECO stopped at ``chains:
  u_regs.thresh_held\[5\]$_SDFFE_PP1P_ is not in the netlist``, because the
  new chain entries were written with the database's escapes.
- The first four-state run on the ECO's netlist failed on ``ID`` (read
  0x4d494d11 against the 1.0 value) and on ``scan_out``, which on a netlist
  is the last register of each chain and holds unreset data. The expected
  ``ID`` now comes from the revision under test, and ``scan_out`` is judged
  on the RTL only.
- The first view check of the ECO stopped on the missing M7 reservation
  report, which the ECO now carries over from 1.0.

Not checked in this run: the bench, coverage and mutants of the patched
design, and the whole sign-off of the ECO's configuration, which run
release-1.1 records.
