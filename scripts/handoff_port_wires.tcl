# ============================================================================
# handoff_port_wires.tcl : port net delays at the model's slews
# ============================================================================

# The session of flow/handoff.tcl, which writes the views of the release
source flow/handoff.tcl

set model  $handoff/rxfe_${mode}_$corner.lib
set report $handoff/rxfe_${mode}_$corner.wires

# ----------------------------------------------------------------------------
# Slews of the model's constrained pins
# ----------------------------------------------------------------------------

set in [open $model]
set text [read $in]
close $in

set slews {0.0}
foreach template [regexp -all -inline {lu_table_template\(\w+\)\s*\{[^\}]*\}} $text] {
  foreach number {1 2} {
    if {[regexp "variable_$number\\s*:\\s*constrained_pin_transition" $template]
        && [regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $template -> index]} {
      lappend slews {*}[split $index ,]
    }
  }
}
set slews [lsort -real -unique $slews]

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_ports $port
  }
}

# The growth of the delay from each data port to each load on its net, from
# a step at the port to each slew, late and early and by edge. The writer
# states every check with the net's delay of a step, which a slow ramp
# through the net's RC lengthens by up to 1/ln 2. Each line gives the least
# and the most growth among the net's loads.
# A port without an arrival, as a pin held by a case setting, gives none
proc net_delay {port load side edge} {
  set property arrival_${side}_$edge
  if {[catch {expr {[get_property $load $property] - [get_property $port $property]}} delay]} {
    return ""
  }
  return $delay
}

set out [open $report w]
puts $out "# port edge slew late_least late_most early_least early_most, in ns"
set step {}
foreach slew $slews {
  set_input_transition $slew $data_ports
  foreach port $data_ports {
    set name [get_full_name $port]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    foreach edge {rise fall} {
      set late {}
      set early {}
      foreach load $loads {
        set key [list $name $edge [get_full_name $load]]
        set delays [list [net_delay $port $load max $edge] [net_delay $port $load min $edge]]
        if {"" in $delays} {
          continue
        }
        if {$slew == 0.0} {
          dict set step $key $delays
        }
        lassign [dict get $step $key] late_step early_step
        lappend late  [expr {[lindex $delays 0] - $late_step}]
        lappend early [expr {[lindex $delays 1] - $early_step}]
      }
      if {[llength $late] == 0} {
        continue
      }
      set late  [lsort -real $late]
      set early [lsort -real $early]
      puts $out [format "%s %s %s %.6f %.6f %.6f %.6f" $name $edge $slew \
        [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
    }
  }
}
close $out
puts "Port wires: [llength $data_ports] data ports at [llength $slews] slews, written to $report"
