# ============================================================================
# port_timing.tcl : worst paths at every port, block or model
# ============================================================================

source flow/common.tcl

set view    $::env(VIEW)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set report  $::env(REPORT)

# ----------------------------------------------------------------------------
# Block: flat netlist, sign-off's parasitics, hand-off constraints
# ----------------------------------------------------------------------------

proc read_block {} {
  global corner handoff
  read_physical_views
  read_corner_views_of $corner
  read_verilog $handoff/rxfe.v
  link_design rxfe
  read_spef $handoff/rxfe_$corner.spef
  read_sdc $handoff/rxfe_func.sdc
}

# ----------------------------------------------------------------------------
# Model: the block's abstract and one timing model under a top
# ----------------------------------------------------------------------------

# The top keeps the block's clocks, port delays and loads. Each port delay
# loses its -reference_pin, which names a register inside the block, so the
# top counts every budget from its own clock pin.
#
# The derates are kept as well. The model's setup and hold already hold the
# block's 5% derates, but its clock to output arcs are written without them,
# so the top must derate the model's delays as the block does its own. Left
# out, clock to output comes 5% short late and 5% long early.
set top_commands {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_input_delay set_output_delay set_load set_timing_derate
}

proc write_top_constraints {source target} {
  global top_commands
  set in [open $source]
  set text [read $in]
  close $in

  set out [open $target w]
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    if {[regexp {^\s*([a-z_]+)} $command -> name] && $name in $top_commands} {
      regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
      puts -nonewline $out $command
    }
    set command ""
  }
  close $out
}

proc read_model {} {
  global handoff report
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef $handoff/rxfe.lef
  read_liberty $::env(MODEL)
  read_verilog tests/handoff/rxfe_top.v
  link_design rxfe_top

  set top_sdc [file rootname $report].sdc
  write_top_constraints $handoff/rxfe_func.sdc $top_sdc
  read_sdc $top_sdc
}

switch $view {
  block   { read_block }
  model   { read_model }
  default { error "unknown view $view" }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return [lsort $found]
}

# Clock pins take no port budget
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Each query writes the worst path's arc at the port, in ns: setup and hold
# as a model states them (latency inside the block and the register's own
# check, without uncertainty or reconvergence credit), and an output's
# arrival after the clock edge. A path under set_max_delay or set_min_delay
# is written as an exception, and a query without a path as none.
proc query {out port kind edge clock args} {
  set path_end [lindex [find_timing_paths {*}$args] 0]
  if {$path_end eq ""} {
    puts $out [format "%-20s %-6s %-5s %-9s %-9s %s" $port $kind $edge $clock none -]
    return
  }
  if {[$path_end is_path_delay]} {
    set type exception
  } elseif {[$path_end is_check]} {
    set type check
  } elseif {[$path_end is_output_delay]} {
    set type output
  } else {
    error "$port $kind $edge $clock: a path that is no check, output or exception"
  }

  set arrival [$path_end data_arrival_time]
  set start   [get_property [lindex [get_property $path_end points] 0] arrival]
  set data    [expr {$arrival - [sta::time_ui_sta $start]}]
  set latency [$path_end target_clk_delay]
  set margin  [$path_end margin]
  switch $kind {
    setup   { set value [expr {$data - $latency + $margin}] }
    hold    { set value [expr {$latency + $margin - $data}] }
    default { set value $arrival }
  }
  puts $out [format "%-20s %-6s %-5s %-9s %-9s %.6f" $port $kind $edge $clock $type [expr {$value * 1e9}]]
}

set out [open $report w]
puts $out "view $view $corner"
set ports 0
foreach port [names [all_inputs]] {
  if {$port in $clock_ports} {
    continue
  }
  incr ports
  foreach clock [names [all_clocks]] {
    foreach edge {rise fall} {
      set from [list -${edge}_from [get_ports $port] -to [get_clocks $clock]]
      query $out $port setup $edge $clock {*}$from -path_delay max
      query $out $port hold  $edge $clock {*}$from -path_delay min
    }
  }
}
foreach port [names [all_outputs]] {
  incr ports
  foreach clock [names [all_clocks]] {
    foreach edge {rise fall} {
      set to [list -from [get_clocks $clock] -${edge}_to [get_ports $port]]
      query $out $port late  $edge $clock {*}$to -path_delay max
      query $out $port early $edge $clock {*}$to -path_delay min
    }
  }
}
close $out
puts "Port timing: $ports ports of the $view at $corner written to $report"
