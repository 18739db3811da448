# ============================================================================
# handoff.tcl : abstract, timing model, parasitics and constraints
# ============================================================================

source flow/common.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set handoff  $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# One mode and one corner a session, so that no view mixes the slow corner's
# clock to output into the fast one
read_corner_views_of $corner
read_db $flow_dir/12_final.odb

# Sign-off's own extraction of this corner, at maximum RC for slow,
# minimum RC for fast and nominal for typical, so that the views match what
# was signed off
set spef $::env(SPEF)
if {![file exists $spef]} {
  error "no parasitics for the $corner corner: $spef"
}

set ::clock_tree_built 1
set ::timing_view 1
read_constraints $constraints_dir/rxfe_$mode.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Constraints of each mode with the port delays as the tree sets them. The
# reference pin of each budget is the register nearest the mean arrival at
# the corner of the session, so every mode is written at the slow corner.
if {$corner eq "slow"} {
  write_sdc -map_hpins $handoff/rxfe_$mode.sdc
}

# In shift, scan_clk is applied at the core_clk and adc_clk pins as well,
# where it clocks the controllers' own flops. The model writer states every
# arc of a clock at one of its pins, which put the checks of those flops at
# the scan_clk pin and their hold 0.5 ns high at the slow corner. The model
# is therefore written with a clock at each pin, at scan_clk's uncertainty.
if {$mode eq "shift"} {
  clock_per_port 1.20 0.05
}

# Timing model of the mode at the corner, named for both
write_timing_model -library_name rxfe_${mode}_$corner $handoff/rxfe_${mode}_$corner.lib

# The abstract does not change with the corner
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef $handoff/rxfe.lef
}
