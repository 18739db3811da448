# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/grid.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
source flow/settings/clock_tree.tcl
source scripts/check_common.tcl

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {1024x64 1024x32 512x32 256x32 64x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0

# Deepest chain of cells that a clock or scan_en trace follows. A gated clock
# branch runs over 20 cells deep and the scan_en tree about 10, so the bound
# only stops a loop.
set trace_depth 128

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set spec_utilization  0.52
set spec_aspect       4.0
set spec_top_signal   Metal5
set spec_supply_layer TopMetal1
set spec_chip_layer   TopMetal2
set spec_chains       {core 6 adc 1 cfg 1}

# Each port pattern and its edge
set spec_sides {
  adc_*       west
  core_clk    west
  core_rst_n  west
  cfg_clk     west
  demod_*     south
  s_axi_*     east
  cfg_rst_n   east
  scan_*      east
  test_mode   east
  occ_*       east
}

# Utilization may sit this far under the target before routing adds cells,
# and no further over it
set utilization_below 0.10
set utilization_over  0.02

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]

set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $spec_aspect) <= 0.05}] \
  [format "aspect ratio %.2f:1 (target %.1f:1)" $aspect $spec_aspect]
result [expr {$target_utilization == $spec_utilization}] \
  "settings aim at utilization $target_utilization (target $spec_utilization)"

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {$utilization <= $spec_utilization + $utilization_over && $utilization >= $spec_utilization - $utilization_below}] \
  [format "utilization %.1f%% of %.0f um2 core: cells %.0f um2, macros %.0f um2 (target %.0f%%)" \
     [expr {100 * $utilization}] $core_area $cell_area $macro_area [expr {100 * $spec_utilization}]]

# Outline that the targets give for these cells with the same core margins,
# from (aspect h - margin x)(h - margin y) = cell and macro area / utilization
set margin_x  [expr {$die_width - [um [$core dx]]}]
set margin_y  [expr {$die_height - [um [$core dy]]}]
set goal_core [expr {($cell_area + $macro_area) / $spec_utilization}]
set linear    [expr {$spec_aspect * $margin_y + $margin_x}]
set constant  [expr {$margin_x * $margin_y - $goal_core}]
set goal_height [expr {($linear + sqrt($linear * $linear - 4 * $spec_aspect * $constant)) / (2 * $spec_aspect)}]
set goal_width  [expr {$spec_aspect * $goal_height}]
puts [format "NOTE  outline at %.0f%% and %.1f:1 for these cells: %.1f x %.1f um, die area %.0f um2 (now %.0f um2)" \
  [expr {100 * $spec_utilization}] $spec_aspect $goal_width $goal_height [expr {$goal_width * $goal_height}] \
  [expr {$die_width * $die_height}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_top [$core yMax]
set order_ok 1
set column_order {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[$inst getOrient] eq $macro_orientation}] "macro $name orientation [$inst getOrient]"

  # Every signal pin of the macro must sit on its south edge, facing the logic
  set south 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] yMin] != [$box yMin]} {
      set south 0
    }
  }
  result $south "macro $name pins on its south edge"

  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result $inside "macro $name inside the core"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed"
}

# Channels between macros, side by side or stacked
set narrowest 1e9
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set narrowest [expr {min($narrowest, max($gap_x, $gap_y))}]
  }
}
result [expr {[um $narrowest] >= $macro_channel - 0.01}] \
  [format "narrowest channel between macros %.2f um (at least %.0f)" [um $narrowest] $macro_channel]

# The row of macros follows the columns of the settings, west to east
set previous_x -1
foreach column $macro_columns {
  lassign $column offset stack
  foreach entry $stack {
    lassign $entry kind pattern
    set found ""
    foreach inst $macros {
      if {[string match $pattern [$inst getName]] && [string match *_${kind}_* [[$inst getMaster] getName]]} {
        set found $inst
      }
    }
    if {$found eq ""} {
      result 0 "macro $kind $pattern placed"
      continue
    }
    set x [[$found getBBox] xMin]
    if {$x < $previous_x} {
      set order_ok 0
    }
    set previous_x $x
  }
}
result $order_ok "macros placed west to east in data-flow order"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Registers that an SRAM output feeds may stand in a channel; nothing else may
proc read_register {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$d getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set channels {}
foreach blockage [$block getBlockages] {
  lappend channels [$blockage getBBox]
}

# Macros that share a west edge form a column
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  if {[dict exists $columns $x0]} {
    lassign [dict get $columns $x0] x1 bottom
    dict set columns $x0 [list [expr {max($x1, [$box xMax])}] [expr {min($bottom, [$box yMin])}]]
  } else {
    dict set columns $x0 [list [$box xMax] [$box yMin]]
  }
}

# Every column side inside the core has a blockage of the halo's width along it
proc kept_out {x0 x1 bottom} {
  global channels core
  foreach box $channels {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $bottom && [$box yMax] >= [$core yMax]} {
      return 1
    }
  }
  return 0
}

set halo [ord::microns_to_dbu $macro_halo]
set open_sides {}
set sides 0
dict for {x0 bounds} $columns {
  lassign $bounds x1 bottom
  if {$x0 - $halo >= [$core xMin]} {
    incr sides
    if {![kept_out [expr {$x0 - $halo}] $x0 $bottom]} {
      lappend open_sides "west of x [um $x0]"
    }
  }
  if {$x1 + $halo <= [$core xMax]} {
    incr sides
    if {![kept_out $x1 [expr {$x1 + $halo}] $bottom]} {
      lappend open_sides "east of x [um $x1]"
    }
  }
}
result [expr {[llength $open_sides] == 0 && [dict size $columns] == [llength $macro_columns]}] \
  "[dict size $columns] macro columns, $sides sides inside the core kept out $macro_halo um wide $open_sides"

set intruders 0
set overlaps 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set center_x [expr {$x + [$master getWidth] / 2}]
  set center_y [expr {$y + [$master getHeight] / 2}]
  foreach box $channels {
    if {$center_x > [$box xMin] && $center_x < [$box xMax] && $center_y > [$box yMin] && $center_y < [$box yMax]
        && ![read_register $inst]} {
      incr intruders
      break
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {$center_x > [$box xMin] && $center_x < [$box xMax] && $center_y > [$box yMin] && $center_y < [$box yMax]} {
      incr overlaps
      break
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells other than read registers in the channels"
result [expr {$overlaps == 0}] "$overlaps cells over macros"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Every member of a region stands inside it
set region_names {}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set inside 0
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  lappend region_names [$region getName]
  result [expr {$members > 0 && $outside == 0}] "region [$region getName]: $outside of $members members outside"
}
result [expr {[lsort $region_names] eq {east_region west_region}}] "regions $region_names (wants east_region and west_region)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return [list west [[$box getTechLayer] getName]] }
      if {[$box xMax] >= [$die xMax]} { return [list east [[$box getTechLayer] getName]] }
      if {[$box yMin] <= [$die yMin]} { return [list south [[$box getTechLayer] getName]] }
      if {[$box yMax] >= [$die yMax]} { return [list north [[$box getTechLayer] getName]] }
      return [list inside [[$box getTechLayer] getName]]
    }
  }
  return [list none ""]
}

set wrong_side {}
set wrong_layer {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set wanted ""
  foreach {pattern edge} $spec_sides {
    if {$wanted eq "" && [string match $pattern $name]} {
      set wanted $edge
    }
  }
  lassign [pin_edge $bterm] edge layer
  if {$wanted eq "" || $edge ne $wanted} {
    lappend wrong_side "$name ($edge, wants $wanted)"
  } elseif {$layer ne $pin_layer($edge)} {
    lappend wrong_layer "$name ($layer)"
  }
}
result [expr {[llength $wrong_side] == 0}] "every signal port on its edge [lrange $wrong_side 0 5]"
result [expr {[llength $wrong_layer] == 0}] "every signal port on its edge's layer [lrange $wrong_layer 0 5]"
result [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq [list $spec_supply_layer]}] \
  "supply pins on [lsort -unique $supply_pins] (target $spec_supply_layer)"

# ----------------------------------------------------------------------------
# Routing and grid layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $spec_top_signal] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
result [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] \
  "signal routing $signal_layers within Metal1 to $spec_top_signal"
result [expr {$pin_strap_layer eq $spec_supply_layer}] "supply pin straps on $pin_strap_layer"

set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      dict set grid_layers $layer 1
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
result [expr {[lsearch $grid_layers $spec_chip_layer] < 0}] "power grid on $grid_layers, none on $spec_chip_layer"
result [expr {[lsearch $grid_layers $rail_layer] >= 0 && [lsearch $grid_layers $row_strap_layer] >= 0
              && [lsearch $grid_layers $pin_strap_layer] >= 0}] \
  "power grid has rails on $rail_layer and straps on $row_strap_layer and $pin_strap_layer"

# Wires are read from the DEF's NETS section, since the database gives
# Tcl no way through a wire's shapes
set high_wires 0
set def_file [open $::env(DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
close $def_file
result [expr {$high_wires == 0}] "$high_wires signal wires above $spec_top_signal"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# Clock nets have thousands of loads, so each net's domain is traced once
set domain_of_net {}

proc clock_domain {inst} {
  global domain_of_net
  set net [net_of $inst CLK]
  if {$net eq ""} {
    return none
  }
  set name [$net getName]
  if {![dict exists $domain_of_net $name]} {
    dict set domain_of_net $name [trace_domain $net]
  }
  return [dict get $domain_of_net $name]
}

proc trace_domain {net} {
  global clock_roots trace_depth
  for {set depth 0} {$depth < $trace_depth && $net ne ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set source [$driver getInst]
    foreach {domain pattern} $clock_roots {
      if {[string match $pattern [$source getName]]} {
        return $domain
      }
    }
    set next [net_of $source CLK]
    if {$next eq ""} {
      set next [net_of $source A]
    }
    set net $next
  }
  return none
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The next flop after an output net, through buffers, and whether the net
# reaches anything else
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Nets that a net reaches through buffers, delay cells and inverters,
# itself first. Hold repair on the routed layout puts delay cells and
# inverter pairs into the scan paths.
proc buffered_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found] && $index < 256} {incr index} {
    foreach load [scan_loads [lindex $found $index]] {
      lassign $load inst pin
      set master [[$inst getMaster] getName]
      if {$pin ne "A"} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
        set output [net_of $inst X]
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [net_of $inst Y]
      } else {
        continue
      }
      if {$output ne ""} {
        lappend found $output
      }
    }
  }
  return $found
}

# The scan flop whose scan data input a net reaches
proc follow_scan {net} {
  foreach reached [buffered_nets $net] {
    foreach load [scan_loads $reached] {
      lassign $load inst pin
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        return $inst
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[unused_spare $inst]} {
    incr spare_flops [is_scan_flop $inst]
  } elseif {[is_scan_flop $inst]} {
    lappend scan_flops [$inst getName]
  } elseif {[dict exists $scan_twin $master]} {
    lappend plain_flops $inst
  }
}

set unscanned_ok 1
foreach inst $plain_flops {
  set allowed 0
  foreach pattern $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    set unscanned_ok 0
    puts "      plain flop [$inst getName]"
  }
}
result $unscanned_ok "[llength $plain_flops] plain flops, all in the clock controllers"
puts "      $spare_flops unused spare flops off the chains, every input tied"

set on_chain {}
set chain_domains {}
set chain_lengths {}
foreach {domain ports} $chain_ports {
  foreach port $ports {
    set head [$block findBTerm "scan_in\[$port\]"]
    set tail [$block findBTerm "scan_out\[$port\]"]
    if {$head eq "NULL" || $tail eq "NULL" || [$head getNet] eq "NULL" || [$tail getNet] eq "NULL"} {
      result 0 "chain $port has both ports connected"
      continue
    }
    set inst [follow_scan [$head getNet]]
    set length 0
    set domains {}
    set ends_badly 0
    set last ""
    while {$inst ne "" && $length <= [llength $scan_flops]} {
      lappend on_chain [$inst getName]
      dict set domains [clock_domain $inst] 1
      incr length
      set last $inst
      set q [net_of $inst Q]
      if {$q eq "" || [reaches_port $q "scan_out\[$port\]"]} {
        break
      }
      set inst [follow_scan $q]
    }
    set domains [dict keys $domains]
    lappend chain_domains {*}$domains
    dict lappend chain_lengths $domain $length
    set closed [expr {$last ne "" && [net_of $last Q] ne "" && [reaches_port [net_of $last Q] "scan_out\[$port\]"]}]
    result $closed "chain $port runs from scan_in to scan_out ($length flops)"
    result [expr {$domains eq [list $domain]}] "chain $port in one clock domain: $domains (settings: $domain)"
    if {$last ne ""} {
      result [expr {![string match $synchronizer_first [$last getName]]}] "chain $port does not end on a synchronizer's first stage"
    }
  }
}

set missing [expr {[llength $scan_flops] - [llength [lsort -unique $on_chain]]}]
result [expr {$missing == 0 && [llength $on_chain] == [llength [lsort -unique $on_chain]]}] \
  "every scan flop on exactly one chain ([llength $scan_flops] flops, $missing missing)"

foreach {domain count} $spec_chains {
  set have [expr {[dict exists $chain_lengths $domain] ? [llength [dict get $chain_lengths $domain]] : 0}]
  result [expr {$have == $count}] "$have chains in the $domain domain (target $count)"
}
if {[dict exists $chain_lengths core]} {
  set lengths [dict get $chain_lengths core]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 2}] "core chains balanced: lengths $lengths"
}

# A synchronizer's first stage drives its second stage alone
set loose 0
foreach name $scan_flops {
  if {![string match $synchronizer_first $name]} {
    continue
  }
  set inst [$block findInst $name]
  set flops {}
  foreach load [scan_loads [net_of $inst Q]] {
    lassign $load other pin
    lappend flops [$other getName]
  }
  if {[llength [lsort -unique $flops]] != 1} {
    incr loose
  }
}
result [expr {$loose == 0}] "$loose synchronizer first stages drive more than their second stage"

# scan_en reaches the scan enables of flops and clock gates through buffers,
# delay cells and inverters, an even number of which keeps its sense.
# Returns the inverters passed, or -1 where the trace meets other logic or
# no port.
proc inverters_from_port {net port} {
  global trace_depth
  set inverters 0
  for {set depth 0} {$depth < $trace_depth && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return $inverters
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dly* $master]} {
      return -1
    }
    set net [net_of [$driver getInst] A]
  }
  return -1
}

proc check_enables {insts title} {
  set undriven 0
  set inverted 0
  foreach inst $insts {
    set enable [net_of $inst SCE]
    set inverters [expr {$enable eq "" ? -1 : [inverters_from_port $enable scan_en]}]
    if {$inverters < 0} {
      incr undriven
    } elseif {$inverters % 2 != 0} {
      incr inverted
      puts "      inverted enable [$inst getName]/SCE"
    }
  }
  result [expr {[llength $insts] > 0 && $undriven == 0 && $inverted == 0}] \
    "[llength $insts] $title: $undriven not driven from scan_en, $inverted inverted"
}

check_enables [lmap name $scan_flops { $block findInst $name }] "scan enables"

check_enables [clock_gates] "gate test enables"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
