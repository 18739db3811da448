# ============================================================================
# clock_tree.tcl : clock controllers, gates, trunks and leaf settings
# ============================================================================

# ----------------------------------------------------------------------------
# Controllers
# ----------------------------------------------------------------------------

# Each domain's controller cells, the cell whose output roots the domain's
# tree, and the block clock pins that feed it. Every controller is placed at
# the centroid of the register and SRAM clock pins behind it.
set controllers {
  core {cells {u_occ_core.*} root u_occ_core.u_mode_mux.u_cell pins {core_clk scan_clk}}
  adc  {cells {u_occ_adc.*}  root u_occ_adc.u_mode_mux.u_cell  pins {adc_clk scan_clk}}
  cfg  {cells {u_cfg_mux.*}  root u_cfg_mux.u_cell             pins {cfg_clk scan_clk}}
}

# Clock gates inside a domain's tree. Each takes its domain's root clock,
# stands beside that controller and roots branches of its own.
set gated_roots            {u_fft_gate.u_cell *u_bank_gate.u_cell}

# Controller cells and their gates fill at least this many rows around their
# place, and more once the rows grow longer than the block is tall
set controller_rows        3

# A root drives its root buffer, the gates named here, and this many more
# gates, those with the most sinks. Every other gate hangs two feed buffers
# below it, eight gates to a feed, so that the root's load stays light. The
# FFT and detector gate spans the strip, so its branches are the latest of
# the core domain and it stays on the root.
set root_gates             {u_fft_gate.u_cell}
set gates_on_root          1
set gate_feed_buffer       sg13g2_buf_8

# A gate whose sinks lie in one band within this distance is its own tap, so
# the buffer beside it drives the leaf tree
set gate_tap_reach         200.0

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Large buffers on Metal4 and Metal5 at twice the width and spacing, so that
# a trunk across the strip costs little more than its buffers
set trunk_buffer           sg13g2_buf_16
set trunk_spacing         1250.0
set trunk_layers           Metal4-Metal5
set trunk_width            {Metal4:Metal5 *2}
set trunk_clearance        {Metal4:Metal5 *2}

# Trunk buffers stay in the logic band, below the macro row
set trunk_top              560.0

# Sinks behind a root are cut into bands of about this width along the strip,
# each fed at its centroid by a trunk of its own
set sink_band_width        400.0

# Delay of one more trunk buffer at a tap, as global routes give it, by which
# early branches are brought up to the domain's latest
set balance_stage_delay    0.105

# Early branches are brought up to this much ahead of the domain's latest.
# Global routes put the latest tap of a gated core tree 0.2 ns later than
# extraction did, so branches padded right up to it came out after it.
set balance_margin         0.10

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too
set leaf_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster_size      8
set leaf_max_skew          0.20

# Register clock pins must see no more than 150 ps at the typical corner,
# which is about this at the slow corner that the tree is built for
set leaf_max_slew          0.12

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Bypass mux of every reset synchronizer. The gates that join two of these
# resets are found behind them, and each root gets a tree of its own.
set reset_synchronizers    {u_*_rst*.u_bypass}

# Under each reset tap, buffers of at most eight loads, the smaller one at the
# reset pins and the larger one in the levels above
set reset_leaf_buffer      sg13g2_buf_4
set reset_tree_buffer      sg13g2_buf_8

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en takes a planned tree as the resets do, with the gates' test
# enables among its loads and the same buffers under each tap
set scan_en_leaf_buffer    sg13g2_buf_4
set scan_en_tree_buffer    sg13g2_buf_8

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

# Pin of each controller that takes scan_clk. In shift, every port is timed
# against the mean scan_clk arrival of all port registers, so trunk buffers
# at these pins bring each domain's mean to within a buffer delay of the
# latest domain's.
set scan_inputs {
  core u_occ_core.u_scan_mux.u_cell/A1
  adc  u_occ_adc.u_scan_mux.u_cell/A1
  cfg  u_cfg_mux.u_cell/A1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# SRAM data inputs ask about 1 ns of hold at the slow corner, and a margin
# of 0.1 ns covers the change from estimated to extracted wires
set hold_margin            0.10
set setup_margin           0.05
