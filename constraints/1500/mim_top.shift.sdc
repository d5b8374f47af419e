# =============================================================================
# mim_top.shift.sdc
# Scan shift mode constraints of the 1.5 GHz grade
# =============================================================================

# Times in ps, capacitance in fF

source [file join [file dirname [info script]] mim_top.period.sdc]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clocks shift at 200 MHz from separate tester pins
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name pclk     -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 21  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift: every flop loads SI, the clock gates are open and the SRAMs idle
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports, crossings and derates
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] mim_top.common.sdc]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------

# Functional inputs hold no data while the chains shift. Their budgets are
# timed in the functional mode.
set_false_path -from [get_ports -filter "direction == input" {llr_* cb_* apb_*}]
# Functional outputs are not sampled while the chains shift
set_false_path -to [get_ports -filter "direction == output" {mon_* apb_*}]
