# ============================================================================
# write_sdf.tcl : routed delays of one corner as SDF
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set spef   $::env(SPEF)
set sdf    $::env(SDF)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_view fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty [kit_view lib $cell_view]
foreach size $sram_kind {
  read_liberty [kit_view lib RM_IHPSG13_1P_${size}_c2_bm_bist_${sram_view}.lib]
}
read_db $flow_dir/12_final.odb

if {![file exists $spef]} {
  error "no parasitics for the $corner corner: $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The capture mode gives the port drivers, loads and derates. Its case
# analysis is taken off again, because the bench runs every mode on one SDF
# and an arc behind a constant pin would otherwise be written without delay.
set ::clock_tree_built 1
read_constraints $constraints_dir/rxfe_capture.sdc
unset_case_analysis [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

file mkdir [file dirname $sdf]
write_sdf -divider . -digits 4 -no_timestamp $sdf

# Antenna diodes are physical cells that the simulated netlist does not
# hold, so the wires to them are left out of the SDF
set diodes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    dict set diodes [$inst getName] 1
  }
}
set handle [open $sdf]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*\(INTERCONNECT \S+ (\S+)\.A } $line -> load] && [dict exists $diodes [string map {\\ ""} $load]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set handle [open $sdf w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "SDF: $dropped wires to [dict size $diodes] antenna diodes left out"

set cells [llength [get_cells *]]
set nets  [llength [get_nets *]]
puts "SDF: $corner corner, $cells instances, $nets nets, from [file tail $spef], in $sdf"
