# ============================================================================
# repair.tcl : routed timing repair of the band mask ECO
# ============================================================================

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/clock_tree.tcl
source flow/settings/route.tcl
source eco/settings.tcl

# One mode a pass, as sign-off times them
set mode $::env(ECO_MODE)
load_stage $::env(ECO_FROM) both
set ::clock_tree_built 1
set_layout_rc
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_dir/reports
set block [ord::get_db_block]
set stage $::env(ECO_TO)

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The kit's extraction at each corner's capacitance scale, read before the
# constraints and again after them, as the routed repair of the flow does
proc routed_parasitics {} {
  global flow_dir stage extraction_scales
  extract_routed $flow_dir $stage
  read_scaled_parasitics $flow_dir $stage $extraction_scales
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

proc report_routed {when} {
  global mode
  puts [format "ECO repair %s %s: setup %.3f ns, hold %.3f ns, %d limit violations" \
    $mode $when [worst_slack -max] [worst_slack -min] [limit_violations]]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

routed_parasitics
read_constraints $constraints_dir/rxfe_$mode.sdc
read_scaled_parasitics $flow_dir $stage $extraction_scales
report_routed start

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set violations  [limit_violations]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Hold repair pads every endpoint that meets hold narrowly, over a hundred
# on this layout, so each endpoint under the margin gets a delay cell ahead
# of its pin instead, with its setup slack checked first
proc hold_cells {} {
  global routed_hold_margin hold_cell hold_setup_floor
  set count 0
  for {set round 0} {$round < 3 && [worst_slack -min] < $routed_hold_margin} {incr round} {
    foreach path [find_timing_paths -path_delay min -slack_max $routed_hold_margin -group_path_count 20 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      if {$setup < $hold_setup_floor} {
        puts "ECO repair: $name misses hold, and its setup slack of [format %.3f $setup] ns leaves no room"
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      $inst setDoNotTouch 0
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [dbu $x] [dbu $y]] \
        -buffer_name eco12_hold -net_name eco12_hold_net
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "ECO repair: $count delay cells ahead of hold endpoints"
}

# Start cells keep their size and place; repair may only add buffers, which
# take the room of the fill cells around them
proc repair_round {} {
  global block flow_dir stage mode routed_setup_margin routed_hold_margin limit_margin
  global route_bottom_layer route_top_layer fill_cells free_window_x free_window_y

  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    if {[[$inst getMaster] getName] ni $fill_cells} {
      $inst setDoNotTouch 1
    }
  }

  # Each repair runs only on a miss of its own: hold repair also pads
  # endpoints that meet hold narrowly, and the start's endpoints meet it
  global setup_slack hold_slack violations
  global_route -start_incremental
  if {$violations > 0} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  }
  if {$setup_slack < $routed_setup_margin} {
    repair_timing -setup -setup_margin $routed_setup_margin
  }
  if {$hold_slack < $routed_hold_margin} {
    hold_cells
  }

  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend added $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      continue
    }
    lassign [$inst getLocation] fill_x fill_y
    foreach buffer $added {
      lassign [$buffer getLocation] x y
      if {abs($fill_x - $x) < [um $free_window_x] && abs($fill_y - $y) < [um $free_window_y]} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
      $inst setDoNotTouch 0
    }
  }

  set changed {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO repair $mode: [llength $added] buffers added, [dict size $changed] nets routed again"

  filler_placement -prefix eco12_fill_${mode}_ $fill_cells
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $flow_dir/reports/${stage}_drc.rpt -verbose 1
  check_antennas -report_file $flow_dir/reports/${stage}_antenna.rpt
  global_connect
  check_placement -verbose

  routed_parasitics
  report_routed end
}

if {[info exists ::env(ECO_REPORT_ONLY)]} {
  puts "ECO repair $mode: report only"
} elseif {$setup_slack < $routed_setup_margin || $hold_slack < $routed_hold_margin || $violations > 0} {
  repair_round
} else {
  puts "ECO repair $mode: nothing to repair"
}

save_stage $stage
