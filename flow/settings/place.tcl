# ============================================================================
# place.tcl : placement and repair settings
# ============================================================================

# Signals route on Metal2 to Metal5; Metal1 holds the cells' pins and rails
set signal_layers        Metal2-Metal5

# Global placement
set place_density        0.60

# Detailed placement
set max_displacement     {60 20}

# Repairs keep this share of every slew and capacitance limit in hand, in
# percent, for the sign-off extraction at maximum RC
set limit_margin         20
