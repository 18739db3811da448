# ============================================================================
# check_mode.tcl : one mode's constraints checked on a stage
# ============================================================================

source flow/common.tcl

load_stage $::env(STAGE)
read_constraints $constraints_dir/rxfe_$::env(MODE).sdc
check_constrained
