.. ===========================================================================
.. route-00.rst
.. First full-size route and layout sign-off checks
.. ===========================================================================

=================================================
route-00: first full-size route to GDS, commit 65ad14a
=================================================

The full netlist of commit 65ad14a was taken from synthesis through the
clock tree, global and detailed routing, the routed ECO and fill to GDS with
``make backend`` on 8 threads, in about 3 minutes. The stages ran as
``doc/physical.rst`` describes them. The results are given in the following
table.

=============================  ======================
Figure                         Value
=============================  ======================
Standard cells, final          88,968 (12,231 um2)
Utilization                    63.6% (cells, taps, SRAMs)
SLVT share                     22.6%
Setup WNS, SS, func            +9.0 ps
Hold WNS, FF, func             +6.7 ps
Setup and hold WNS, shift      +95.8 ps and +7.5 ps
Global-route overflow          1 track on 1 gcell edge
Router violations              0
Clock slew, worst pin, SS      52.6 ps
=============================  ======================

1. Sign-off checks of the layout
================================

The sign-off command was run on the final DEF with every check that needs no
testbench (``--only size,equiv,structure,placement,macros,grid,routing,
antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions``), and ``crossings`` on its own. Twelve checks passed, and
slack passed in all 36 items. Three failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 3 unread inputs not listed under
                      [[allow]] what = "unread_input": apb_pprot[0], ...
   FAIL  electrical   fail port_buffers: 52 ports meet logic with no buffer
                      or pad between: apb_paddr[10], apb_paddr[11], ...
   FAIL  exceptions   fail paths: 8 of 22 exceptions match no path in any
                      mode: set_max_delay at constraints/mim_top.common.sdc:93
   FAIL  crossings    fail unlisted/func: 3862 crossings with no [[crossing]]
                      entry

2. Causes and fixes
===================

``apb_pprot`` carries no meaning for the register map, so it is read by
nothing. It is listed under ``[[allow]]`` with that reason.

Placement buffered only the ports whose fanout called for it, and 52
single-load ports met logic directly. ``buffer_ports`` now runs before
repair at placement (commit e2a58b6).

The exceptions named by line are the reset and APB crossing bounds. The
constraint file was edited while the run was reading it, and the timing
audit of that run, which read the new file, shows each of them covering
paths (181 endpoints through the request fields, 35 through the response
fields, one each on the reset synchronizers). The item is judged again on
the next whole run.

The crossings were listed as four entries: the two resets into their
synchronizers, the request, acknowledge and core-reset flag into two-stage
synchronizers, and the request and response fields as qualified by them.
``structure`` and ``crossings`` then passed (7 of 7 and 6 of 6 items).

3. Not run
==========

The testbench checks, power, IR drop, DRC and LVS were not part of this run.
