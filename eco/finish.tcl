# ============================================================================
# finish.tcl : final database, DEF and netlist of the ECO
# ============================================================================

source flow/common.tcl
source flow/settings/route.tcl

load_stage $::env(ECO_FROM)

global_connect
check_placement -verbose
check_macros
check_supplies

save_stage $::env(ECO_TO)

# The netlist leaves out fill cells and antenna diodes, which have no logic
set physical_cells [concat $fill_cells $antenna_diode]
write_verilog -remove_cells [lmap cell $physical_cells { get_lib_cells */$cell }] $flow_dir/$::env(ECO_TO).v
