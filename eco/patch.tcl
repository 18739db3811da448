# ============================================================================
# patch.tcl : band mask cells into the routed database
# ============================================================================

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/clock_tree.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source eco/settings.tcl

load_stage $::env(ECO_FROM) both
set ::clock_tree_built 1
set_layout_rc
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]

# Start cells and their placement, which no step below may change
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

# Nets whose pins change lose their wires before the incremental route
set changed_nets {}

proc mark_net {net} {
  global changed_nets
  if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
    dict set changed_nets [$net getName] 1
  }
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Planned trees and clock gates are dont_touch for repair; the marks are
# lifted while a pin joins or leaves them
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $kept 0]
  $inst setDoNotTouch [lindex $kept 1]
}

proc disconnect_pin {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch [lindex $kept 0]
  $inst setDoNotTouch [lindex $kept 1]
}

proc real_loads {net} {
  global antenna_diode
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      incr count
    }
  }
  return $count
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

set new_cells {}
set new_flops {}
set removed 0
set plan [open $::env(ECO_PLAN)]
set entries {}
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lappend entries $line
}
close $plan

# Swept cells go first, so that their nets are free
foreach entry $entries {
  if {[lindex $entry 0] ne "remove"} {
    continue
  }
  set inst [$block findInst [lindex $entry 1]]
  if {$inst eq "NULL"} {
    error "swept cell [lindex $entry 1] is not in the start database"
  }
  foreach iterm [$inst getITerms] {
    mark_net [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

foreach entry $entries {
  lassign $entry kind name master pins
  if {$kind ni {cell flop}} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cell $name of $master was not created"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    set net [find_net $net_name]
    connect_pin $iterm $net
    mark_net $net
  }
  lappend new_cells $inst
  if {$kind eq "flop"} {
    lappend new_flops $inst
  }
}

foreach entry $entries {
  lassign $entry kind name pin net_name
  if {$kind ne "move"} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  mark_net [$iterm getNet]
  disconnect_pin $iterm
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "moved pin $name/$pin names a missing net $net_name"
  }
  connect_pin $iterm $net
  mark_net $net
}

puts "ECO patch: [llength $new_cells] cells added ([llength $new_flops] flops), $removed cells swept"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the start cells on its nets, and a cell
# that reaches only new cells at the mean of their places
proc pin_place {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

set target {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [real_loads $net] > $fanout_for_place} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $start_cells [$other_inst getName]]} {
          lassign [pin_place $other] x y
        } elseif {[dict exists $target [$other_inst getName]]} {
          lassign [dict get $target [$other_inst getName]] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

foreach inst $new_cells {
  if {![dict exists $target [$inst getName]]} {
    error "[$inst getName] reaches no placed cell"
  }
}

# Fill cells near each target make room; the rest of the fill stays
set free 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  lassign [$inst getLocation] fill_x fill_y
  foreach {name place} $target {
    lassign $place x y
    if {abs($fill_x - $x) < [um $free_window_x] && abs($fill_y - $y) < [um $free_window_y]} {
      odb::dbInst_destroy $inst
      incr free
      break
    }
  }
}
puts "ECO placement: $free fill cells taken out around [dict size $target] targets"

# Start cells are locked while the new ones are legalized
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock, reset and scan enable leaves
# ----------------------------------------------------------------------------

# Nets of a buffered tree below the net that drives its root, by buffers
# and inverters alone
proc tree_nets {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    lappend found $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [pin_net [$iterm getInst] [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        if {$output ne ""} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Root of the tree that a net belongs to, up through buffers
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
  error "tree of [$net getName] deeper than 64"
}

# A leaf drives flops and no buffer, inverter or clock gate of its tree
proc is_leaf {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_*lgcp* $master]} {
      return 0
    }
    if {[string match sg13g2_*df* $master]} {
      set flops 1
    }
  }
  return $flops
}

# The leaf of the same polarity nearest to a cell with room for one more load
proc nearest_leaf {inst net_of_tree polarity_of} {
  global leaf_loads
  lassign [pin_place [lindex [$inst getITerms] 0]] x y
  set best ""
  set best_distance 0
  foreach net [tree_nets [tree_root $net_of_tree]] {
    set driver [driver_of $net]
    if {$driver eq "" || [real_loads $net] >= $leaf_loads} {
      continue
    }
    if {[dict get $polarity_of [$net getName]] != [dict get $polarity_of [$net_of_tree getName]]} {
      continue
    }
    if {![is_leaf $net]} {
      continue
    }
    lassign [pin_place $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return [new_leaf $inst $net_of_tree $polarity_of]
  }
  return $best
}

# A reset or scan enable tree with every leaf full gets one more leaf buffer,
# of its leaves' kind, fed from the nearest of its nets with room. Clock
# trees never do.
set leaf_count 0

proc new_leaf {inst net_of_tree polarity_of} {
  global block leaf_loads leaf_count
  set root [tree_root $net_of_tree]
  set driver [driver_of $net_of_tree]
  set master [[$driver getInst] getMaster]
  if {[pin_net $inst CLK] eq $net_of_tree || ![string match sg13g2_buf_* [$master getName]]} {
    error "no leaf of [$root getName] has room for [$inst getName]"
  }
  lassign [pin_place [lindex [$inst getITerms] 0]] x y
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    set net_driver [driver_of $net]
    if {$net_driver eq "" || [real_loads $net] >= $leaf_loads
        || [dict get $polarity_of [$net getName]] != [dict get $polarity_of [$net_of_tree getName]]} {
      continue
    }
    lassign [pin_place $net_driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of [$root getName] has room for another leaf"
  }
  incr leaf_count
  set name eco12_leaf_$leaf_count
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  connect_pin [$buffer findITerm A] $best
  connect_pin [$buffer findITerm X] $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  mark_net $best
  mark_net $output
  dict set polarity_of ${name}_net [dict get $polarity_of [$best getName]]
  puts "ECO leaf: new leaf $name on [$best getName]"
  return $output
}

# Polarity of every net of a tree against its root
proc tree_polarity {root} {
  set polarity [dict create [$root getName] 0]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set level [dict get $polarity [$current getName]]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [pin_net [$iterm getInst] X]
        set flip 0
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [pin_net [$iterm getInst] Y]
        set flip 1
      } else {
        continue
      }
      if {$output ne "" && ![dict exists $polarity [$output getName]]} {
        dict set polarity [$output getName] [expr {$level ^ $flip}]
        lappend nets $output
      }
    }
  }
  return $polarity
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $new_flops {
  foreach pin {CLK RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    set net [expr {$pin eq "SCE" ? $scan_enable : [$iterm getNet]}]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no net to follow"
    }
    # A flop without a reset keeps its tie cell
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf [nearest_leaf $inst $net [tree_polarity [tree_root $net]]]
    if {[$iterm getNet] ne "NULL"} {
      mark_net [$iterm getNet]
      disconnect_pin $iterm
    }
    connect_pin $iterm $leaf
    mark_net $leaf
    puts "ECO leaf: [$inst getName]/$pin on [$leaf getName]"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The flop whose scan input a net reaches, through buffers, hold cells and
# the inverter pairs of repair
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [pin_net $inst X]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return ""
}

# Links of each chain as {previous flop, next flop's scan input}
proc chain_links {port} {
  global block
  set links {}
  set previous ""
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set iterm [scan_load $net]
    if {$iterm eq ""} {
      break
    }
    lappend links [list $previous $iterm]
    set previous [$iterm getInst]
    set net [pin_net $previous Q]
  }
  return $links
}

set scan_joined 0
set chains {}
foreach {domain ports} $chain_ports {
  foreach index $ports {
    dict set chains $index [chain_links scan_in\[$index\]]
    dict set chain_domain $index $domain
  }
}

# Each new flop joins a chain of its domain at the link that it lengthens
# least, among the chains that stay within the spread of the scan settings,
# never behind a synchronizer's first stage
foreach inst $new_flops {
  set domain [clock_domain $inst]
  set lengths {}
  dict for {index links} $chains {
    if {[dict get $chain_domain $index] eq $domain} {
      lappend lengths [llength $links]
    }
  }
  if {[llength $lengths] == 0} {
    error "no chain in domain $domain for [$inst getName]"
  }
  set shortest_length [tcl::mathfunc::min {*}$lengths]
  lassign [pin_place [$inst findITerm CLK]] x y
  set best ""
  set best_cost 0
  dict for {index links} $chains {
    if {[dict get $chain_domain $index] ne $domain || [llength $links] + 1 - $shortest_length > $chain_spread} {
      continue
    }
    set position 0
    foreach link $links {
      lassign $link previous scan_input
      if {$previous eq "" || [string match $synchronizer_first [$previous getName]]} {
        incr position
        continue
      }
      lassign [pin_place [$previous findITerm CLK]] previous_x previous_y
      lassign [pin_place $scan_input] next_x next_y
      set cost [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($next_x - $x) + abs($next_y - $y)
                      - abs($next_x - $previous_x) - abs($next_y - $previous_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $position]
        set best_cost $cost
      }
      incr position
    }
  }
  lassign $best shortest best
  lassign [lindex [dict get $chains $shortest] $best] previous scan_input
  # A delay cell ahead of the new flop's scan input holds the link against
  # its neighbour's clock, as the routed repair of the flow would
  set link_net [$scan_input getNet]
  set delay [odb::dbInst_create $block [$db findMaster $scan_hold_cell] eco12_scan_hold_$scan_joined]
  set delayed [odb::dbNet_create $block eco12_scan_hold_${scan_joined}_net]
  connect_pin [$delay findITerm A] $link_net
  connect_pin [$delay findITerm X] $delayed
  lassign [$inst getLocation] inst_x inst_y
  $delay setLocation $inst_x $inst_y
  $delay setPlacementStatus PLACED
  connect_pin [$inst findITerm SCD] $delayed
  mark_net $delayed
  incr scan_joined
  disconnect_pin $scan_input
  set output [pin_net $inst Q]
  connect_pin $scan_input $output
  mark_net $link_net
  mark_net $output

  # The chain now runs previous, new flop, next
  set links [dict get $chains $shortest]
  set links [lreplace $links $best $best [list $previous [$inst findITerm SCD]] [list $inst $scan_input]]
  dict set chains $shortest $links
  puts [format "ECO scan: %s joins chain %d behind %s, %.0f um longer" [$inst getName] $shortest [$previous getName] [dbu $best_cost]]
}

# Chain lines as the flow's stitch writes them, for the scan shift bench
dict for {index links} $chains {
  set first [[lindex $links 0 1] getInst]
  set last [[lindex $links end 1] getInst]
  puts [format "Chain %d: %-4s %5d flops, from %s to %s" $index [dict get $chain_domain $index] [llength $links] \
    [$first getName] [$last getName]]
}

# ----------------------------------------------------------------------------
# Drive of the new nets
# ----------------------------------------------------------------------------

# Start cells and nets are held, so that only new nets get buffers
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}

read_constraints $constraints_dir/rxfe_func.sdc
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
detailed_placement

# Every cell that is not a start cell brings its nets into the route
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    mark_net [$iterm getNet]
  }
}

# Start cells back to their own status; none may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] status location
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "ECO placement: start cell $name moved"
  }
  $inst setPlacementStatus $status
}
if {$moved > 0} {
  error "$moved start cells moved"
}

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# Nets of swept cells that reach nothing now go with their wires
set rerouted 0
set emptied 0
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

puts "ECO patch end: $added cells added, $removed swept, $rerouted nets to route, $emptied nets removed"
save_stage $::env(ECO_TO)

# Functional timing at global route
estimate_parasitics -global_routing
puts [format "ECO timing func at global route: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -through [get_pins eco12_*/*] -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format end
