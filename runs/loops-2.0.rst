.. ===========================================================================
.. loops-2.0.rst
.. Loop timing report of the 1.5 GHz grade
.. ===========================================================================

=========================================================
loops-2.0: accumulator and histogram loops at 666 ps
=========================================================

The report below was written by ``make grade-timing`` (the grade's copy of
``flow/loops.tcl``) on the final layout of run layout-2.0-04 (commit
ffef5f7), with the parasitics extracted from that layout, at SS (0.63 V,
100 C) with 5% OCV on cells and nets. Every loop meets the 666 ps cycle,
the worst by 48.7 ps, and none carries a timing exception. At 709 ps in
1.4 the worst had 69.0 ps.

.. code-block:: text

   Loop timing of mim_top: setup at SS (0.63 V, 100 C) with 5% OCV on cells
   and nets, on the routed layout with extracted parasitics.

   loop                                          from    to   slack_ps cycle_ps  group
   g_acc[0].u_error_acc.acc -> acc                 48    48       98.7    666.0  core_clk
   g_acc[0].u_metric_acc.acc -> acc                48    48       86.3    666.0  core_clk
   g_acc[1].u_error_acc.acc -> acc                 48    48       95.9    666.0  core_clk
   g_acc[1].u_metric_acc.acc -> acc                48    48      108.9    666.0  core_clk
   g_acc[2].u_error_acc.acc -> acc                 48    48      109.8    666.0  core_clk
   g_acc[2].u_metric_acc.acc -> acc                48    48       96.1    666.0  core_clk
   g_acc[3].u_error_acc.acc -> acc                 48    48      129.5    666.0  core_clk
   g_acc[3].u_metric_acc.acc -> acc                48    48       89.6    666.0  core_clk
   g_acc[4].u_error_acc.acc -> acc                 48    48      119.9    666.0  core_clk
   g_acc[4].u_metric_acc.acc -> acc                48    48      102.8    666.0  core_clk
   g_acc[5].u_error_acc.acc -> acc                 48    48       81.7    666.0  core_clk
   g_acc[5].u_metric_acc.acc -> acc                48    48       85.2    666.0  core_clk
   g_acc[6].u_error_acc.acc -> acc                 48    48       96.3    666.0  core_clk
   g_acc[6].u_metric_acc.acc -> acc                48    48       99.2    666.0  core_clk
   g_acc[7].u_error_acc.acc -> acc                 48    48      100.9    666.0  core_clk
   g_acc[7].u_metric_acc.acc -> acc                48    48       65.1    666.0  core_clk
   u_total_error_acc.acc -> acc                    48    48       48.7    666.0  core_clk
   g_copy[0].u_hist_copy -> write_data            260    64       84.9    666.0  core_clk
   g_copy[1].u_hist_copy -> write_data            260    64       90.0    666.0  core_clk
   g_copy[2].u_hist_copy -> write_data            260    64       82.1    666.0  core_clk
   g_copy[3].u_hist_copy -> write_data            260    64      127.0    666.0  core_clk
   g_copy[4].u_hist_copy -> write_data            260    64       95.5    666.0  core_clk
   g_copy[5].u_hist_copy -> write_data            260    64       83.0    666.0  core_clk
   g_copy[6].u_hist_copy -> write_data            260    64       79.5    666.0  core_clk
   g_copy[7].u_hist_copy -> write_data            260    64       82.2    666.0  core_clk

   Every loop is timed over one 666 ps cycle in the path group of core_clk,
   so no set_false_path, set_multicycle_path or set_max_delay applies to it.

The worst accumulator loop, as the report gives it, in short:

.. code-block:: text

   Startpoint: u_total_error_acc.acc[1]$_SDFFE_PP0P_
   Endpoint: u_total_error_acc.acc[47]$_SDFFE_PP0P_
                           0.0    0.0   clock core_clk (rise edge)
                         373.7  373.7   clock network delay (propagated)
                                935.0   data arrival time
                         666.0  666.0   clock core_clk (rise edge)
                         322.9  988.9   clock network delay (propagated)
                         -21.0  967.9   clock uncertainty
                          38.6 1006.5   clock reconvergence pessimism
                         -22.8  983.6   library setup time
                               -935.0   data arrival time
                                 48.7   slack (MET)
