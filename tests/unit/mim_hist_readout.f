rtl/mim_clock_gate.v
rtl/mim_hist_sram.v
rtl/mim_hist_copy.v
rtl/mim_hist_readout.v
sim/models/ICGx1_ASAP7_75t_L.v
sim/models/fakeregfile_128x64.v
tests/unit/mim_hist_readout_tb.sv
