# ============================================================================
# settings.tcl : band mask ECO placement and tree settings
# ============================================================================

# Fill cells are taken out this far around each new cell's target, in um
set free_window_x   8.0
set free_window_y   4.0

# Nets with more loads than this do not pull a new cell towards them
set fanout_for_place 12

# Loads that a clock, reset or scan enable leaf may carry
set leaf_loads       8

# Longest chain of a domain against its shortest, as the scan check allows
set chain_spread     2

# Delay cell ahead of each new flop's scan input
set scan_hold_cell   sg13g2_dlygate4sd3_1

# Delay cell of the routed hold repair, and the setup slack that an
# endpoint must keep to take one, in ns
set hold_cell        sg13g2_dlygate4sd3_1
set hold_setup_floor 2.0
