# =============================================================================
# mim_top.common.sdc
# Ports, clock crossings and derates of both grade modes
# =============================================================================

# Sourced by each mode file after its clocks and case analysis. Budgets are
# set against the mean clock arrival at the registers, so after clock tree
# synthesis the flow sets ::clock_tree_built to 1 and sources the mode again.

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set apb_ref  [at_mean_arrival pclk]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Slew at every pin of both trees, built to this limit at SS
set_max_transition -clock_path 60 [get_clocks {core_clk pclk}]

# -----------------------------------------------------------------------------
# core_clk interfaces
# -----------------------------------------------------------------------------

# LLR bus from the abutting demapper
set_input_delay  {*}$core_ref -max 285 [get_ports llr_*]
set_input_delay  {*}$core_ref -min 0   [get_ports llr_*]

# Corrected bits from the decoder across the spine
set_input_delay  {*}$core_ref -max 355 [get_ports cb_*]
set_input_delay  {*}$core_ref -min 0   [get_ports cb_*]

# Alarm and interval done
set_output_delay {*}$core_ref -max 320 [get_ports mon_*]
set_output_delay {*}$core_ref -min 0   [get_ports mon_*]

# -----------------------------------------------------------------------------
# pclk interface
# -----------------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_ref -max 1600 $apb_inputs
set_input_delay  {*}$apb_ref -min 0    $apb_inputs
set_output_delay {*}$apb_ref -max 1600 $apb_outputs
set_output_delay {*}$apb_ref -min 0    $apb_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 15 shift on core_clk and chain 16 on pclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_ref -max 1000 [get_ports $core_scan_in]
set_input_delay  {*}$core_ref -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_ref -max 1000 [get_ports $core_scan_out]
set_output_delay {*}$core_ref -min 0    [get_ports $core_scan_out]

set_input_delay  {*}$apb_ref  -max 1000 [get_ports {scan_in[16]}]
set_input_delay  {*}$apb_ref  -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$apb_ref  -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_ref  -min 0    [get_ports {scan_out[16]}]

# The enable reaches the flops of both clocks
set_input_delay  {*}$core_ref -max 1000 [get_ports scan_en]
set_input_delay  {*}$core_ref -min 0    [get_ports scan_en]
set_input_delay  {*}$apb_ref  -max 1000 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_ref  -min 0    -add_delay [get_ports scan_en]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# core_rst_n and presetn are asynchronous to both clocks and are read only by
# the first stage of their own synchronizer. Each wire is bounded to the
# functional core_clk period, the shorter of the two.
set core_reset_sync [get_pins u_core_rst_sync.sync_first*/D]
set apb_reset_sync  [get_pins u_apb_rst_sync.sync_first*/D]

# A zero delay on the receiving clock, so the exceptions below start from a
# timed input
set_input_delay {*}$core_ref 0 [get_ports core_rst_n]
set_input_delay {*}$apb_ref  0 [get_ports presetn]

# Asynchronous reset into its synchronizer, bounded in length
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $core_reset_sync
# The reset edge has no relation to core_clk, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# Asynchronous reset into its synchronizer, bounded in length
set_max_delay -ignore_clock_latency $core_period -from [get_ports presetn] -to $apb_reset_sync
# The reset edge has no relation to pclk, so it has no hold check
set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync

# -----------------------------------------------------------------------------
# APB crossing
# -----------------------------------------------------------------------------

# Every signal between the two clocks is one of these nets. The request, the
# acknowledge and core_in_reset enter two-stage synchronizers. The address,
# data, strobe and response fields are held stable while the synchronized
# handshake qualifies them. Each path is bounded to the functional core_clk
# period, so a field settles within one cycle of either clock.
set to_core [get_nets {xfer_req xfer_write xfer_addr[*] xfer_wdata[*] xfer_strb[*]}]
set to_apb  [get_nets {xfer_ack core_in_reset xfer_rdata[*] xfer_err}]

# Request and held request fields, bounded in length
set_max_delay -ignore_clock_latency $core_period -through $to_core -to [get_clocks core_clk]
# The clocks are asynchronous, so these paths have no hold check
set_false_path -hold -through $to_core -to [get_clocks core_clk]

# Acknowledge, core reset flag and held response, bounded in length
set_max_delay -ignore_clock_latency $core_period -through $to_apb -to [get_clocks pclk]
# The clocks are asynchronous, so these paths have no hold check
set_false_path -hold -through $to_apb -to [get_clocks pclk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

# On-chip variation of 5% on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have typical views only, so they carry 10% at every corner
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
