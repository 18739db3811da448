# ============================================================================
# eco.tcl : timing and limit repair on the routed database
# ============================================================================

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/clock_tree.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl

# One mode a pass, as sign-off times them: ECO_FROM and ECO_TO name the
# stages that a pass reads and writes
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

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The flow's own extraction at each corner's capacitance scale. SIGNOFF_SPEF
# names a folder of sign-off's parasitics of this database, which the first
# reading then takes instead.
set signoff_spef [expr {[info exists ::env(SIGNOFF_SPEF)] ? $::env(SIGNOFF_SPEF) : ""}]

proc read_parasitics {spef_dir} {
  global flow_dir mode extraction_scales
  if {$spef_dir ne ""} {
    read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
    read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
  } else {
    read_scaled_parasitics $flow_dir 11_eco_$mode $extraction_scales
  }
}

proc routed_timing {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_gate_enables $::gated_roots
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# Worst slew or load slack as a share of its limit; a share under the repair
# margin counts as a miss
proc limit_share {} {
  return [expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}]
}

# The constraints place port delays at mean clock arrivals, so the
# parasitics are read before them, as sign-off reads them, and again after
# for the nets that the constraints load
if {$signoff_spef eq ""} {
  extract_routed $flow_dir 11_eco_$mode
}
read_parasitics $signoff_spef
read_constraints $constraints_dir/rxfe_$mode.sdc
read_parasitics $signoff_spef

routed_timing
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set violations  [limit_violations]
set share       [limit_share]

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------

# Trunk buffers that each controller's scan input needs to bring its domain's
# mean scan_clk arrival to within a buffer delay of the latest domain's.
# Only shift times scan_clk alone on every scan flop.
proc scan_balance {} {
  global block scan_inputs unscanned balance_stage_delay
  set sum {}
  set count {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern $unscanned {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    set domain [clock_domain $inst]
    if {$skip || $domain eq "none"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict set sum $domain [expr {[dict exists $sum $domain] ? [dict get $sum $domain] + $arrival : $arrival}]
    dict incr count $domain
  }
  set mean {}
  dict for {domain total} $sum {
    dict set mean $domain [expr {$total / [dict get $count $domain]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $mean]]
  set stages {}
  dict for {domain value} $mean {
    set needed [expr {int(($latest - $value) / $balance_stage_delay)}]
    puts [format "Scan balance: %-4s mean %.3f ns of %.3f, %d buffers" $domain $value $latest $needed]
    if {$needed > 0} {
      dict set stages $domain $needed
    }
  }
  return $stages
}

proc add_scan_buffers {stages} {
  global block scan_inputs trunk_buffer
  set master [[ord::get_db] findMaster $trunk_buffer]
  dict for {domain count} $stages {
    lassign [split [dict get $scan_inputs $domain] /] name pin
    set controller [$block findInst $name]
    set iterm [$controller findITerm $pin]
    set driven [$iterm getNet]
    lassign [$controller getLocation] x y

    # The controller and the trunk are dont_touch; the mark is lifted while
    # the buffers go in
    $controller setDoNotTouch 0
    $driven setDoNotTouch 0
    $iterm disconnect
    for {set stage 1} {$stage <= $count} {incr stage} {
      set buffer [odb::dbInst_create $block $master clock_scan_${domain}_$stage]
      set output [odb::dbNet_create $block clock_scan_${domain}_${stage}_net]
      [$buffer findITerm A] connect $driven
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      set driven $output
    }
    $iterm connect $driven
    $controller setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
  }
}

set scan_stages {}
if {$mode eq "shift"} {
  set scan_stages [scan_balance]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Hold repair can move a port's loads behind a delay cell and leave another
# load, such as a reset bypass mux, on the port itself
proc bare_input_ports {} {
  global block
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        lappend bare [$net getName]
        break
      }
    }
  }
  return $bare
}

proc buffer_bare_inputs {} {
  global port_buffer
  foreach name [bare_input_ports] {
    insert_buffer -net [get_nets $name] -buffer_cell $port_buffer -buffer_name port_$name -net_name port_$name
    puts "ECO: buffer put back behind port $name"
  }
}

set bare_ports [bare_input_ports]
puts [format "ECO %s start: setup %.3f ns, hold %.3f ns, %d limit violations, %.0f%% of a limit in hand, %d bare input ports" \
  $mode $setup_slack $hold_slack $violations [expr {100 * $share}] [llength $bare_ports]]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

proc eco_round {} {
  global block flow_dir mode routed_setup_margin routed_hold_margin limit_margin max_displacement
  global route_bottom_layer route_top_layer fill_cells scan_stages

  # Cells as they stand, so that the wires of every cell that repair adds,
  # resizes or moves can be taken up
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  add_scan_buffers $scan_stages
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_timing -hold -hold_margin $routed_hold_margin
  buffer_bare_inputs
  legalize_cells $max_displacement
  check_placement -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO $mode: [dict size $changed] nets routed again"

  global_route -end_incremental

  # Routing
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $flow_dir/reports/11_eco_${mode}_drc.rpt -verbose 1
  check_antennas -report_file $flow_dir/reports/11_eco_${mode}_antenna.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_macros
  check_supplies

  extract_routed $flow_dir 11_eco_$mode
  read_parasitics ""
  routed_timing
  puts [format "ECO %s end: setup %.3f ns, hold %.3f ns, %d limit violations, %.0f%% of a limit in hand, %d bare input ports" \
    $mode [worst_slack -max] [worst_slack -min] [limit_violations] [expr {100 * [limit_share]}] [llength [bare_input_ports]]]
}

if {$setup_slack < $routed_setup_margin || $hold_slack < $routed_hold_margin || $violations > 0
    || $share < $limit_margin / 100.0 || [dict size $scan_stages] > 0 || [llength $bare_ports] > 0} {
  eco_round
} else {
  puts "ECO $mode: nothing to repair"
}

save_stage $::env(ECO_TO)
write_verilog $flow_dir/$::env(ECO_TO).v
