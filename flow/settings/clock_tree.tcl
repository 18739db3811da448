# ============================================================================
# clock_tree.tcl : clock controllers, trunks and leaf tree settings
# ============================================================================

# ----------------------------------------------------------------------------
# Controllers
# ----------------------------------------------------------------------------

# Each domain's controller cells, the cell whose output roots the domain's
# tree, and the block clock pins that feed it. Every controller is placed at
# the centroid of the register and SRAM clock pins behind it, and the FFT and
# detector gate stands beside the core controller at the root of its branch.
set controllers {
  core {cells {u_occ_core.* u_fft_gate.*} root u_occ_core.u_mode_mux.u_cell pins {core_clk scan_clk}}
  adc  {cells {u_occ_adc.*}               root u_occ_adc.u_mode_mux.u_cell  pins {adc_clk scan_clk}}
  cfg  {cells {u_cfg_mux.*}               root u_cfg_mux.u_cell             pins {cfg_clk scan_clk}}
}

# Clock gates inside a domain's tree, each a root of branches of its own
set gated_domain           core
set gated_roots            {u_fft_gate.u_cell}

# Controller cells are spread over this many rows around their place
set controller_rows        3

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
