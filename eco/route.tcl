# ============================================================================
# route.tcl : changed nets routed with every other wire held
# ============================================================================

source flow/common.tcl
source flow/settings/route.tcl
source eco/settings.tcl
source eco/wires.tcl

# The router moves neighbours and clock trunks on a routed database, and
# stops when read from the database file. A scratch session from the DEF
# holds each unchanged net as special wiring instead, which it routes
# around and never moves. Only the changed nets' wires leave this session.
read_physical_views
read_def $flow_dir/$::env(ECO_FROM).def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set changed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO fault: changed net $name is not in the patched DEF"
  }
  dict set changed [$net getName] $net
}
close $list

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  lappend held $net
  if {[$net getWire] ne "NULL"} {
    incr held_shapes [hold_wire $net]
  }
  $net setSpecial
}

puts "ECO route: [llength $held] nets held as $held_shapes special shapes, [dict size $changed] nets to route"

# A changed net with wire above Metal4 that only gains pins is held like
# the others, and each new pin is routed as a branch net of its own to a
# pin laid on the held wire. Held whole as its own special wiring, such a
# net was routed anew on the lower layers beside it.
#
# The branch pin is an island of the held wire: the nearest Metal2 to
# Metal4 shape and every shape on that layer joined to it, via enclosures
# included. The island leaves the held wire, and the vias that touch it
# are held as their other shapes alone, so that no held shape overlaps the
# pin of another net.
set lost_pins {}
set pins_in [open $::env(ECO_DEPARTED)]
while {[gets $pins_in line] >= 0} {
  if {[lindex $line 0] eq "departed"} {
    dict set lost_pins [lindex $line 1] 1
  }
}
close $pins_in

proc touches {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc island_of {seed rects} {
  set island [list $seed]
  set grown 1
  while {$grown} {
    set grown 0
    foreach rect $rects {
      if {$rect in $island} {
        continue
      }
      foreach member $island {
        if {[touches $rect $member]} {
          lappend island $rect
          set grown 1
          break
        }
      }
    }
  }
  return $island
}

set top_level [[$tech findLayer [lindex $eco_route_layers end]] getRoutingLevel]
set cut_blockages {}
set branch_layers [lrange $eco_route_layers 1 end]
set branches {}
dict for {name net} $changed {
  if {[dict exists $lost_pins $name] || [$net getWire] eq "NULL"} {
    continue
  }
  set rects [wire_rects $net]
  set above 0
  foreach rect $rects {
    set layer [$tech findLayer [lindex $rect 0]]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      set above 1
    }
  }
  if {!$above} {
    continue
  }

  # New pins are those that no Metal1 shape of the wire reaches
  set new_pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength [lmap rect $rects { if {[touches $rect $pin]} { set rect } else continue }]]} {
      lappend new_pins $iterm
    }
  }

  set islands {}
  foreach iterm $new_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      if {$layer ni $branch_layers} {
        continue
      }
      set distance [expr {max($x1 - $x, $x - $x2, 0) + max($y1 - $y, $y - $y2, 0)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $rect]
      }
    }
    if {$best eq ""} {
      error "ECO fault: $name has no wire on [join $branch_layers {, }] for a new branch"
    }
    lassign $best distance seed

    # A pin whose nearest shape is on an island already taken joins its branch
    set branch ""
    foreach {island_net island} $islands {
      if {$seed in $island} {
        set branch $island_net
      }
    }
    if {$branch eq ""} {
      set island [island_of $seed $rects]
      set branch [odb::dbNet_create $block "[$net getName]_branch_[expr {[llength $islands] / 2 + 1}]"]
      set bpin [odb::dbBPin_create [odb::dbBTerm_create $branch "[$branch getName]_end"]]
      foreach rect $island {
        odb::dbBox_create $bpin [$tech findLayer [lindex $rect 0]] {*}[lrange $rect 1 4]
      }
      $bpin setPlacementStatus FIRM
      lappend islands $branch $island
      dict lappend branches [$net getName] $branch
    }
    $iterm disconnect
    $iterm connect $branch
    puts "ECO route: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] leaves $name for [$branch getName], which ends on\
      [lindex $seed 0] of the held wire, [format %.1f [expr {$distance / 1000.0}]] um away"
  }

  hold_wire $net [concat {*}[dict values $islands]]
  $net setSpecial
  lappend held $net
  dict unset changed $name
  foreach branch [dict get $branches $name] {
    dict set changed [$branch getName] $branch
  }
}

set kept_file [open $flow_dir/$::env(ECO_TO).kept w]
dict for {name nets} $branches {
  puts $kept_file [join [concat [list $name] [lmap branch $nets { $branch getName }]]]
}
close $kept_file

# The router routes a net anew where it has wire above its top layer, so
# its top is raised to the highest held layer that a changed net has wire
# on, which keeps that wire in place. The global routes end at Metal4.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set top_layer [lindex $eco_route_layers end]
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
      set top_layer [$layer getName]
    }
  }
}
puts "ECO route: top layer $top_layer for the changed nets"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

file mkdir $flow_dir/reports
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
foreach {layer adjustment} $layer_adjustments {
  if {[lsearch -exact $eco_route_layers $layer] >= 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file $flow_dir/reports/$::env(ECO_TO)_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set cells [llength [$block getInsts]]
detailed_route -bottom_routing_layer [lindex $eco_route_layers 0] -top_routing_layer $top_layer \
  -output_drc $flow_dir/reports/$::env(ECO_TO)_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/$::env(ECO_TO)_antenna.rpt
if {[llength [$block getInsts]] != $cells} {
  error "ECO fault: routing added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# Every changed net with two pins or more must have wire
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    error "ECO fault: $name has $pins pins and no wire"
  }
}

# Held wires have patches that special wiring cannot write as paths, and
# they are not wanted here: the DEF carries the changed nets' wires alone
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net isSpecial]} {
    $net clearSpecial
  }
}
foreach blockage $cut_blockages {
  odb::dbObstruction_destroy $blockage
}
foreach bterm [lsearch -all -inline -glob [lmap bterm [$block getBTerms] { $bterm getName }] *_branch_*_end] {
  odb::dbBTerm_destroy [$block findBTerm $bterm]
}
write_def $flow_dir/$::env(ECO_TO).def
