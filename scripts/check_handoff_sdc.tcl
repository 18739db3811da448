# ============================================================================
# check_handoff_sdc.tcl : one hand-off SDC read alone
# ============================================================================

source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
set mode    $::env(MODE)
set sdc     $::env(SDC)

# ----------------------------------------------------------------------------
# Allowed content
# ----------------------------------------------------------------------------

set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
  set_input_delay set_output_delay set_input_transition set_load set_driving_cell
  set_max_capacitance set_max_transition set_max_fanout set_timing_derate
  set_case_analysis set_disable_timing set_false_path set_max_delay set_min_delay
  set_multicycle_path set_units
}
set sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells
  all_inputs all_outputs all_clocks all_registers list
}

set faults {}

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# Every command must be SDC, with object queries alone inside it, so that the
# file reads no other file, variable or procedure
proc check_commands {file} {
  global sdc_commands sdc_queries faults
  set in [open $file]
  set text [read $in]
  close $in

  set count 0
  set number 0
  set command ""
  foreach line [split $text "\n"] {
    incr number
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    set body [string trim $command]
    set command ""
    if {$body eq "" || [string index $body 0] eq "#"} {
      continue
    }
    incr count
    regexp {^(\S+)} $body -> name
    if {$name ni $sdc_commands} {
      lappend faults "line $number: $name is no SDC command"
      continue
    }
    regsub -all {\{[^{}]*\}} $body {{}} bare
    foreach {-> query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$query ni $sdc_queries} {
        lappend faults "line $number: $query is no object query"
      }
    }
    if {[string first "\$" $bare] >= 0} {
      lappend faults "line $number: a variable"
    }
  }
  return $count
}

if {![file exists $sdc]} {
  error "FAIL  $mode: no constraints $sdc"
}
set commands [check_commands $sdc]

# ----------------------------------------------------------------------------
# Fresh session
# ----------------------------------------------------------------------------

read_physical_views
read_corner_views_of slow
read_verilog $handoff/rxfe.v
link_design rxfe
read_spef $handoff/rxfe_slow.spef

# The timer only warns about a name that matches nothing, so the messages
# of the read are kept and any warning fails
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set text [utl::teeStringEnd]
if {$failed} {
  lappend faults "read_sdc stopped: $message"
}
foreach line [split $text "\n"] {
  if {![regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\] (.*)$} $line -> level code message]} {
    continue
  }
  lappend faults "$code $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 9] {
    puts "FAIL  $mode: $fault"
  }
  error "FAIL  $mode: [llength $faults] faults in $sdc"
}
puts "PASS  $mode: $commands commands read alone on the hand-off netlist, every object matched"
