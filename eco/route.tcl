# ============================================================================
# route.tcl : incremental routing of the band mask patch
# ============================================================================

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/clock_tree.tcl
source flow/settings/route.tcl

load_stage $::env(ECO_FROM) both
set ::clock_tree_built 1
read_layout_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill and global routes
# ----------------------------------------------------------------------------

# The patch left the nets whose pins changed without wires, and room around
# the new cells. Fill goes in first, so that the router sees every cell.
filler_placement -prefix eco12_fill_ $fill_cells
global_connect
check_placement -verbose

# Global routes for the nets without wires; the rest keep theirs
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $flow_dir/reports/$::env(ECO_TO)_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/$::env(ECO_TO)_antenna.rpt

global_connect
check_placement -verbose
check_macros
check_supplies

save_stage $::env(ECO_TO)
