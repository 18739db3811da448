# ============================================================================
# common.tcl : kit views, constraints and stage checkpoints
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kind {1024x64 1024x32 512x32 256x32 64x64}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Technology LEF and cells as sign-off reads them, from the kit's flow
# platform, whose via rules the extraction uses. The SRAM views are the kit's
# own: the platform's copies of two kinds differ only in giving the read data
# a capacitance limit of 6.4e-14 pF, the kit's 0.064 pF written in farads.
proc kit_view {kind file} {
  global kit platform
  if {[string match RM_* $file]} {
    return $kit/sg13g2_sram/$kind/$file
  }
  return $platform/$kind/$file
}

proc read_physical_views {} {
  global sram_kind
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef [kit_view lef sg13g2_stdcell.lef]
  foreach size $sram_kind {
    read_lef [kit_view lef RM_IHPSG13_1P_${size}_c2_bm_bist.lef]
  }
}

proc read_slow_views {} {
  global sram_kind
  read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach size $sram_kind {
    read_liberty [kit_view lib RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib]
  }
}

# Both timing corners in one session, for the stages that repair hold. The
# SRAMs have no view at -40 C, so the fast corner takes their -55 C view.
proc read_corner_views {} {
  global sram_kind
  define_corners slow fast
  read_liberty -corner slow [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
  read_liberty -corner fast [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach size $sram_kind {
    read_liberty -corner slow [kit_view lib RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib]
    read_liberty -corner fast [kit_view lib RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib]
  }
}

# One corner alone, for the timing views and the checks of them
proc read_corner_views_of {corner} {
  global sram_kind
  set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
  }
  if {![dict exists $views $corner]} {
    error "unknown corner $corner"
  }
  lassign [dict get $views $corner] cell_view sram_view
  read_liberty [kit_view lib sg13g2_stdcell_$cell_view.lib]
  foreach size $sram_kind {
    read_liberty [kit_view lib RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_view.lib]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# CONSTRAINTS_DIR points the stages at another copy of the constraints
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}

# The timer only warns about a name or an exception that matches nothing, so
# its messages are read back and any such constraint stops the stage
proc read_constraints {args} {
  foreach file $args {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
      error "$file: $message"
    }
    set unmatched [lsearch -all -inline -regexp [split $text "\n"] {not found|does nothing}]
    if {[llength $unmatched] > 0} {
      error "$file: [llength $unmatched] constraints match nothing, the first: [lindex $unmatched 0]"
    }
  }
}

# Layout works on the functional constraints with shift timed beside them;
# sign-off reads each mode on its own
proc read_layout_constraints {} {
  global constraints_dir
  read_constraints $constraints_dir/rxfe_func.sdc $constraints_dir/rxfe_scan.sdc
  set_layout_rc
}

# The platform's wire values, with each via at the technology LEF's
# resistance a cut. The platform gives every via 2 ohm against the LEF's
# 20 ohm, which left clock branches rich in vias 0.2 ns early against
# sign-off's extraction and hid hold misses at the fast corner.
# The platform's script writes its values into the technology, which every
# stage saves and the extraction reads, so the LEF's are read from the file.
proc set_layout_rc {} {
  global platform
  source $platform/setRC.tcl
  set layer ""
  set file [open [kit_view lef sg13g2_tech.lef]]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]
              && [[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  close $file
}

# A clock applied at several ports, as scan_clk in shift, becomes a clock per
# port with its period, the default waveform that every clock of the block
# has, and the uncertainty given. The port of the clock's own name, or else
# the first, keeps the clock and the port delays on it; each other port's
# clock takes the port's name. Returns the clock of each source port.
proc clock_per_port {setup hold} {
  set clock_of {}
  foreach clock [all_clocks] {
    set name  [get_full_name $clock]
    set ports {}
    foreach port [get_property $clock sources] {
      lappend ports [get_full_name $port]
    }
    set ports [lsort $ports]
    if {[llength $ports] == 0} {
      continue
    }
    if {[llength $ports] == 1} {
      dict set clock_of [lindex $ports 0] $name
      continue
    }

    set keep [expr {$name in $ports ? $name : [lindex $ports 0]}]
    set period [get_property $clock period]
    set propagated [get_property $clock is_propagated]
    foreach port $ports {
      set port_clock [expr {$port eq $keep ? $name : $port}]
      if {$port ne $keep && [llength [get_clocks -quiet $port_clock]] > 0} {
        error "clock $port_clock exists already, so $name cannot be split at $port"
      }
      create_clock -name $port_clock -period $period [get_ports $port]
      set_clock_uncertainty -setup $setup [get_clocks $port_clock]
      set_clock_uncertainty -hold  $hold  [get_clocks $port_clock]
      if {$propagated} {
        set_propagated_clock [get_clocks $port_clock]
      }
      dict set clock_of $port $port_clock
    }
  }
  return $clock_of
}

# A pin on a tie cell's net holds a constant, as every input of an unused
# spare does, and needs neither clock nor constraint
proc tied_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pins]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Stops on an unconstrained endpoint, a port without a delay, an unclocked
# register, a loop or a generated clock without a source. An input without
# a delay and an endpoint reached only from one pass when a set_max_delay
# bounds them: these are the asynchronous reset pins. A pin on no net is no
# endpoint yet: scan data inputs stay open until the stitch, which checks
# them itself.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
  set text [utl::teeStringEnd]

  set faults {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} {
      continue
    }
    set name [string map {\\[ [ \\] ]} [string trim $line]]
    if {$name eq "" || $kind eq ""} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[tied_pin $pattern]} {
      continue
    }
    if {[string match "input ports missing*" $kind]} {
      set ports [get_ports -quiet $pattern]
      if {[llength $ports] == 0 || [llength [find_timing_paths -from $ports -path_delay max]] == 0} {
        lappend faults [list "input without delay" $name]
      }
    } elseif {[string match "unconstrained endpoint*" $kind]} {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins] == 0} {
        set pins [get_ports -quiet $pattern]
      } elseif {[get_nets -quiet -of_objects $pins] in {"" NULL}} {
        continue
      }
      if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
        lappend faults [list "unconstrained endpoint" $name]
      }
    } else {
      lappend faults [list $kind $name]
    }
  }

  if {[llength $faults] > 0} {
    set counts {}
    foreach fault $faults {
      lassign $fault label name
      dict incr counts $label
      if {[dict get $counts $label] <= 5} {
        puts "Constraint fault: $label $name"
      }
    }
    dict for {label count} $counts {
      puts "Constraint faults: $count $label"
    }
    error "[llength $faults] constraint faults, the first: [join [lindex $faults 0]]"
  }
  puts "Constraints: every endpoint and port constrained"
}

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# The kit's rules, extracted once into $folder/$name.spef
proc extract_routed {folder name args} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$args
  write_spef $folder/$name.spef
}

# That extraction at each corner of scales, read from a copy whose
# capacitance unit carries the corner's scale. A session of one corner reads
# its copy alone.
proc read_scaled_parasitics {folder name scales} {
  foreach {corner scale} $scales {
    set copy $folder/${name}_$corner.spef
    scale_spef_capacitance $folder/$name.spef $copy $scale
    if {[sta::multi_corner]} {
      read_spef -corner $corner $copy
    } else {
      read_spef $copy
    }
    file delete $copy
  }
}

# Only the header changes, so the rest of the file is copied as it stands
proc scale_spef_capacitance {source target scale} {
  set in  [open $source]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  if {$found} {
    fcopy $in $out
  }
  close $in
  close $out
  if {!$found} {
    error "$source: no capacitance unit in the header"
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_stage {name {corners slow}} {
  global flow_dir
  if {$corners eq "both"} {
    read_corner_views
  } else {
    read_slow_views
  }
  read_db $flow_dir/$name.odb
}

proc save_stage {name} {
  global flow_dir
  write_db  $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Clock tree and repair buffers join no group, so legalization pushes one
# that stands in an exclusive region out of it, up to 700 um from its loads.
# Every ungrouped cell inside a region joins that region's group first.
proc legalize_cells {displacement} {
  set block [ord::get_db_block]
  set regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      foreach box [$region getBoundaries] {
        lappend regions $group $box
      }
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach {group box} $regions {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Legalization: $joined cells joined the region that they stand in"
  detailed_placement -max_displacement $displacement
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# The domain whose controller or mux drives a register's clock, traced back
# through clock gates and buffers by the clock_roots of the scan settings;
# none for a clock straight from a port. Clock nets have thousands of loads,
# so each net is traced once. A gated branch with its feed, balance and split
# buffers runs over 20 cells deep, and the bound only stops a loop.
set domain_of_net {}

proc clock_domain {inst} {
  global domain_of_net
  set net [pin_net $inst CLK]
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
  global clock_roots
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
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
    set next [pin_net $source CLK]
    if {$next eq ""} {
      set next [pin_net $source A]
    }
    set net $next
  }
  return none
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

# Groups of at most limit points, as few as can be, cut across the longer
# extent in proportion to the groups that each side takes
proc split_group {points limit} {
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
  set left_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $left_groups / $groups)}]
  return [concat [split_group [lrange $sorted 0 $cut-1] $limit] [split_group [lrange $sorted $cut end] $limit]]
}

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Loads of a net and of the buffers behind it, and those buffers, each with
# its depth below the net
proc buffer_cone {net} {
  set sinks {}
  set buffers {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend buffers $inst [expr {$depth + 1}]
        set output [pin_net $inst X]
        if {$output ne ""} {
          lappend pending $output [expr {$depth + 1}]
        }
      } else {
        lappend sinks $iterm $depth
      }
    }
  }
  return [list $sinks $buffers]
}

# The drivers of the synchronized resets: the bypass mux of each reset
# synchronizer, and every gate that joins two such resets, found among the
# loads of the muxes' trees
proc reset_roots {patterns} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend roots $inst
        break
      }
    }
  }
  set roots [lsort -command compare_names $roots]
  set joins {}
  foreach root $roots {
    foreach {iterm depth} [lindex [buffer_cone [output_net_of $root]] 0] {
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock] && [lsearch -exact $joins $inst] < 0
          && [resets_registers $inst]} {
        lappend joins $inst
      }
    }
  }
  return [concat $roots [lsort -command compare_names $joins]]
}

proc resets_registers {inst} {
  set net [output_net_of $inst]
  if {$net eq ""} {
    return 0
  }
  foreach {iterm depth} [lindex [buffer_cone $net] 0] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      return 1
    }
  }
  return 0
}

# A root's name in its tree: the synchronizer's, or for a joining gate the
# domain of the registers that it resets
proc reset_label {root} {
  if {[regexp {^(.*)\.u_bypass$} [$root getName] -> label]} {
    return [regsub -all {[^A-Za-z0-9]+} $label _]
  }
  foreach {iterm depth} [lindex [buffer_cone [output_net_of $root]] 0] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      return [clock_domain [$iterm getInst]]_link
    }
  }
  return [regsub -all {[^A-Za-z0-9]+} [$root getName] _]
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# Worst setup and hold slack at the enable pins of the clock gates, as the
# library's gating checks against each gate's clock pin give them. Returns
# the pin count, the pins that no check reaches, and the worst slack and its
# pin for setup and for hold.
proc gate_enable_slack {patterns} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend pins [get_pins [$inst getName]/GATE]
        break
      }
    }
  }
  set untimed {}
  set worst {setup {1e30 ""} hold {1e30 ""}}
  foreach pin $pins {
    set name [get_full_name $pin]
    set slacks [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]]
    set timed 1
    foreach {kind slack} $slacks {
      if {$slack eq "" || abs($slack) > 1e6} {
        set timed 0
      }
    }
    if {!$timed} {
      lappend untimed $name
      continue
    }
    foreach {kind slack} $slacks {
      if {$slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $name]
      }
    }
  }
  return [list [llength $pins] $untimed {*}[dict get $worst setup] {*}[dict get $worst hold]]
}

proc report_gate_enables {patterns} {
  lassign [gate_enable_slack $patterns] count untimed setup setup_pin hold hold_pin
  if {[llength $untimed] > 0} {
    puts "Gate enables: [llength $untimed] of $count untimed, the first [lindex $untimed 0]"
  }
  if {$count > [llength $untimed]} {
    puts [format "Gate enables: %d timed, worst setup %.3f ns at %s, worst hold %.3f ns at %s" \
      [expr {$count - [llength $untimed]}] $setup $setup_pin $hold $hold_pin]
  }
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

# Stops on a macro that is movable, off the manufacturing grid, outside the
# core, over another macro or over a placement row
proc check_macros {} {
  set block  [ord::get_db_block]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [string compare $name [$other getName]] < 0
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
          && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        lappend faults "$name stands over row [$row getName]"
        break
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "Macro fault: $fault"
    }
    error "[llength $faults] macro faults, the first: [lindex $faults 0]"
  }
  puts "Macros: [llength $macros] fixed, on the grid, inside the core and clear of each other and of the rows"
}

# Stops on a supply pin of any cell or macro that is not on VDD or VSS, and
# on supply shapes that do not join up. Before legalization the cells' own
# rail shapes stand off the rows, so the grid is then checked without them
# (-floorplanning).
proc check_supplies {args} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "[$inst getName] [[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
      puts "Supply fault: $fault"
    }
    error "[llength $faults] supply pins unconnected, the first: [lindex $faults 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "Supplies: every supply pin on VDD or VSS, both grids whole"
}
