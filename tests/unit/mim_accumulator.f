sim/models/ICGx1_ASAP7_75t_L.v
rtl/mim_clock_gate.v
rtl/mim_accumulator.v
tests/unit/mim_accumulator_tb.sv
