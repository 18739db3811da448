# ============================================================================
# settings.tcl : blanking ECO routing settings
# ============================================================================

# Layers that the changed nets' new wires may use. Metal5, Via4, TopVia1
# and TopMetal1 stay as release 1.3 built them.
set eco_route_layers  {Metal1 Metal2 Metal3 Metal4}
set eco_signal_layers Metal1-Metal4
