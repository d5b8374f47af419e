.. ===========================================================================
.. route-05.rst
.. Global-route overflow over the histogram row removed
.. ===========================================================================

=====================================================
route-05: global-route overflow over the histogram row
=====================================================

Every routed run up to route-04 ended its global route with one or two
tracks of overflow on M6 over histogram SRAM copy 3, and two trials against
it made it worse (``overflow-trials.rst``). Run route-05 removes it. It was
made in a scratch build with the uncommitted change, then again in
``build/mim_top`` from commit b1c2355 with the same figures.

1. Cause
========

Over a histogram SRAM the only horizontal routing layer is M6. M2 and M4 are
inside the macro's obstruction, M8 carries power, and a gcell row between
two M6 straps holds seven tracks. Two things put horizontal nets over the
row, and both were read from the placed cells of the route-04 floorplan.

- The readout's first stage takes its slot ``k`` from copy ``k`` or copy
  ``k + 4``. The floorplan paired copies by index (0 with 1, 2 with 3), so
  every slot select gathered two 64-bit words from opposite halves of the
  row. Counting the nets whose cells lie on both sides of a macro and within
  the row's height, 175 crossed copies 3 and 4, the two back-to-back
  macros at the row's centre, against 98 to 122 over the others.
- A copy's pipeline was drawn away from its SRAM's pins by the rest of its
  fan-in. Copy 3 had 66 of its pin connections on cells below or behind the
  macro (its write-data gates at x 161 to 162 um, y 123 to 136 um, under the
  macro's east part while its pins face west), so those nets climbed over
  the macro on M6 to reach the pin column. That is where the overflow sat:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:7 usage:8 congestion:1
       bbox = (156.1800, 151.0500) - (156.7500, 151.6200) on Layer -

2. Fix
======

Two changes of commit b1c2355, each taken to global route on its own
first.

- The pairs follow the readout. Pair ``k`` holds copy ``k``, mirrored, and
  copy ``k + 4``, so a slot's two inputs face one channel. Alone (run
  route-t3), this cut the first global route's overflow from 10,451 to
  7,288 tracks and the crossings over the centre macros from 175 to 56,
  but the final route still ended with 2 tracks on 2 edges, now over copy 0
  at the west end of the row. There, copy 0's fetch and write-data cells
  had been drawn west, toward the readout's adder and the registers.
- Each pair's channel is an inclusive placement region. It holds every cell
  on the signal nets of the pair's two SRAMs (nets of at most eight pins,
  1,152 cells) and the readout's count register of the slot (32 flops, 128
  in all), so that the select between the two copies stays in the channel
  with them. Regions of half a channel for the pin cells alone (run
  route-t4) left 1 track, with 220 nets over copy 0 from a slot select that
  had moved west of it. Adding the copies' clock gates to those regions
  (route-t5) gave 4 tracks and was dropped.

3. Result
=========

The global route of route-05 ends with no overflow, before and after its
repair:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 8199 tracks on 3376 gcell edges, 1616 edges short of tracks.
   ...
   M6              754796        146014           19.34%             0 /  0 /  0
   Total          4853999        999585           20.59%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (90.1, 142.5) (92.3, 144.8) um: 102% of what detailed routing can fill; 0.1% of the die is above 100%.

Nets over copies 1 to 7 fell to 0, and 76 still cross copy 0 to the west
band, within its capacity. The routed figures against route-04 are given in
the following table (flow timing, functional mode unless named).

==============================  ==========  ==========
Figure                          route-04    route-05
==============================  ==========  ==========
Global-route overflow           2 tracks    0
Setup WNS at SS                 +11.2 ps    +11.1 ps
Hold WNS at FF                  +7.3 ps     +7.8 ps
Shift setup WNS at SS           +88.9 ps    +112.3 ps
Loop paths, worst slack         +49.7 ps    +64.4 ps
Router violations               0           0
Standard cells                  90,034      91,309
SLVT share                      20.9%       22.4%
Standard-cell area              12,274 um2  12,349 um2
Global-route wire length        692,799 um  719,349 um
==============================  ==========  ==========

Setup moved by 0.1 ps, within the run-to-run spread of the repair, and hold,
shift and the loops gained. The regions cost 3.8% of wire length, 1,275
cells and 1.5 points of SLVT share, because the pin cells of two copies now
share a channel that the pin keep-outs already narrow. The sign-off figures
of this layout are in ``signoff-04.rst``.
