# ============================================================================
# route.tcl : global and detailed routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks kept back from global routing. Metal2 carries
# most pin access and is kept light so that detailed routing stays quick;
# Metal5 also holds the row straps and the clock trunks.
set layer_adjustments {
  Metal2 0.30
  Metal3 0.15
  Metal4 0.05
  Metal5 0.05
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_bottom_layer   Metal1
set route_top_layer      Metal5

# Antenna repair keeps this margin below the kit's ratios
set antenna_margin       30
set antenna_diode        sg13g2_antennanp

# Plain fill cells only: the kit's decap cells break rule M1.b
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The ECO times the kit's nominal extraction at each corner with these
# capacitance scales, as make parasitics-calibrate derives them. They are
# sign-off's maximum and minimum RC (1.12 and 0.88) times the 0.986 that
# sign-off's nominal extraction gives over the flow's on nets of 20 fF or
# more, measured on the release 1.0 layout (commit 650cb36).
set extraction_scales    {slow 1.104 fast 0.868}

# Each margin is the largest amount by which the ECO's timing read more
# slack than sign-off's parasitics over the worst 1,000 endpoints of every
# mode, routed and final, of that layout (0.026 ns setup, 0.041 ns hold),
# plus a guard of 0.03 ns, rounded up.
set routed_setup_margin  0.06
set routed_hold_margin   0.08

# Input ports must drive buffers only; this one is put back where repair
# leaves a port on logic
set port_buffer          sg13g2_buf_4
