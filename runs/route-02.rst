.. ===========================================================================
.. route-02.rst
.. Setup miss from shift-mode hold buffers, and its fix
.. ===========================================================================

=========================================================
route-02: setup miss from the ECO's shift-mode hold repair
=========================================================

Commit 2992e36 changed ``mim_apb_slave`` (two flops). The layout was rebuilt
with the flow of commit e2a58b6, and the route gate failed on one path:

.. code-block:: text

   FAIL  slack    func     slow setup WNS -7.4 ps

The path runs inside one bit-metric unit, from ``segment[3]`` to
``metric[15]`` of ``g_lane[11].g_bit[5]``, 22 gates, and ends through a
hold buffer (``hold17306``, 26 ps) that the routed ECO had added. Before the
ECO the same layout read +11.2 ps.

1. Cause
========

A layout session holds the constraints of one mode. The ECO repaired setup
and hold in the functional mode and then read the shift constraints for the
shift-mode hold repair, which replaced the functional ones. That repair
(649 buffers, then 170) could not see functional setup. A probe on the
routed database showed the swap directly: after ``read_sdc -mode shift`` the
session read a setup WNS of +88.9 ps, the shift figure, with a single mode.
Passing a setup margin to the hold repair did not change the result, since
the functional paths were no longer timed.

2. Fix
======

The shift-mode hold repair is now a routed stage of its own,
``9_scan_hold``, that times the shift mode alone. The functional ECO runs
after it on its database, so it times every buffer that the shift repair
added, aims 10 ps past zero setup, and its hold repair keeps that margin
(commit fc09c74). The results before and after are given in the following
table.

=============================  ==========  ==========
Figure                         route-02    route-03
=============================  ==========  ==========
Setup WNS, SS, func            -7.4 ps     +11.2 ps
Hold WNS, FF, func             +7.3 ps     +7.3 ps
Setup and hold WNS, shift      +88.9 ps    +88.9 ps
                               +7.3 ps     +7.3 ps
Shift hold before its repair   -48.0 ps    -50.7 ps
Router violations              0           0
Global-route overflow          2 tracks    2 tracks
Standard cells, final          90,014      90,034
=============================  ==========  ==========

3. Not judged
=============

The overflow of one or two tracks sits at the pin column of histogram SRAM
copy 3 (156.2, 152.8 um) in every run so far. The detailed router closes it
with no violation, and it is not yet removed.
