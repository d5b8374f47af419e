rtl/mim_cb_capture.v
tests/unit/mim_cb_capture_tb.sv
