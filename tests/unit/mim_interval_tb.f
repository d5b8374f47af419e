rtl/mim_interval.v
rtl/mim_clock_gate.v
sim/models/ICGx1_ASAP7_75t_L.v
tests/unit/mim_interval_tb.sv
