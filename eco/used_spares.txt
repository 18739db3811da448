# ============================================================================
# used_spares.txt : spare cells wired in by the ECOs
# ============================================================================
spare_17_2_xnor2
spare_17_3_xnor2
spare_17_2_inv
spare_17_2_mux2_a
spare_17_2_nand2
spare_17_2_a21o
spare_17_3_a21o
spare_17_2_nor2b
spare_17_2_flop_core
spare_17_3_and2
spare_17_3_inv
spare_17_3_nand2
spare_16_3_inv
spare_16_3_nand2
