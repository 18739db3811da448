tests/occ_gate/occ_gate_tb.sv
