.. ===========================================================================
.. loops-2.1.rst
.. Loop timing report of revision 2.1
.. ===========================================================================

=========================================================
loops-2.1: accumulator and histogram loops at 666 ps
=========================================================

The report below was written by ``make grade-timing`` (the grade's copy of
``flow/loops.tcl``) on the final layout of revision 2.1 (database
d13ab20af453, commit 2868d6e), with the parasitics extracted from that
layout, at SS (0.63 V, 100 C) with 5% OCV on cells and nets. Every loop
meets the 666 ps cycle, the worst by 69.3 ps, and none carries a timing
exception. In 2.0 the worst had 48.7 ps.

.. code-block:: text

   Loop timing of mim_top: setup at SS (0.63 V, 100 C) with 5% OCV on cells
   and nets, on the routed layout with extracted parasitics.

   loop                                          from    to   slack_ps cycle_ps  group
   g_acc[0].u_error_acc.acc -> acc                 48    48      109.3    666.0  core_clk
   g_acc[0].u_metric_acc.acc -> acc                48    48      110.4    666.0  core_clk
   g_acc[1].u_error_acc.acc -> acc                 48    48      102.2    666.0  core_clk
   g_acc[1].u_metric_acc.acc -> acc                48    48       79.0    666.0  core_clk
   g_acc[2].u_error_acc.acc -> acc                 48    48      121.5    666.0  core_clk
   g_acc[2].u_metric_acc.acc -> acc                48    48      104.0    666.0  core_clk
   g_acc[3].u_error_acc.acc -> acc                 48    48       83.6    666.0  core_clk
   g_acc[3].u_metric_acc.acc -> acc                48    48       97.4    666.0  core_clk
   g_acc[4].u_error_acc.acc -> acc                 48    48      120.3    666.0  core_clk
   g_acc[4].u_metric_acc.acc -> acc                48    48       95.6    666.0  core_clk
   g_acc[5].u_error_acc.acc -> acc                 48    48       90.3    666.0  core_clk
   g_acc[5].u_metric_acc.acc -> acc                48    48       77.8    666.0  core_clk
   g_acc[6].u_error_acc.acc -> acc                 48    48       93.5    666.0  core_clk
   g_acc[6].u_metric_acc.acc -> acc                48    48       69.3    666.0  core_clk
   g_acc[7].u_error_acc.acc -> acc                 48    48       93.0    666.0  core_clk
   g_acc[7].u_metric_acc.acc -> acc                48    48       70.4    666.0  core_clk
   u_total_error_acc.acc -> acc                    48    48       93.3    666.0  core_clk
   g_copy[0].u_hist_copy -> write_data            260    64       95.7    666.0  core_clk
   g_copy[1].u_hist_copy -> write_data            260    64       82.5    666.0  core_clk
   g_copy[2].u_hist_copy -> write_data            260    64      125.5    666.0  core_clk
   g_copy[3].u_hist_copy -> write_data            260    64       70.0    666.0  core_clk
   g_copy[4].u_hist_copy -> write_data            260    64       75.0    666.0  core_clk
   g_copy[5].u_hist_copy -> write_data            260    64       75.4    666.0  core_clk
   g_copy[6].u_hist_copy -> write_data            260    64       73.9    666.0  core_clk
   g_copy[7].u_hist_copy -> write_data            260    64       91.3    666.0  core_clk

   Every loop is timed over one 666 ps cycle in the path group of core_clk,
   so no set_false_path, set_multicycle_path or set_max_delay applies to it.
