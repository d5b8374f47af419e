rtl/mim_level_sum.v
tests/unit/mim_level_sum_tb.sv
