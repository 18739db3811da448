# ============================================================================
# finish.tcl : final database, DEF and netlist
# ============================================================================

source flow/common.tcl

load_stage 11_eco

global_connect
check_placement -verbose
check_macros
check_supplies

save_stage 12_final

# The netlist leaves out fill cells and antenna diodes, which have no logic
source flow/settings/route.tcl
set physical_cells [concat $fill_cells $antenna_diode]
write_verilog -remove_cells [lmap cell $physical_cells { get_lib_cells */$cell }] $flow_dir/12_final.v
