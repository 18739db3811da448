# ============================================================================
# scan.tcl : scan flops, chains and their domains
# ============================================================================

# Scan twin of every flop that synthesis may use
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The clock controllers' own flops stay plain and on no chain
set unscanned {u_occ_core.* u_occ_adc.*}

# Clock domains by the instance that drives their clock tree, and the scan
# ports of their chains
set clock_roots {
  core u_occ_core.*
  adc  u_occ_adc.*
  cfg  u_cfg_mux.*
}
set chain_ports {
  core {0 1 2 3 4 5}
  adc  {6}
  cfg  {7}
}

# First stage of each synchronizer, which a chain must follow with the
# synchronizer's own second stage
set synchronizer_first *.meta*
