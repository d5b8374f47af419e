rtl/mim_sync.v
rtl/mim_apb_slave.v
rtl/mim_apb_bridge.v
tests/unit/mim_apb_tb.sv
