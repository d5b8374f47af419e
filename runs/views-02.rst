.. ===========================================================================
.. views-02.rst
.. Timing views of route-06 compared read-back
.. ===========================================================================

=============================================
views-02: timing views of route-06, read back
=============================================

``make views`` ran as part of the build of run route-06 (commit c3b2d8f)
in ``build/mim_top``, after the finish stage. It wrote the abstract, the
six timing views and the constraints of both modes, and read each view
back against the block's own port timing as described in the physical
datasheet, section 7.4. The scripts are those of views-01. Every view
passed.

1. Comparison
=============

The summary of ``views_lib.rpt`` read:

.. code-block:: text

   view         result       arcs    setup     hold      max      min  missing  view only
   func_ss      pass         2484     0.01     0.00     0.75    -0.31        0       34
   func_tt      pass         2484     0.01     0.00     0.67    -0.19        0       34
   func_ff      pass         2484     0.01    -0.01     0.56    -0.14        0       34
   shift_ss     pass           72     0.01     0.00     0.78    -0.37        0       72
   shift_tt     pass           72     0.01     0.00     0.72    -0.29        0       72
   shift_ff     pass           72     0.01     0.00     0.58    -0.25        0       72

The worst difference of view and block per kind of arc is compared with
views-01 (route-04) in the following table, in ps.

========  ===================  ===================
View      route-04 max, min    route-06 max, min
========  ===================  ===================
func SS   +0.68, -0.30         +0.75, -0.31
func TT   +0.39, -0.19         +0.67, -0.19
func FF   +0.48, -0.15         +0.56, -0.14
shift SS  +0.65, -0.41         +0.78, -0.37
shift TT  +0.48, -0.31         +0.72, -0.29
shift FF  +0.50, -0.21         +0.58, -0.25
========  ===================  ===================

Setup and hold differ by 0.01 ps at most, as before. The arcs that only the
views have are the same 34 and 72 false-path arcs of views-01. The abstract
check (``views_lef.rpt``) found 1,284 signal pins on the edges and 1,286
open M7 tracks, as many as ``reserve.rpt`` counts, none off the grid.

The reset wires meet their 709 ps bound with the slack of the following
table.

==============  ========  ========  ========
Reset           SS (ps)   TT (ps)   FF (ps)
==============  ========  ========  ========
``core_rst_n``  626.9     653.7     669.1
``presetn``     673.2     683.8     688.2
==============  ========  ========  ========

The shift views give ``scan_en`` the requirements of the following table,
in ps before (setup) and after (hold) the clock edge at the clock port,
from the block side of the comparison (``ports_shift_*.block.tsv``).

=========================  ======  =====  =====
Check                      SS      TT     FF
=========================  ======  =====  =====
setup against core_clk     1062.2  779.6  649.8
hold against core_clk      381.5   283.7  226.2
setup against pclk         351.6   259.9  213.3
hold against pclk          37.2    29.0   22.9
=========================  ======  =====  =====

Against core_clk both requirements grew by about 100 ps at SS over
route-04 (938.9 and 277.5 ps), following the deeper tree of clock-tree-02.

2. Interpolation bound
======================

The 3.5 ps tolerance of clock-to-output rests on the interpolation bound of
the tables, which views-01 derived on route-04 and the check does not
derive. It was derived again on the route-06 views with a script in the
build folder, not committed, as h²/8 times the larger second difference of
the two neighbouring intervals at the first slew point. The largest bound
is 3.49 ps (``scan_out[13]`` falling at SS, between 1.44 and 11.52 fF),
against 2.60 ps at TT and 1.88 ps at FF. The tolerance still holds, with
0.01 ps to spare, and the measured differences stay under 0.8 ps.

3. Unchecked and weaknesses
===========================

- The comparison was not made to fail on the route-06 views. Its failing
  cases are those of views-01, on the same scripts.
- ``make handoff`` was not run on route-06. The hand-off folder of the
  build still holds the files of route-05 (its manifest names run route-05
  and commit f0054aa).
- The interpolation bound sits 0.01 ps under the tolerance. A new layout can
  push it over, and the check would not notice.
- The other weaknesses of views-01 stand: one point of each table compared,
  no pulse-width check on the resets, views read by OpenSTA alone.
