# ============================================================================
# port_timing.tcl : port arcs and clock insertion, block or model
# ============================================================================

source flow/common.tcl

set view    $::env(VIEW)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set report  $::env(REPORT)
set slews   $::env(HANDOFF_SLEWS)
set loads   $::env(HANDOFF_LOADS)

# ----------------------------------------------------------------------------
# Block: flat netlist, sign-off's parasitics, hand-off constraints
# ----------------------------------------------------------------------------

proc read_block {} {
  global mode corner handoff
  read_physical_views
  read_corner_views_of $corner
  read_verilog $handoff/rxfe.v
  link_design rxfe
  read_spef $handoff/rxfe_$corner.spef
  read_sdc $handoff/rxfe_$mode.sdc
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

# Cell derates of the top, which the insertion delay inside the model needs
set derate {early 1.0 late 1.0}

proc write_top_constraints {source target} {
  global top_commands derate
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
    set name ""
    regexp {^\s*([a-z_]+)} $command -> name
    if {$name in $top_commands} {
      regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
      puts -nonewline $out $command
    }
    if {$name eq "set_timing_derate"} {
      if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+(?:-cell_delay\s+)?([0-9.]+)\s*$} $command -> side factor]} {
        error "a derate of a form that the insertion check does not read: [string trim $command]"
      }
      dict set derate $side $factor
    }
    set command ""
  }
  close $out
}

proc read_model {} {
  global mode handoff report
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef $handoff/rxfe.lef
  read_liberty $::env(MODEL)
  read_verilog tests/handoff/rxfe_top.v
  link_design rxfe_top

  set top_sdc [file rootname $report].sdc
  write_top_constraints $handoff/rxfe_$mode.sdc $top_sdc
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
set clock_sources {}
foreach clock [names [all_clocks]] {
  set sources [names [get_property [get_clocks $clock] sources]]
  lappend clock_ports {*}$sources
  dict set clock_sources $clock $sources
}

# Each query writes the worst path's arc at the port, in ns: setup and hold
# as a model states them (latency inside the block and the register's own
# check, without uncertainty or reconvergence credit), and an output's
# arrival after the clock edge. A path under set_max_delay or set_min_delay
# is written as an exception, and a query without a path as none.
#
# The timer returns the worst path of each path group. A reset pin reaches
# the synchronizers' data pins and, in test mode, the registers' reset pins,
# which form a group of their own, so the path of least slack is taken.
#
# Slews and loads change no path, only its delay, so every query is made at
# the first point of the grid and only those that found a path at the others.
# A query from a clock to an output takes about 40 ms, which left nine full
# points at over three minutes a block.
set timed {}

proc query {out point port kind edge clock args} {
  global timed
  set key [list $port $kind $edge $clock]
  if {$point ne [first_point] && ![dict exists $timed $key]} {
    return
  }
  set path_end ""
  foreach candidate [find_timing_paths {*}$args] {
    if {$path_end eq "" || [$candidate slack] < [$path_end slack]} {
      set path_end $candidate
    }
  }
  if {$path_end eq ""} {
    puts $out [format "%s %-24s %-11s %-5s %-9s %-9s %s" $point $port $kind $edge $clock none -]
    return
  }
  dict set timed $key 1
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
  puts $out [format "%s %-24s %-11s %-5s %-9s %-9s %.6f" $point $port $kind $edge $clock $type [expr {$value * 1e9}]]
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Index that a group opened at or after start closes at
proc group_end {text start} {
  set depth 0
  set index [string first "\{" $text $start]
  while {$index >= 0} {
    set open  [string first "\{" $text [expr {$index + 1}]]
    set close [string first "\}" $text [expr {$index + 1}]]
    incr depth
    while {$close >= 0 && ($open < 0 || $close < $open)} {
      incr depth -1
      if {$depth == 0} {
        return $close
      }
      set close [string first "\}" $text [expr {$close + 1}]]
    }
    set index $open
  }
  error "unbalanced braces after $start"
}

# The model's clock tree path tables of one pin, as index and values by
# min or max and edge
proc tree_tables {liberty port} {
  set in [open $liberty]
  set text [read $in]
  close $in

  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "no pin $port in $liberty"
  }
  set pin [string range $text $start [group_end $text $start]]
  set tables {}
  foreach {timing} [regexp -all -inline -indices {timing\(\)\s*\{} $pin] {
    set group [string range $pin [lindex $timing 0] [group_end $pin [lindex $timing 0]]]
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $group -> side]} {
      continue
    }
    foreach edge {rise fall} {
      set pattern [string map [list EDGE $edge] {cell_EDGE\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
      if {![regexp $pattern $group -> template values]} {
        error "$port: $side clock tree path without a cell_$edge table"
      }
      set index {0.0}
      if {$template ne "scalar"} {
        set pattern {lu_table_template\(NAME\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\("([^"]*)"\)\s*;\s*\}}
        set pattern [string map [list NAME $template] $pattern]
        if {![regexp $pattern $text -> index]} {
          error "$port: template $template is no table of input slew alone"
        }
        set index [split $index ,]
      }
      dict set tables $side $edge [list $index [split $values ,]]
    }
  }
  return $tables
}

# A table's value at one slew, between its two nearest indices or past its
# ends along the last two, as the timer reads a table
proc table_value {table slew} {
  lassign $table index values
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set at 0
  while {$at < [llength $index] - 2 && $slew > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Earliest and latest arrival at the registers behind each clock pin, edge by
# edge, once every pin has a clock of its own. The model holds the tree
# inside it as clock tree path arcs, which the timer adds to the latency at
# the pin without a derate, so the model's side is derated here as the top
# derates the model's other delays.
#
# The timer gives that latency only at a model pin that also launches
# outputs. For any other pin of the model, as core_clk and adc_clk in shift,
# the clock tree path tables are read from the model and taken at the slew.
proc insertion {out slew point} {
  global view derate clock_sources clock_of
  set options {-digits 6}
  if {$view eq "model"} {
    lappend options -include_internal_latency
  }
  utl::teeStringBegin
  report_clock_latency {*}$options
  set text [utl::teeStringEnd]

  set latencies {}
  set clock ""
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge to]} {
      if {$edge ne $to} {
        error "clock latency of $clock from $edge to $to"
      }
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
      if {$clock eq "" || $edge eq ""} {
        error "clock latency without its clock or edge: $line"
      }
      dict set latencies $clock $edge [list $early $late]
    } elseif {![regexp {^\s*$|^\s+min\s+max$|^-+$|source latency$|network latency |skew$|^\[(INFO|WARNING) } $line]} {
      error "unparsed line of the clock latency report: $line"
    }
  }

  dict for {clock sources} $clock_sources {
    foreach port $sources {
      set pin_clock [dict get $clock_of $port]
      set tables {}
      if {$view eq "model" && ![dict exists $latencies $pin_clock]} {
        set tables [tree_tables $::env(MODEL) $port]
      }
      foreach edge {rise fall} {
        if {[dict exists $latencies $pin_clock $edge]} {
          lassign [dict get $latencies $pin_clock $edge] early late
        } elseif {[dict exists $tables min $edge] && [dict exists $tables max $edge]} {
          set early [table_value [dict get $tables min $edge] $slew]
          set late  [table_value [dict get $tables max $edge] $slew]
        } else {
          if {$point eq [first_point]} {
            foreach kind {tree_early tree_late} {
              puts $out [format "%s %-24s %-11s %-5s %-9s %-9s %s" $point $port $kind $edge $clock none -]
            }
          }
          continue
        }
        if {$view eq "model"} {
          set early [expr {$early * [dict get $derate early]}]
          set late  [expr {$late * [dict get $derate late]}]
        }
        puts $out [format "%s %-24s %-11s %-5s %-9s %-9s %.6f" $point $port tree_early $edge $clock clock $early]
        puts $out [format "%s %-24s %-11s %-5s %-9s %-9s %.6f" $point $port tree_late $edge $clock clock $late]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Grid of input slews and output loads
# ----------------------------------------------------------------------------

proc grid_point {slew load} {
  return [format "%-6s %-6s" $slew $load]
}

proc first_point {} {
  global slews loads
  return [grid_point [lindex $slews 0] [lindex $loads 0]]
}

set out [open $report w]
puts $out "view $view $mode $corner slews [join $slews ,] loads [join $loads ,]"
set ports 0
foreach slew $slews {
  foreach load $loads {
    set_input_transition $slew [all_inputs]
    set_load -pin_load $load [all_outputs]
    set point [grid_point $slew $load]

    set ports 0
    foreach port [names [all_inputs]] {
      if {$port in $clock_ports} {
        continue
      }
      incr ports
      foreach clock [names [all_clocks]] {
        foreach edge {rise fall} {
          set from [list -${edge}_from [get_ports $port] -to [get_clocks $clock]]
          query $out $point $port setup $edge $clock {*}$from -path_delay max
          query $out $point $port hold  $edge $clock {*}$from -path_delay min
        }
      }
    }
    foreach port [names [all_outputs]] {
      incr ports
      foreach clock [names [all_clocks]] {
        foreach edge {rise fall} {
          set to [list -from [get_clocks $clock] -${edge}_to [get_ports $port]]
          query $out $point $port late  $edge $clock {*}$to -path_delay max
          query $out $point $port early $edge $clock {*}$to -path_delay min
        }
      }
    }
  }
}

# A clock at several pins, as scan_clk in shift, is timed pin by pin, with
# no uncertainty since none enters the insertion delay
set clock_of [clock_per_port 0.0 0.0]
foreach slew $slews {
  foreach load $loads {
    set_input_transition $slew [all_inputs]
    set_load -pin_load $load [all_outputs]
    insertion $out $slew [grid_point $slew $load]
  }
}
close $out
puts "Port timing: $ports ports and [dict size $clock_of] clock pins of the $view in $mode at $corner,\
      [llength $slews] slews by [llength $loads] loads, written to $report"
