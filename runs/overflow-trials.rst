.. ===========================================================================
.. overflow-trials.rst
.. Trials against the global-route overflow over the histogram row
.. ===========================================================================

=====================================================
overflow-trials: the last track of global-route overflow
=====================================================

Every routed run from route-00 to route-04 ended its global route with one
or two tracks of overflow at one place, the west pin column of histogram SRAM copy
3, as given below for run route-04:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:7 usage:8 congestion:1
       bbox = (156.1800, 151.0500) - (156.7500, 151.6200) on Layer -

The two gcells lie on the SRAM's west edge (x = 156.44 um) and just inside
it, where horizontal capacity over the macro is M6 alone, less its straps.
Detailed routing completes the area with no violation in every run.
Changes were tried in scratch builds, each on the files of the commit
named, with the change alone uncommitted. Their results are given in the
following table. Figures marked GR come from the global-route stage, which
those trials did not pass.

=========  =======  ==============================  ========  ==========  ========
Trial      Commit   Change                          WNS (ps)  Hold (ps)   Overflow
=========  =======  ==============================  ========  ==========  ========
route-t1   fc09c74  pin keep-out 4.32 to 6.48 um    +14.6     +8.1        15 tracks
route-t2   4907f70  M6 adjustment 0.10, not 0.20,   +10.6     +7.3        476 tracks
                    over every SRAM
route-t3   2d02354  copies paired by readout slot   +8.7 GR   +6.0 GR     2 tracks
route-t4   2d02354  route-t3 and half-channel       +11.2     +7.2        1 track
                    regions for the pin cells
route-t5   2d02354  route-t4 and the copies' clock  +7.2 GR   +4.3 GR     4 tracks
                    gates in the regions
=========  =======  ==============================  ========  ==========  ========

A deeper keep-out moved the hot spot to the pin column of another copy
(88.9, 152.8 um) and added overflow. The region adjustment over the SRAMs
took resources away instead of giving them back (4,853,350 to 4,800,819 in
the final report), so the command does not do what the trial meant. Neither
change was kept, and the overflow of one track stays open. Both trials
routed with no router violation.

Trials route-t3 to route-t5 followed the placed cells rather than the
router's settings: the readout's slot select gathered words from both halves
of the row, and copy pipelines sat behind or below their SRAMs. Their
findings led to the layout of run route-05, which ends its global route with
no overflow (``route-05.rst``).
