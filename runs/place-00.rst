.. ===========================================================================
.. place-00.rst
.. Floorplan trials: SRAM keep-outs and histogram channels
.. ===========================================================================

===================================================
place-00: floorplan trials before the full netlist
===================================================

The floorplan, grid, pin and scan scripts were first run on a stand-in
netlist with the same 16 SRAMs, instance names and top-level ports as
``mim_top`` and about 93,000 cells, kept outside the repository. Two faults
of the floorplan showed there and were fixed before the full netlist came.

1. Keep-out over the end caps
=============================

The pin-side keep-out was first a hard placement blockage 4.32 um deep,
beyond the 2.16 um row halo. Legalization then failed, because the row end
caps next to the halo lay under it:

.. code-block:: text

   [WARNING DPL-9532] 1520 of them are fixed and lie under a placement
   blockage, first PHY_EDGE_ROW_316_2_Left_0.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The keep-out is now a soft blockage of the same depth. It keeps the global
placer off the pin escapes and does not conflict with the fixed end caps.

2. Histogram channels without rows
==================================

The histogram pairs first faced channels of 14.0 um and then 18.36 um. After
the 2.16 um halos the row pieces were 9.7 and 14.0 um, and the tap insertion
dropped every one of them, so the histogram pipelines had no rows beside
their SRAMs (60 um2 of free rows in the whole histogram region). At 20.52 um
the pieces are 16.2 um and keep their taps. The region results are given in
the following table.

=====================  ============  ===========  ==========
Channel                Rows (um)     Free (um2)   Placed (%)
=====================  ============  ===========  ==========
18.36 um               dropped       60           88
20.52 um               16.2          2,588        45
=====================  ============  ===========  ==========

Timing and congestion of the stand-in were not judged: its logic was not the
design's.
