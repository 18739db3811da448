# ============================================================================
# handoff_timer_arcs.tcl : checks of long port nets timed at each slew
# ============================================================================

# The session of flow/handoff.tcl, which writes the views of the release
source flow/handoff.tcl

set model  $handoff/rxfe_${mode}_$corner.lib
set report $handoff/rxfe_${mode}_$corner.arcs

# ----------------------------------------------------------------------------
# Ports and clocks
# ----------------------------------------------------------------------------

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_full_name $clock]
  }
}

set data_ports {}
foreach port [all_inputs] {
  if {![dict exists $clock_of [get_full_name $port]]} {
    lappend data_ports $port
  }
}

# ----------------------------------------------------------------------------
# Ports whose net delay grows with slew
# ----------------------------------------------------------------------------

# Late delay from the port to the farthest load on its net, or nothing for a
# port without an arrival, as a pin held by a case setting
proc net_delay {port} {
  set delay ""
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    foreach edge {rise fall} {
      if {[catch {expr {[get_property $load arrival_max_$edge] - [get_property $port arrival_max_$edge]}} value]} {
        continue
      }
      if {$delay eq "" || $value > $delay} {
        set delay $value
      }
    }
  }
  return $delay
}

# The writer states each check with the delay of a step through the port's
# net, so the checks of a port whose net delay grows over the models' range
# (0.02 to 0.5 ns) by more than 1 ps are timed again at each slew.
set range_end 0.5
set delays {}
foreach slew [list 0.0 $range_end] {
  set_input_transition $slew $data_ports
  foreach port $data_ports {
    dict lappend delays [get_full_name $port] [net_delay $port]
  }
}
set ports {}
dict for {port pair} $delays {
  lassign $pair step ramp
  if {$step ne "" && $ramp ne "" && $ramp - $step > 0.001} {
    lappend ports $port
  }
}

# ----------------------------------------------------------------------------
# Checks at each slew
# ----------------------------------------------------------------------------

# The writer's slews of the constrained pins, with both ends of the models'
# range, so that no table reads the end of the range between its indices
set in [open $model]
set text [read $in]
close $in
set slews [list 0.0 0.02 $range_end]
foreach template [regexp -all -inline {lu_table_template\(\w+\)\s*\{[^\}]*\}} $text] {
  if {[regexp {variable_2\s*:\s*constrained_pin_transition} $template]
      && [regexp {index_2\("([^"]*)"\)} $template -> index]} {
    lappend slews {*}[split $index ,]
  }
}
set slews [lsort -real -unique $slews]

# Setup and hold as the model states them: latency inside the block and the
# register's own check, without uncertainty, from the check of least slack.
# The clock pins keep the writer's step, so only the constrained pin moves.
proc check_value {port kind edge clock} {
  set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
  set path_end ""
  foreach candidate [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $path_delay] {
    if {$path_end eq "" || [$candidate slack] < [$path_end slack]} {
      set path_end $candidate
    }
  }
  if {$path_end eq "" || ![$path_end is_check]} {
    return ""
  }
  set start [get_property [lindex [get_property $path_end points] 0] arrival]
  set data [expr {[$path_end data_arrival_time] - [sta::time_ui_sta $start]}]
  set latency [$path_end target_clk_delay]
  if {$kind eq "setup"} {
    return [expr {($data - $latency + [$path_end margin]) * 1e9}]
  }
  return [expr {($latency + [$path_end margin] - $data) * 1e9}]
}

set out [open $report w]
puts $out "# port kind edge related_pin slew value, in ns"
set_input_transition 0.0 [all_inputs]
foreach slew $slews {
  set_input_transition $slew [get_ports $ports]
  foreach port $ports {
    dict for {pin clock} $clock_of {
      foreach kind {setup hold} {
        foreach edge {rise fall} {
          set value [check_value $port $kind $edge $clock]
          if {$value ne ""} {
            puts $out [format "%s %s %s %s %s %.6f" $port $kind $edge $pin $slew $value]
          }
        }
      }
    }
  }
}
close $out
puts "Timer arcs: [llength $ports] of [llength $data_ports] data ports with a net delay that grows with slew\
      ([join $ports {, }]), [llength $slews] slews, written to $report"
