rtl/mim_burst.v
tests/unit/mim_burst_tb.sv
