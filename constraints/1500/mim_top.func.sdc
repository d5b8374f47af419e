# =============================================================================
# mim_top.func.sdc
# Functional mode constraints of the 1.5 GHz grade
# =============================================================================

# Times in ps, capacitance in fF

source [file join [file dirname [info script]] mim_top.period.sdc]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk     -period 4000         [get_ports pclk]

set_clock_uncertainty -setup 21  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: scan multiplexers select D and the clock gates follow ENA
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports, crossings and derates
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] mim_top.common.sdc]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The chains carry data only while scan_en is 1, which this mode excludes.
# The scan ports keep their budgets and are timed in the shift mode.
set_false_path -from [get_ports scan_in*]
# Scan outputs change in this mode but nothing samples them
set_false_path -to [get_ports scan_out*]
