sim/models/ICGx1_ASAP7_75t_L.v
sim/models/fakeram7_64x256.v
rtl/mim_clock_gate.v
rtl/mim_lb_sram.v
rtl/mim_llr_capture.v
rtl/mim_line_buffer.v
tests/unit/mim_line_buffer_tb.sv
