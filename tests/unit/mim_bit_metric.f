rtl/mim_bit_metric.v
tests/unit/mim_bit_metric_tb.sv
