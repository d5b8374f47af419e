.. ===========================================================================
.. views-01.rst
.. Timing views of both modes and their read-back comparison
.. ===========================================================================

========================================================
views-01: timing views of both modes, compared read-back
========================================================

``make views`` and ``make handoff`` were run on the routed layout of run
route-04 in the build folder, with the flow of commit 1073a29
(``FLOW_CPUS=12-13 THREADS=2``). The layout's content stamps matched the
committed files, whose flow, RTL and constraints are those of route-04
(commit 4907f70), so no layout stage ran. The whole ``make views`` took 60 s,
of which the comparison took 16 s. The physical datasheet, section 7,
describes the views, the reset model and the comparison.

1. Changes
==========

The views held the functional mode only, and each reset input carried a
plain setup and hold check against its clock. At SS the hold check of
``core_rst_n`` asked for 351 ps after the edge, which the chip's timer would
report as a violation that the block does not have. Three changes followed.

- Six views are written, one mode and one corner a session. The shift copy
  of the constraints leaves ``scan_en`` free, because a port held by case
  analysis gets no arcs. A trial at SS with ``scan_en`` held at 1 gave a
  view that differed from the free one in the ``scan_en`` pin alone.
- The setup and hold groups of ``core_rst_n`` and ``presetn`` are removed
  from every view.
- Each view is read back in OpenSTA and its port timing is compared with
  the block's own timing of the same ports on the routed layout.

2. Comparison
=============

The first read-back applied only the clocks and the load. Setup and hold
agreed to 0.01 ps, but clock-to-output did not:

.. code-block:: text

   kind         arcs worst view-block      tolerance
   setup        1206             0.01            0.1
   hold         1206             0.00            0.1
   max            36           -24.87            3.5
   min            36            23.83            3.5

The views carry the 5% OCV in their checks and none in their delay arcs,
which the chip's timer derates as cells. With the derate of the
constraints applied on the view side, every arc falls within its tolerance.
The result of each view is given in the following table, as the worst
difference of view and block per kind of arc, in ps.

========  ====  =====  =====  =====  =====  =======  =========  ======
View      Arcs  Setup  Hold   Max    Min    Missing  View only  Result
========  ====  =====  =====  =====  =====  =======  =========  ======
func SS   2484  +0.01  0.00   +0.68  -0.30  0        34         pass
func TT   2484  +0.01  0.00   +0.39  -0.19  0        34         pass
func FF   2484  +0.01  -0.01  +0.48  -0.15  0        34         pass
shift SS  72    0.00   0.00   +0.65  -0.41  0        72         pass
shift TT  72    0.00   0.00   +0.48  -0.31  0        72         pass
shift FF  72    0.00   0.00   +0.50  -0.21  0        72         pass
========  ====  =====  =====  =====  =====  =======  =========  ======

The tolerances are 0.1 ps for setup and hold and 3.5 ps for clock-to-output.
The arcs that only the views have are ``scan_out`` in the functional views
and the functional outputs (``mon_*``, ``apb_pready``, ``apb_pslverr``,
``apb_prdata``) in the shift views, which the block's constraints make
false paths.

In every view the reset inputs have no check, and the block meets the
709 ps bound of each reset wire with the slack of the following table.

==============  ========  ========  ========
Reset           SS (ps)   TT (ps)   FF (ps)
==============  ========  ========  ========
``core_rst_n``  645.0     666.4     677.4
``presetn``     673.2     683.8     688.2
==============  ========  ========  ========

The shift views give ``scan_en`` the requirements of the following table,
in ps before (setup) and after (hold) the clock edge at the clock port.

=========================  =====  =====  =====
Check                      SS     TT     FF
=========================  =====  =====  =====
setup against core_clk     938.9  689.5  574.9
hold against core_clk      277.5  209.0  171.1
setup against pclk         362.2  264.5  216.1
hold against pclk          26.6   19.7   15.2
=========================  =====  =====  =====

3. Seen to fail
===============

The comparison was run by hand on edited copies of the views, with the
command of its make rule and ``BLOCK`` pointed at a scratch folder that
links ``final/``, so that the reports of the build were left alone. Each
run exited 1 with the lines below.

=======  ==================================  ===================================
Case     Edit                                Report
=======  ==================================  ===================================
removed  func SS view, setup group of        ``missing in the view: llr_data[5]
         ``llr_data[5]`` deleted             core_clk setup``
setup    shift SS view, setup of             ``scan_in[3] core_clk setup: block
         ``scan_in[3]`` raised by 0.5 ps     -111.46, view -110.96 ps``
output   func FF view, early                 min worst +4.71 ps against 3.5,
         clock-to-output of ``mon_alarm``    ``FAIL``
         raised by 5 ps
reset    shift SS view written with          ``core_rst_n is checked against
         ``scan_en`` held at 1 and the       core_clk in the view``, the same
         reset checks kept                   for ``presetn``, and four
                                             ``scan_en`` arcs missing
absent   block table missing                 ``couldn't open``, exit 1
garbled  block table with a value ``abc``    ``unparsed line``, exit 1
=======  ==================================  ===================================

4. Hand-off
===========

``make handoff HANDOFF_RUN=route-04`` on the clean tree of commit 1073a29
wrote the 13 files and the manifest. Its first lines read:

.. code-block:: text

   commit       1073a2963c93363172006ea445becc3ad24b2a54
   tree         clean
   run          route-04
   layout hash  dc36cb24edc958e2e124205f9d6c2d8aec9787483d062f6c8aeaf31c44b6f118
   parasitics   one SPEF from the kit's single set of extraction rules, for SS, TT and FF

The functional constraints written by ``make views`` are the same, line for
line apart from comments, as those of the finish stage.

5. Unchecked and weaknesses
===========================

- ``make handoff`` was not run from a clean checkout, since that rebuilds
  the layout. A dry run in a fresh clone listed synthesis, every layout
  stage, the views, the comparison and the copy, in that order.
- The comparison is made at one point of each table: 0 ps at the inputs and
  clock ports and 5 fF on the outputs. Other slews and loads are unchecked.
- The 3.5 ps tolerance is derived from the tables of this layout. A new
  layout needs the bound derived again, which the check does not do.
- The early clock-to-output stands in timing groups with an ``sdf_cond``.
  OpenSTA takes the smaller delay of the two groups for hold, but a timer
  that reads such groups otherwise was not tried.
- The views were read by OpenSTA alone, against a shell, and not in a chip
  netlist.
- With ``scan_en`` free, the shift constraints time its pclk budget into
  core_clk flops and read -235.8 ps of hold at SS. This budget is an
  artefact of one port delay against two clocks, and the layout never timed
  it, since the case analysis holds ``scan_en`` in both modes. The chip
  must meet the ``scan_en`` requirements of section 2 against each clock.
- The minimum reset lengths stand in the datasheet only. The views carry no
  pulse-width check on the reset pins.
