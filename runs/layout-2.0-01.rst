.. ===========================================================================
.. layout-2.0-01.rst
.. First full layout of the 1.5 GHz grade, stopped at the clock tree
.. ===========================================================================

==================================================
layout-2.0-01: first grade layout, stopped at CTS
==================================================

The first full layout of revision 2.0 ran the grade's flow on the 2.0 RTL
(the 1.4 sources with the 2.0 patch), synthesized with the leak price of
0.16, on 8 threads, with the files that commit 0e9dedd later took before
its clock-tree and pin changes. It stopped at the tree:

::

   clkbuf_leaf_13_core_clk/A                                                  62.0
   clkbuf_leaf_9_core_clk/A                                                   61.5
   clkbuf_9_0__f_core_clk/Y                                                   61.3
   pins over 60 ps          6
   Error: cts.tcl, 193 cts: 6 clock pins over 60 ps at SS

One trunk net, driven by ``clkbuf_9_0__f_core_clk``, fed five leaf buffers
at 61.3 to 62.0 ps of slew at SS, against the limit of 60 ps and the tree
builder's aim of 48 ps; the builder had warned that one clock net might
pass the limit (CTS-0917). The trial (run trial-2.0), with the 1.4 RTL, had
built its tree without a miss, so the miss follows the placement rather
than the grade. The fix takes the driver of every clock pin within 5 ps of
the limit one size up the buffer list, up to three rounds, before the
stage's slew check.

The same run placed 199 signal pins away from their 1.4 places, as the
trial had, because the pin placer follows the netlist. The grade's pin
stage was changed to place every signal pin from a table written from the
1.4 final DEF (``flow/pins-1.4.tsv``), and the drop-in check then found no
difference at the pin stage of run layout-2.0-02.
