tests/models/sg13g2_slgcp_1.v
tests/models/sg13g2_mux2_2.v
rtl/rxfe_sync_cell.sv
rtl/rxfe_clock_gate.sv
rtl/rxfe_clock_mux.sv
rtl/rxfe_occ.sv
tests/occ/occ_tb.sv
