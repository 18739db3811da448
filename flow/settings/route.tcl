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

# The ECO repairs to these margins in the flow's own extraction, which is
# one nominal model without couplings. Against sign-off's maximum RC at the
# slow corner it read setup up to 0.56 ns better on the FFT stage 3 write
# paths, whose long wires run through the stack's channel; against minimum
# RC at the fast corner it read hold at most 0.03 ns better.
set routed_setup_margin  0.60
set routed_hold_margin   0.10

# Input ports must drive buffers only; this one is put back where repair
# leaves a port on logic
set port_buffer          sg13g2_buf_4
