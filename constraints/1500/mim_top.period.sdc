# =============================================================================
# mim_top.period.sdc
# core_clk period of the 1.5 GHz grade
# =============================================================================

# Times in ps. The functional clock and every crossing bound read this value.
set core_period 666
