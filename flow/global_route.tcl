# ============================================================================
# global_route.tcl : global routing, congestion and timing repair
# ============================================================================

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/clock_tree.tcl
source flow/settings/route.tcl

load_stage 8_clock_tree both
set ::clock_tree_built 1
read_layout_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $flow_dir/reports/9_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_cells $max_displacement
check_placement -verbose

# Routes of the cells that repair moved or added
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 9_global_route
