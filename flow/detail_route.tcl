# ============================================================================
# detail_route.tcl : fill, detailed routing and antenna repair
# ============================================================================

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/clock_tree.tcl
source flow/settings/route.tcl

load_stage 9_global_route both
set ::clock_tree_built 1
read_layout_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers

file mkdir $flow_dir/reports
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global routes and antennas
# ----------------------------------------------------------------------------

# The database keeps no global routes, so they are made again for the guides
global_route -congestion_report_file $flow_dir/reports/10_route_congestion.rpt

repair_antennas $antenna_diode -ratio_margin $antenna_margin
legalize_cells $max_displacement
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, so the router sees every cell
filler_placement $fill_cells
global_connect
check_placement -verbose

global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $flow_dir/reports/10_route_drc.rpt -verbose 1

check_antennas -report_file $flow_dir/reports/10_route_antenna.rpt

global_connect
check_macros
check_supplies

save_stage 10_route
write_verilog $flow_dir/10_route.v
