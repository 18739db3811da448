# ============================================================================
# power_grid.tcl : supplies, cell rails, straps and SRAM connections
# ============================================================================

source flow/common.tcl
source flow/settings/grid.tcl

load_stage 3_scan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The SRAMs' periphery and array supplies both take VDD
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer

add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $row_strap_layer -width $row_strap_width \
  -pitch $row_strap_pitch -offset $row_strap_offset
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width \
  -pitch $pin_strap_pitch -offset $pin_strap_offset

add_pdn_connect -grid core -layers [list $rail_layer $pin_strap_layer]
add_pdn_connect -grid core -layers [list $row_strap_layer $pin_strap_layer]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

set sram_masters {}
foreach size $sram_kind {
  lappend sram_masters RM_IHPSG13_1P_${size}_c2_bm_bist
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $pin_strap_layer]

pdngen

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------

# The via stacks from the cell rails up to the TopMetal1 straps stand within
# half a micron of the SRAM pins wherever a strap crosses the rail under a
# macro's pin edge, and leave the router no way into those Metal2 pins. These
# stacks are taken out; the rail keeps its stacks outside the macro's span.
set cleared 0
foreach macro [instances_of RM_IHPSG13_*] {
  set edge [$macro getBBox]
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}} {
          if {[$box yMin] < [$edge yMin] && [$box yMin] >= [$edge yMin] - [um $pin_edge_clearance]
              && [$box xMax] > [$edge xMin] && [$box xMin] < [$edge xMax]} {
            odb::dbSBox_destroy $box
            incr cleared
          }
        }
      }
    }
  }
}
puts "Grid: $cleared via and pad shapes cleared below the SRAM pin edges"

check_supplies

save_stage 4_grid
