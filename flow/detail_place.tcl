# ============================================================================
# detail_place.tcl : design repair, detailed placement and spares
# ============================================================================

source flow/common.tcl
source flow/settings/place.tcl

load_stage 6_stitch
read_layout_constraints
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A buffer at every port that switches, then slew, load and fanout, scan_en
# and the chain heads and tails included
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

legalize_cells $max_displacement

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source flow/spare_cells.tcl

global_connect
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 7_place
write_verilog $flow_dir/7_place.v
