# ============================================================================
# grid.tcl : power grid layers, widths and pitches
# ============================================================================

# Cell rails on Metal1 under every row boundary
set rail_layer          Metal1
set rail_width          0.44

# Horizontal Metal5 straps over the rows, tied to the TopMetal1 straps
set row_strap_layer     Metal5
set row_strap_width     1.80
set row_strap_pitch    37.80
set row_strap_offset    9.45

# Horizontal Metal5 straps across each SRAM, over its Metal4 supply pins
set sram_strap_layer    Metal5
set sram_strap_width    1.80
set sram_strap_pitch   20.00
set sram_strap_offset   5.00

# Vertical TopMetal1 straps, which are the block's supply pins
set pin_strap_layer     TopMetal1
set pin_strap_width     3.00
set pin_strap_pitch    75.60
set pin_strap_offset   20.00

# Rail via stacks this far below an SRAM pin edge are redrawn narrow, each
# this far from every pin that reaches the edge: Metal2 spacing and a half
# wire to spare
set pin_edge_clearance    2.0
set pin_access_clearance  0.3
