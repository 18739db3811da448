tests/reset/reset_tb.sv
