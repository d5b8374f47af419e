.. ===========================================================================
.. loops.rst
.. Loop timing report of the accumulators and histogram copies
.. ===========================================================================

======================================================
loops: accumulator and histogram loop timing, route-06
======================================================

The report below was written by ``make loops`` (``flow/loops.tcl``) on the
routed layout of run route-06 (commit c3b2d8f), the final layout, with the
parasitics extracted from that layout. It times setup at SS (0.63 V,
100 C) with 5% OCV on cells and nets. Each 48-bit accumulator is timed from its register back
to itself through the adder and the restart select, and each histogram copy
from its read-data, forwarding and write registers to the write-data
register through the 4:1 forwarding select and the saturating increment.
Every loop meets the 709 ps cycle, the worst by 69.1 ps, and none of these
paths carries a timing exception.

The report's table and its worst path are given below as written.

.. code-block:: text

   Loop timing of mim_top: setup at SS (0.63 V, 100 C) with 5% OCV on cells
   and nets, on the routed layout with extracted parasitics.

   loop                                          from    to   slack_ps cycle_ps  group
   g_acc[0].u_error_acc.acc -> acc                 48    48      106.9    709.0  core_clk
   g_acc[0].u_metric_acc.acc -> acc                48    48       85.4    709.0  core_clk
   g_acc[1].u_error_acc.acc -> acc                 48    48       69.1    709.0  core_clk
   g_acc[1].u_metric_acc.acc -> acc                48    48       92.9    709.0  core_clk
   g_acc[2].u_error_acc.acc -> acc                 48    48       94.2    709.0  core_clk
   g_acc[2].u_metric_acc.acc -> acc                48    48       98.5    709.0  core_clk
   g_acc[3].u_error_acc.acc -> acc                 48    48      112.2    709.0  core_clk
   g_acc[3].u_metric_acc.acc -> acc                48    48      143.0    709.0  core_clk
   g_acc[4].u_error_acc.acc -> acc                 48    48       90.6    709.0  core_clk
   g_acc[4].u_metric_acc.acc -> acc                48    48      110.9    709.0  core_clk
   g_acc[5].u_error_acc.acc -> acc                 48    48       88.7    709.0  core_clk
   g_acc[5].u_metric_acc.acc -> acc                48    48      110.0    709.0  core_clk
   g_acc[6].u_error_acc.acc -> acc                 48    48      108.9    709.0  core_clk
   g_acc[6].u_metric_acc.acc -> acc                48    48       85.3    709.0  core_clk
   g_acc[7].u_error_acc.acc -> acc                 48    48      107.2    709.0  core_clk
   g_acc[7].u_metric_acc.acc -> acc                48    48       86.5    709.0  core_clk
   u_total_error_acc.acc -> acc                    48    48       69.4    709.0  core_clk
   g_copy[0].u_hist_copy -> write_data            260    64       84.9    709.0  core_clk
   g_copy[1].u_hist_copy -> write_data            260    64       97.0    709.0  core_clk
   g_copy[2].u_hist_copy -> write_data            260    64       92.9    709.0  core_clk
   g_copy[3].u_hist_copy -> write_data            260    64       94.3    709.0  core_clk
   g_copy[4].u_hist_copy -> write_data            260    64       96.2    709.0  core_clk
   g_copy[5].u_hist_copy -> write_data            260    64       88.9    709.0  core_clk
   g_copy[6].u_hist_copy -> write_data            260    64       92.9    709.0  core_clk
   g_copy[7].u_hist_copy -> write_data            260    64       76.8    709.0  core_clk

   Every loop is timed over one 709 ps cycle in the path group of core_clk,
   so no set_false_path, set_multicycle_path or set_max_delay applies to it.

   Startpoint: g_acc[1].u_error_acc.acc[0]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_acc[1].u_error_acc.acc[47]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Corner: slow

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock core_clk (rise edge)
                         422.2  422.2   clock network delay (propagated)
                   39.0    0.0  422.2 ^ g_acc[1].u_error_acc.acc[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.8   35.2   72.7  494.9 v g_acc[1].u_error_acc.acc[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        2    3.1   20.4   30.3  525.3 v _118488_/Y (OR2x2_ASAP7_75t_SL)
        1    1.5   65.3   35.4  560.7 ^ _118489_/CON (FAx1_ASAP7_75t_L)
        1    0.7   39.5   28.8  589.5 v _138805_/CON (FAx1_ASAP7_75t_L)
        2    1.5   26.8   18.3  607.8 ^ _138806_/Y (INVx1_ASAP7_75t_SL)
        3    2.1   33.9   19.1  626.9 v _139786_/Y (NAND2xp5_ASAP7_75t_SL)
        2    1.4   15.2   21.5  648.4 v _139789_/Y (AND3x1_ASAP7_75t_SL)
        3    1.9   29.5   43.2  691.6 v _139798_/Y (OR5x1_ASAP7_75t_SL)
        4    4.1   24.3   31.5  723.0 v _139800_/Y (OR2x2_ASAP7_75t_SL)
        4    3.7   36.2   42.4  765.4 v _139804_/Y (OR3x1_ASAP7_75t_SL)
        4    3.0   35.3   48.3  813.7 v _139840_/Y (OR4x1_ASAP7_75t_SL)
        5    3.6   38.6   51.0  864.6 v _139853_/Y (OR4x1_ASAP7_75t_SL)
        5    5.2   51.3   57.6  922.3 v _139862_/Y (OR4x1_ASAP7_75t_SL)
        3    1.6   24.1   45.5  967.8 v _139868_/Y (OR4x1_ASAP7_75t_SL)
        1    0.5   16.2   11.7  979.4 ^ _139869_/Y (INVxp67_ASAP7_75t_SL)
        1    0.6   20.3   25.7 1005.1 ^ _144498_/Y (AO331x1_ASAP7_75t_SL)
                   20.3    0.0 1005.1 ^ g_acc[1].u_error_acc.acc[47]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                               1005.1   data arrival time

                         709.0  709.0   clock core_clk (rise edge)
                         363.8 1072.8   clock network delay (propagated)
                         -21.0 1051.8   clock uncertainty
                          45.9 1097.7   clock reconvergence pessimism
                               1097.7 ^ g_acc[1].u_error_acc.acc[47]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -23.5 1074.2   library setup time
                               1074.2   data required time
   -------------------------------------------------------------------------
                               1074.2   data required time
                               -1005.1   data arrival time
   -------------------------------------------------------------------------
                                 69.1   slack (MET)


   Startpoint: g_copy[7].u_hist_copy.fetch_select[1]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_copy[7].u_hist_copy.write_data[59]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Corner: slow

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock core_clk (rise edge)
                         436.0  436.0   clock network delay (propagated)
                   39.8    0.0  436.0 ^ g_copy[7].u_hist_copy.fetch_select[1]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
       27   19.1   97.9   99.9  535.9 v g_copy[7].u_hist_copy.fetch_select[1]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
       40   27.8   80.1   68.1  604.0 v rebuffer1345/Y (BUFx3_ASAP7_75t_SL)
        2    1.9   32.0   79.8  683.8 v _125128_/Y (OA331x1_ASAP7_75t_L)
        3    1.8   36.6   21.6  705.4 ^ _125129_/Y (NOR2xp67_ASAP7_75t_SL)
        3    1.8   27.8   35.4  740.7 ^ _125154_/Y (AND4x1_ASAP7_75t_SL)
        2    1.2   25.0   13.9  754.6 v _125155_/Y (NAND2xp5_ASAP7_75t_SL)
        4    2.6   27.9   37.1  791.7 v _125156_/Y (OR3x1_ASAP7_75t_SL)
        2    1.1   17.7   30.8  822.5 v _125198_/Y (OR3x1_ASAP7_75t_SL)
        4    2.6   18.1   26.7  849.3 v _125199_/Y (OR2x2_ASAP7_75t_SL)
        5    3.4   20.5   28.6  877.9 v _125201_/Y (OR2x2_ASAP7_75t_SL)
        3    2.1   24.3   34.5  912.4 v _125206_/Y (OR3x1_ASAP7_75t_SL)
        3    1.7   24.0   16.5  928.8 ^ _125207_/Y (INVx1_ASAP7_75t_SL)
        2    1.3   25.5   32.3  961.2 ^ _125262_/Y (AND4x1_ASAP7_75t_SL)
        2    1.1   15.4   10.6  971.8 v _125263_/Y (INVx1_ASAP7_75t_SL)
        1    0.6   12.0   27.5  999.3 v _125266_/Y (OA21x2_ASAP7_75t_L)
        1    0.6   22.9   16.2 1015.5 ^ _125267_/Y (AOI21xp5_ASAP7_75t_L)
                   22.9    0.0 1015.5 ^ g_copy[7].u_hist_copy.write_data[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1015.5   data arrival time

                         709.0  709.0   clock core_clk (rise edge)
                         374.9 1083.9   clock network delay (propagated)
                         -21.0 1062.9   clock uncertainty
                          53.2 1116.1   clock reconvergence pessimism
                               1116.1 ^ g_copy[7].u_hist_copy.write_data[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -23.8 1092.3   library setup time
                               1092.3   data required time
   -------------------------------------------------------------------------
                               1092.3   data required time
                               -1015.5   data arrival time
   -------------------------------------------------------------------------
                                 76.8   slack (MET)
