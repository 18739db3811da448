tests/scan/scan_tb.sv
