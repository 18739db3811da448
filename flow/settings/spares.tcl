# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

# Every spare cell's name starts with the prefix
set spare_prefix        spare_

# Logic cells of every group, by kind
set spare_logic {
  mux2_a  sg13g2_mux2_1
  mux2_b  sg13g2_mux2_1
  a21o    sg13g2_a21o_1
  a22oi   sg13g2_a22oi_1
  nor2b   sg13g2_nor2b_1
  and2    sg13g2_and2_1
  xnor2   sg13g2_xnor2_1
  nand2   sg13g2_nand2_1
  inv     sg13g2_inv_1
  buf     sg13g2_buf_4
  delay   sg13g2_dlygate4sd3_1
}

# One scan flop for each clock domain with a flop within reach of the node
set spare_flop          sg13g2_sdfrbp_1
set spare_tie           sg13g2_tielo
set spare_tie_loads     8

# Nodes at the centres of a grid of cells over the core. A cell's corner is
# 99 + 66 um from its node, which leaves 35 um of the reach to the snap onto
# a free row and to the group's own length.
set spare_columns       19
set spare_rows          7
set spare_reach         200.0

# A node whose nearest free row lies farther than this is left out, and so
# is one that lands this close to a group already placed
set spare_snap_limit    75.0
