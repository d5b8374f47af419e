rtl/mim_regs.v
tests/unit/mim_regs_tb.sv
