# ============================================================================
# scan_en_timing.tcl : scan_en against the shift protocol at one corner
# ============================================================================

source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/clock_tree.tcl
source scripts/check_common.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)
set report $::env(REPORT)
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# ----------------------------------------------------------------------------
# Protocol
# ----------------------------------------------------------------------------

# Tester cycles of 40 ns with scan_clk high from 10 to 30 ns. scan_en
# changes at the start of a cycle, 10 ns before scan_clk rises and 10 ns
# after it falls, as the Protocol section of the Sheetflood-RXFE Integration
# Notes allows.
set scan_period  40.0
set scan_en_lead 10.0
set change       [expr {$scan_period - $scan_en_lead}]
set slowest      12

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

read_stage_at $stage $corner
set block [ord::get_db_block]

# Sign-off's extraction where it is given, which must name every net and pin
# of this layout, and otherwise the flow's own at the corner's scale, as the
# ECO reads it
set folder [file dirname $report]
set extracted ${stage}_scan_en_$corner

proc read_parasitics {} {
  global spef folder extracted corner extraction_scales
  if {$spef eq ""} {
    read_scaled_parasitics $folder $extracted [list $corner [dict get $extraction_scales $corner]]
    return
  }
  utl::teeStringBegin
  read_spef $spef
  set text [utl::teeStringEnd]
  set unmatched [lsearch -all -inline -regexp [split $text "\n"] {not found|has no (pin|node)|names otherwise}]
  if {[llength $unmatched] > 0} {
    error "$spef does not match $::stage: [llength $unmatched] names, the first: [lindex $unmatched 0]"
  }
}

# A copy with a planted fault stacks unrouted cells on a routed pin, which
# the extraction refuses unless told
set planted [expr {[info exists ::env(PLANTED)] && $::env(PLANTED) eq "1"}]

if {$spef eq ""} {
  extract_routed $folder $extracted {*}[expr {$planted ? "-allow_connection_faults" : ""}]
  set source "the layout's extraction at $corner scale [dict get $extraction_scales $corner]"
  if {$planted} {
    append source ", faults of the planted cells allowed"
  }
} elseif {![file exists $spef]} {
  error "no parasitics for the $corner corner: $spef"
} else {
  set source "sign-off's [file tail $spef]"
}

# The port delays of the mode stand at mean clock arrivals, so the
# parasitics are read before the constraints and again after them
read_parasitics
set ::clock_tree_built 1
read_constraints $constraints_dir/rxfe_shift.sdc
read_parasitics
if {$spef eq ""} {
  file delete $folder/$extracted.spef
}
puts "scan_en: $corner on $source"

# ----------------------------------------------------------------------------
# Loads of scan_en
# ----------------------------------------------------------------------------

# Every load behind the port through buffers and delay cells, with the depth
# in cells that the deepest stands at. An inverter ends the cone as a load.
set port_net [[$block findBTerm scan_en] getNet]
lassign [buffer_cone $port_net] cone buffers
set depth 0
set enables {}
set reached {}
set gate_enables 0
set selects {}
set others {}
foreach {iterm level} $cone {
  set depth [expr {max($depth, $level)}]
  set pin [[$iterm getMTerm] getName]
  set name [[$iterm getInst] getName]/$pin
  set master [[[$iterm getInst] getMaster] getName]
  if {$pin eq "SCE"} {
    lappend enables $name
    dict set reached $name 1
    incr gate_enables [string match sg13g2_*lgcp* $master]
  } elseif {$pin eq "S" && [string match sg13g2_mux* $master]} {
    lappend selects $name
  } else {
    lappend others $name
  }
}

# Every scan flop and every gate of the clock trees must be among them. The
# controllers' own gates hold their test enables low.
proc takes_scan_en {inst} {
  if {[unused_spare $inst]} {
    return 0
  }
  return [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [is_clock_gate $inst]}]
}

set all_enables 0
set unreached {}
foreach inst [$block getInsts] {
  if {[takes_scan_en $inst]} {
    incr all_enables
    if {![dict exists $reached [$inst getName]/SCE]} {
      lappend unreached [$inst getName]/SCE
    }
  }
}

# Late rise and fall and early rise and fall at a pin, from the pin change
proc bare_arrival {name} {
  global change
  set pin [get_pins $name]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
    lappend values [expr {$value - $change}]
  }
  return $values
}

# ----------------------------------------------------------------------------
# Shift with scan_en free
# ----------------------------------------------------------------------------

# No mode of the constraints times these paths, because each holds scan_en
# constant. Here it changes at the tester's time, and the controllers' scan
# muxes are held on scan_clk, as in shift, so that every scan enable is
# checked against the shift clock alone.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock scan_clk $change [get_ports scan_en]

set select_arrivals {}
foreach name $selects {
  dict set select_arrivals $name [bare_arrival $name]
}
set other_arrivals {}
foreach name $others {
  dict set other_arrivals $name [bare_arrival $name]
}
foreach name $selects {
  set_case_analysis 1 [get_pins $name]
}

# Worst setup and hold slack over the scan enables, the pin of each, and the
# counts of pins untimed, late and early
proc enable_slack {} {
  global enables
  set worst {setup {1e30 ""} hold {1e30 ""}}
  set untimed {}
  set late 0
  set early 0
  foreach name $enables {
    set pin [get_pins $name]
    set slacks [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]]
    set timed 1
    foreach slack [dict values $slacks] {
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set timed 0
      }
    }
    if {!$timed} {
      lappend untimed $name
      continue
    }
    dict for {kind slack} $slacks {
      if {$slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $name]
      }
    }
    incr late  [expr {[dict get $slacks setup] < 0}]
    incr early [expr {[dict get $slacks hold] < 0}]
  }
  return [list $untimed $late $early {*}[dict get $worst setup] {*}[dict get $worst hold]]
}

lassign [enable_slack] untimed late early setup setup_pin hold hold_pin

set failures {}
if {[llength $enables] == 0} {
  lappend failures "$corner: no scan enable behind scan_en"
}
if {[llength $unreached] > 0} {
  lappend failures "$corner: [llength $unreached] of $all_enables scan enables not reached from scan_en, the first [lindex $unreached 0]"
}
if {[llength $untimed] > 0} {
  lappend failures "$corner: [llength $untimed] of [llength $enables] scan enables untimed, the first [lindex $untimed 0]"
}
if {$setup_pin ne "" && $setup < 0} {
  lappend failures [format "%s setup: %d of %d scan enables late, worst %.3f ns at %s" \
    $corner $late [llength $enables] $setup $setup_pin]
}
if {$hold_pin ne "" && $hold < 0} {
  lappend failures [format "%s hold: %d of %d scan enables early, worst %.3f ns at %s" \
    $corner $early [llength $enables] $hold $hold_pin]
}

# A scan mux must take scan_clk again before its edge, which comes the lead
# after the pin change at the earliest
dict for {name values} $select_arrivals {
  if {$values eq ""} {
    lappend failures "$corner: scan mux select $name untimed"
  } elseif {max([lindex $values 0], [lindex $values 1]) >= $scan_en_lead} {
    lappend failures [format "%s: scan mux select %s sees scan_en %.3f ns after the pin, over the lead of %.1f ns" \
      $corner $name [expr {max([lindex $values 0], [lindex $values 1])}] $scan_en_lead]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "stage      $stage"
puts $out "corner     $corner, $source"
puts $out "protocol   scan_en changes $scan_en_lead ns before scan_clk rises and [expr {$change - $scan_period / 2}] ns after it falls"
puts $out "budget     setup at the first shift edge, the lead plus the scan clock's insertion at each flop, less its"
puts $out "           setup and the mode's uncertainty, with the mode's derates; hold at the last shift edge"
puts $out ""
puts $out [format "tree       %d cells deep to the deepest load, %d buffers, %d loads" $depth [expr {[llength $buffers] / 2}] \
  [expr {[llength $cone] / 2}]]
puts $out [format "loads      %d scan enables (%d of gates), %d scan mux selects, %d others" \
  [llength $enables] $gate_enables [llength $selects] [llength $others]]
puts $out ""
puts $out [format "%-6s %-8s %9s %-64s" Corner Check "Slack ns" Pin]
puts $out [format "%-6s %-8s %9.3f %-64s" $corner setup $setup $setup_pin]
puts $out [format "%-6s %-8s %9.3f %-64s" $corner hold $hold $hold_pin]
puts [format "scan_en: %s with the mode's uncertainty and derates, setup %.3f ns at %s, %d late, hold %.3f ns at %s, %d early" \
  $corner $setup $setup_pin $late $hold $hold_pin $early]
close $out
if {$setup_pin ne ""} {
  report_checks -from [get_ports scan_en] -to [get_pins $setup_pin] -path_delay max -digits 3 >> $report
}
if {$hold_pin ne ""} {
  report_checks -from [get_ports scan_en] -to [get_pins $hold_pin] -path_delay min -digits 3 >> $report
}

# The simulator applies neither uncertainty nor derates
set_clock_uncertainty -setup 0.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.0 [get_clocks scan_clk]
unset_timing_derate
lassign [enable_slack] bare_untimed bare_late bare_early bare_setup bare_setup_pin bare_hold bare_hold_pin

set delays {}
foreach name $enables {
  set values [bare_arrival $name]
  if {$values ne ""} {
    lappend delays [list $name {*}$values]
  }
}

set out [open $report a]
puts $out ""
puts $out [format "Bare, as simulated: setup %.3f ns at %s, %d late; hold %.3f ns at %s, %d early" \
  $bare_setup $bare_setup_pin $bare_late $bare_hold $bare_hold_pin $bare_early]
if {[llength $delays] > 0} {
  set latest [tcl::mathfunc::max {*}[lmap entry $delays { expr {max([lindex $entry 1], [lindex $entry 2])} }]]
  set earliest [tcl::mathfunc::min {*}[lmap entry $delays { expr {min([lindex $entry 3], [lindex $entry 4])} }]]
  set summary [format "scan_en: %s bare delay to %d scan enables %.3f to %.3f ns, tree %d cells deep with %d buffers" \
    $corner [llength $delays] $earliest $latest $depth [expr {[llength $buffers] / 2}]]
  puts $out "\n$summary"
  puts $summary
  puts $out "\nSlowest scan enables, late rise and fall (ns)"
  foreach entry [lrange [lsort -real -decreasing -index 1 $delays] 0 [expr {$slowest - 1}]] {
    puts $out [format "  %-64s %7.3f %7.3f" {*}[lrange $entry 0 2]]
  }
}
puts $out "\nOther loads, late and early arrival (ns)"
dict for {name values} [dict merge $select_arrivals $other_arrivals] {
  if {$values eq ""} {
    puts $out [format "  %-64s untimed" $name]
  } else {
    lassign $values rise fall rise_min fall_min
    puts $out [format "  %-64s %7.3f %7.3f" $name [expr {max($rise, $fall)}] [expr {min($rise_min, $fall_min)}]]
  }
}
puts $out ""
foreach failure $failures {
  puts $out "FAIL  $failure"
}
if {[llength $failures] == 0} {
  puts $out [format "PASS  %s: every one of %d scan enables within the protocol, setup %.3f ns, hold %.3f ns" \
    $corner [llength $enables] $setup $hold]
}
close $out

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
