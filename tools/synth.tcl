# ============================================================================
# synth.tcl : gatesyn synthesis of rxfe at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {1024x64 1024x32 512x32 256x32 64x64}

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The views that layout reads: technology and cells from the kit's flow
# platform, SRAMs from the kit
proc kit_view {kind file} {
  global kit platform
  if {[string match RM_* $file]} {
    return $kit/sg13g2_sram/$kind/$file
  }
  return $platform/$kind/$file
}

# Cells first, since the first library sets the units
read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach size $macros {
  read_liberty [kit_view lib RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib]
}

# Wires from the kit's layers, not the library's wire load model
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach size $macros {
  read_lef [kit_view lef RM_IHPSG13_1P_${size}_c2_bm_bist.lef]
}

# Scan flops are swapped in after the floorplan, delay cells are left to hold
# repair, and clock gates, latches and three-state cells come only from RTL
# instances. dfrbp_2 is left out as in the kit's own flow.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, number and polarity, so that checks which pair
# registers with the RTL can follow the netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rxfe {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/rxfe.v

# Cell count
set instances [get_cells *]
set macro_count 0
set flop_count 0
foreach cell $instances {
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master]} { incr macro_count }
  if {[string match sg13g2_dfrbp* $master]} { incr flop_count }
}
puts "Cell count: [expr {[llength $instances] - $macro_count}] cells, $flop_count flops, $macro_count macros"
