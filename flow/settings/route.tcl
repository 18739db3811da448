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
