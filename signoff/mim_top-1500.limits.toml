# -----------------------------------------------------------------------------
# mim_top-1500.limits.toml
# Sign-off limits of the 1.5 GHz speed grade
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full-rate access, the 1.41 GHz figures scaled to 1.5 GHz
[power]
macro_mw.fakeram7_64x256    = 3.73
macro_mw.fakeregfile_128x64 = 1.28

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.120]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The neighbours' delays are those of the 1.41 GHz grade
[[timing.port]]
name     = "llr_*"
modes    = ["func"]
input_ns = [0.0, 0.285]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name     = "cb_*"
modes    = ["func"]
input_ns = [0.0, 0.355]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name      = "mon_*"
modes     = ["func"]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Tester interface at 200 MHz
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_symbols_per_cycle"
min    = 16

# The outline of the 1.41 GHz grade, so that the chip takes either
[[goal]]
figure = "die_area_um2"
max    = 43520
