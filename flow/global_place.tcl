# ============================================================================
# global_place.tcl : read registers at the SRAM pins, then global placement
# ============================================================================

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

load_stage 4_grid
read_layout_constraints
set_routing_layers -signal $signal_layers

# Stage inputs
check_macros
check_supplies
check_constrained

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# Each SRAM output feeds its wrapper's read register and nothing else. These
# registers are fixed in rows along the macro's south edge, each under its own
# output pin as far as the row allows, so that the 7.3 ns clock-to-output is
# followed by a wire of a few microns.
proc read_register_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
  }
  return ""
}

proc row_at {y x} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  return ""
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach macro [instances_of RM_IHPSG13_*] {
  set wanted {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    # Outputs whose data nothing reads have no register
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set register [read_register_of $iterm]
    if {$register eq ""} {
      error "[$macro getName] [[$iterm getMTerm] getName] drives no register"
    }
    lappend wanted [list [lindex [$iterm getAvgXY] 1] $register]
  }

  # Rows just below the macro's pin edge, nearest first
  set macro_box [$macro getBBox]
  set row_ys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$macro_box yMin] && [$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax]} {
      lappend row_ys [$box yMin]
    }
  }
  set row_ys [lrange [lsort -integer -decreasing -unique $row_ys] 0 [expr {$read_register_rows - 1}]]

  # Alternate rows by pin order, then pack each row from the west
  set index 0
  foreach entry [lsort -integer -index 0 $wanted] {
    lappend by_row([expr {$index % $read_register_rows}]) $entry
    incr index
  }
  foreach y $row_ys row_index [lsort -integer [array names by_row]] {
    set next_x [$macro_box xMin]
    foreach entry $by_row($row_index) {
      lassign $entry pin_x register
      set width [[$register getMaster] getWidth]
      set x [expr {max($next_x, $pin_x - $width / 2)}]
      set x [expr {$x - ($x % $site_width)}]
      if {$x < $next_x} {
        incr x $site_width
      }
      set row [row_at $y $x]
      if {$row eq "" || [[$row getBBox] xMax] < $x + $width} {
        error "no row under [$macro getName] at ([dbu $x], [dbu $y]) for [$register getName]"
      }
      $register setOrient [$row getOrient]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      set next_x [expr {$x + $width}]
    }
  }
  array unset by_row
  puts "Read registers: [llength $wanted] fixed under [$macro getName]"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_global_place
