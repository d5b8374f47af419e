.. ===========================================================================
.. loops.rst
.. Loop timing report of the accumulators and histogram copies
.. ===========================================================================

======================================================
loops: accumulator and histogram loop timing, route-04
======================================================

The report below was written by ``make loops`` (``flow/loops.tcl``) on the
routed layout of run route-04 (commit 4907f70), with the parasitics
extracted from that layout. Run route-03 (commit fc09c74) gave the same
report, line for line. It times setup at SS (0.63 V, 100 C) with 5% OCV
on cells and nets. Each 48-bit accumulator is timed from its register back
to itself through the adder and the restart select, and each histogram copy
from its read-data, forwarding and write registers to the write-data
register through the 4:1 forwarding select and the saturating increment.
Every loop meets the 709 ps cycle, the worst by 49.7 ps, and none of these
paths carries a timing exception.

The report's table and its worst path are given below as written.

.. code-block:: text

   Loop timing of mim_top: setup at SS (0.63 V, 100 C) with 5% OCV on cells
   and nets, on the routed layout with extracted parasitics.

   loop                                          from    to   slack_ps cycle_ps  group
   g_acc[0].u_error_acc.acc -> acc                 48    48       90.1    709.0  core_clk
   g_acc[0].u_metric_acc.acc -> acc                48    48       90.4    709.0  core_clk
   g_acc[1].u_error_acc.acc -> acc                 48    48       68.4    709.0  core_clk
   g_acc[1].u_metric_acc.acc -> acc                48    48       97.2    709.0  core_clk
   g_acc[2].u_error_acc.acc -> acc                 48    48       72.1    709.0  core_clk
   g_acc[2].u_metric_acc.acc -> acc                48    48       85.9    709.0  core_clk
   g_acc[3].u_error_acc.acc -> acc                 48    48      100.6    709.0  core_clk
   g_acc[3].u_metric_acc.acc -> acc                48    48      110.3    709.0  core_clk
   g_acc[4].u_error_acc.acc -> acc                 48    48       67.6    709.0  core_clk
   g_acc[4].u_metric_acc.acc -> acc                48    48       73.1    709.0  core_clk
   g_acc[5].u_error_acc.acc -> acc                 48    48       80.9    709.0  core_clk
   g_acc[5].u_metric_acc.acc -> acc                48    48       86.1    709.0  core_clk
   g_acc[6].u_error_acc.acc -> acc                 48    48       98.6    709.0  core_clk
   g_acc[6].u_metric_acc.acc -> acc                48    48       73.1    709.0  core_clk
   g_acc[7].u_error_acc.acc -> acc                 48    48       84.0    709.0  core_clk
   g_acc[7].u_metric_acc.acc -> acc                48    48       81.7    709.0  core_clk
   u_total_error_acc.acc -> acc                    48    48       49.7    709.0  core_clk
   g_copy[0].u_hist_copy -> write_data            260    64       85.4    709.0  core_clk
   g_copy[1].u_hist_copy -> write_data            260    64      114.2    709.0  core_clk
   g_copy[2].u_hist_copy -> write_data            260    64       93.8    709.0  core_clk
   g_copy[3].u_hist_copy -> write_data            260    64       91.2    709.0  core_clk
   g_copy[4].u_hist_copy -> write_data            260    64      101.2    709.0  core_clk
   g_copy[5].u_hist_copy -> write_data            260    64       95.6    709.0  core_clk
   g_copy[6].u_hist_copy -> write_data            260    64       80.0    709.0  core_clk
   g_copy[7].u_hist_copy -> write_data            260    64       92.9    709.0  core_clk

   Every loop is timed over one 709 ps cycle in the path group of core_clk,
   so no set_false_path, set_multicycle_path or set_max_delay applies to it.

   Startpoint: u_total_error_acc.acc[1]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_total_error_acc.acc[29]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Corner: slow

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock core_clk (rise edge)
                         403.9  403.9   clock network delay (propagated)
                   35.0    0.0  403.9 ^ u_total_error_acc.acc[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2   29.4   67.4  471.3 v u_total_error_acc.acc[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        5    5.4   61.0   34.7  506.0 ^ rebuffer3399/Y (INVx1_ASAP7_75t_SL)
        1    1.8   69.5   84.8  590.8 v _130857_/SN (FAx1_ASAP7_75t_L)
        1    1.8   80.1   48.4  639.2 ^ _131831_/CON (FAx1_ASAP7_75t_L)
        1    1.8   58.7   37.1  676.3 v _140155_/CON (FAx1_ASAP7_75t_L)
        1    0.5   49.3   23.1  699.4 ^ _140155_/SN (FAx1_ASAP7_75t_L)
        1    1.8   34.8   26.9  726.3 v _140156_/Y (INVxp67_ASAP7_75t_L)
        1    0.6   58.3   29.0  755.2 ^ _147655_/CON (FAx1_ASAP7_75t_L)
        3    1.6   33.3   20.8  776.0 v _147656_/Y (INVxp67_ASAP7_75t_SL)
        4    2.9   30.7   41.3  817.3 v _148048_/Y (AO21x1_ASAP7_75t_L)
        5    3.6   81.2   41.0  858.3 ^ _148052_/Y (AOI21xp5_ASAP7_75t_SL)
        5    8.0   51.1   50.2  908.5 ^ _148070_/Y (OA33x2_ASAP7_75t_SL)
        4    2.2   34.5   27.0  935.6 v _148086_/Y (NOR2x1_ASAP7_75t_SL)
        2    1.4   13.1   27.5  963.0 v _148101_/Y (AND2x2_ASAP7_75t_SL)
        1    0.6   10.8    8.4  971.4 ^ _148102_/Y (INVx1_ASAP7_75t_SL)
        1    0.6   21.1   33.3 1004.7 ^ _148167_/Y (AO331x1_ASAP7_75t_L)
                   21.1    0.0 1004.7 ^ u_total_error_acc.acc[29]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                               1004.7   data arrival time

                         709.0  709.0   clock core_clk (rise edge)
                         354.4 1063.4   clock network delay (propagated)
                         -21.0 1042.4   clock uncertainty
                          35.8 1078.2   clock reconvergence pessimism
                               1078.2 ^ u_total_error_acc.acc[29]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -23.8 1054.4   library setup time
                               1054.4   data required time
   -------------------------------------------------------------------------
                               1054.4   data required time
                               -1004.7   data arrival time
   -------------------------------------------------------------------------
                                 49.7   slack (MET)
