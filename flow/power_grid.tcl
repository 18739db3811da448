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

# Where a strap crosses the rail under a macro's pin edge, the full via stack
# stands within half a micron of the SRAM's Metal2 pins and leaves the router
# no way into them. Via1 to Via4 of such a stack are redrawn as narrow arrays
# in the gaps between the pins, so that the rail stays tied at every strap.
# Three cuts is the fewest whose Metal2 and Metal3 pads meet the minimum area.
proc narrow_via {via columns} {
  set block [ord::get_db_block]
  set name  "[$via getName]_$columns"
  if {[set found [$block findVia $name]] ne "NULL"} {
    return $found
  }
  set params [$via getViaParams]
  $params setNumCutCols $columns
  set narrow [odb::dbVia_create $block $name]
  $narrow setViaParams $params
  return $narrow
}

proc via_width {via} {
  set box [$via getBBox]
  return [expr {[$box xMax] - [$box xMin]}]
}

# Centres across the strap where an array of the given width keeps the
# clearance from every pin, on a 10 nm grid so that the pads' edges stay on
# the manufacturing grid
proc free_centres {x0 x1 width pins clearance} {
  set spans [list [list $x1 $x1]]
  foreach pin $pins {
    set from [expr {[lindex $pin 0] - $clearance}]
    set to   [expr {[lindex $pin 1] + $clearance}]
    if {$to > $x0 && $from < $x1} {
      lappend spans [list [expr {max($from, $x0)}] [expr {min($to, $x1)}]]
    }
  }
  set centres {}
  set start $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span blocked_from blocked_to
    if {$blocked_from - $start >= $width + 10} {
      lappend centres [expr {(($start + $blocked_from) / 20) * 10}]
    }
    set start [expr {max($start, $blocked_to)}]
  }
  return $centres
}

set clearance [um $pin_edge_clearance]
set access    [um $pin_access_clearance]
set redrawn   0
set narrow    0
foreach macro [instances_of RM_IHPSG13_*] {
  set edge [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] < [$edge yMin] + $clearance} {
      lappend pins [list [$box xMin] [$box xMax]]
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"
            || [[[$box getBlockVia] getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} {
          continue
        }
        if {[$box yMin] < [$edge yMin] && [$box yMin] >= [$edge yMin] - $clearance
            && [$box xMax] > [$edge xMin] && [$box xMin] < [$edge xMax]} {
          set via [$box getBlockVia]
          set x0  [$box xMin]
          set x1  [$box xMax]
          set y   [expr {([$box yMin] + [$box yMax]) / 2}]
          odb::dbSBox_destroy $box
          incr redrawn
          foreach columns {4 3} {
            set slim    [narrow_via $via $columns]
            set centres [free_centres $x0 $x1 [via_width $slim] $pins $access]
            if {[llength $centres] > 0} {
              break
            }
          }
          foreach x $centres {
            odb::dbSBox_create $swire $slim $x $y STRIPE
            incr narrow
          }
        }
      }
    }
  }
}
puts "Grid: $redrawn via arrays under the SRAM pin edges redrawn as $narrow narrow ones"

# ----------------------------------------------------------------------------
# Rail ties
# ----------------------------------------------------------------------------

# Every rail piece must reach the straps at two places at least
set weak 0
set pieces 0
foreach net {VDD VSS} {
  set rails {}
  set ties {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $rail_layer} {
        lappend rails $box
      } elseif {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [[[$box getBlockVia] getBottomLayer] getName] eq $rail_layer} {
        lappend ties [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    incr pieces
    set count 0
    foreach tie $ties {
      lassign $tie x0 y0 x1 y1
      if {$x1 > [$rail xMin] && $x0 < [$rail xMax] && $y1 > [$rail yMin] && $y0 < [$rail yMax]} {
        incr count
      }
    }
    if {$count < 2} {
      incr weak
      puts [format "Rail fault: %s rail at y %.2f from x %.2f to %.2f tied at %d places" \
        $net [dbu [$rail yMin]] [dbu [$rail xMin]] [dbu [$rail xMax]] $count]
    }
  }
}
if {$weak > 0} {
  error "$weak of $pieces rail pieces are tied to the straps at fewer than two places"
}
puts "Grid: every one of $pieces rail pieces tied at two places or more"

check_supplies

save_stage 4_grid
