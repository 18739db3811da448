# ============================================================================
# scan_en_timing.tcl : scan_en into the scan enables at one corner
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set spef   $::env(SPEF)
set report $::env(REPORT)

# The controller bench changes scan_en at the start of a tester cycle, 10 ns
# before scan_clk rises, as the Protocol section of the Sheetflood-RXFE
# Integration Notes allows
set scan_period  40.0
set scan_en_lead 10.0
set slowest      12

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

read_corner_views_of $corner
read_db $flow_dir/12_final.odb
if {![file exists $spef]} {
  error "no parasitics for the $corner corner: $spef"
}
read_spef $spef

# Shift with scan_en free, changing at the bench's time. No mode of the
# constraints times this path, because each holds scan_en constant.
set ::clock_tree_built 1
read_constraints $constraints_dir/rxfe_shift.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock scan_clk [expr {$scan_period - $scan_en_lead}] [get_ports scan_en]

set out [open $report w]
puts $out "scan_en at $corner from [file tail $spef], changing $scan_en_lead ns before scan_clk rises"

# ----------------------------------------------------------------------------
# Setup at the first shift edge
# ----------------------------------------------------------------------------

# A scan enable that scan_en reaches later than this takes functional data
# on the first shift pulse after a capture
proc late_enables {title} {
  global out slowest
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_pins */SCE] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set late [llength $paths]
  puts $out "\n$title: $late scan enables late"
  foreach path [lrange $paths 0 [expr {$slowest - 1}]] {
    puts $out [format "  %-64s slack %7.3f ns" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  if {$late == 0} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_pins */SCE] -path_delay max]
  }
  set worst [lindex $paths 0]
  puts [format "scan_en: %s, %d scan enables late, worst slack %.3f ns at %s" $title $late \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  return $worst
}

set worst [late_enables "with the mode's uncertainty and derates"]
puts $out ""
close $out
report_checks -from [get_ports scan_en] -to [get_property $worst endpoint] -path_delay max -digits 3 >> $report
set out [open $report a]

# The simulator applies neither
set_clock_uncertainty -setup 0.0 [get_clocks scan_clk]
unset_timing_derate
late_enables "bare, as simulated"

# ----------------------------------------------------------------------------
# Delay to the scan enables
# ----------------------------------------------------------------------------

set offset [expr {$scan_period - $scan_en_lead}]
set delays {}
foreach pin [get_pins */SCE] {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]

  # A pin that scan_en does not reach reads an infinite arrival
  if {![string is double -strict $rise] || abs($rise) > 1e6 || abs($fall) > 1e6} {
    continue
  }
  lappend delays [list [get_full_name $pin] [expr {$rise - $offset}] [expr {$fall - $offset}]]
}
if {[llength $delays] == 0} {
  error "no scan enable reached from scan_en"
}

set by_rise [lsort -real -index 1 $delays]
set by_fall [lsort -real -index 2 $delays]
set summary [format "scan_en: bare delay to %d scan enables, rise %.3f to %.3f ns, fall %.3f to %.3f ns" \
  [llength $delays] [lindex $by_rise 0 1] [lindex $by_rise end 1] [lindex $by_fall 0 2] [lindex $by_fall end 2]]
puts $out "\n$summary\n\nSlowest, rise and fall (ns)"
foreach entry [lrange [lreverse $by_rise] 0 [expr {$slowest - 1}]] {
  puts $out [format "  %-64s %7.3f %7.3f" {*}$entry]
}
puts $summary
close $out
