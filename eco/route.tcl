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
  set pins [llength [$net getITerms]]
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
write_def $flow_dir/$::env(ECO_TO).def
