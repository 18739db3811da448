# ============================================================================
# reset_report.tcl : reset tree depth, delay and slack per mode
# ============================================================================

source flow/common.tcl
source flow/settings/scan.tcl
source flow/settings/clock_tree.tcl
source scripts/check_common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

# ----------------------------------------------------------------------------
# Limit of the specification
# ----------------------------------------------------------------------------

# Buffers from a reset root to any of its loads, as the specification
# derives it in its section Resets
set depth_limit 9

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_stage_at $stage $corner
set block [ord::get_db_block]

set roots [reset_roots $reset_synchronizers]
if {[llength $roots] == 0} {
  error "no reset synchronizer matches $reset_synchronizers"
}

set routed [stage_routed]
read_mode $mode
read_stage_parasitics $routed

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Arrivals are those of the reset's release, a rising edge at every reset
# pin. Every pin must have a recovery check. Capture mode takes the removal
# check off the resets from the tester's pins, so a tree may have none.
proc timed {value} {
  return [expr {$value ne "" && abs($value) < 1e6}]
}

set results {}
set failures {}

foreach root $roots {
  set label [reset_label $root]
  set output [output_net_of $root]
  lassign [buffer_cone $output] cone buffers
  set start [get_property [get_pins [$root getName]/X] arrival_max_rise]

  set pins 0
  set depth 0
  set deepest ""
  set untimed 0
  set latest -1e9
  set recovery 1e9
  set removal 1e9
  set recovery_pin ""
  set removal_pin ""
  set domains {}
  foreach {iterm level} $cone {
    if {[[$iterm getMTerm] getName] ne "RESET_B"} {
      continue
    }
    incr pins
    set name [[$iterm getInst] getName]/RESET_B
    if {$level > $depth} {
      set depth $level
      set deepest $name
    }
    lappend domains [clock_domain [$iterm getInst]]
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![timed $arrival] || ![timed $setup]} {
      incr untimed
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    if {$setup < $recovery} {
      set recovery $setup
      set recovery_pin $name
    }
    if {[timed $hold] && $hold < $removal} {
      set removal $hold
      set removal_pin $name
    }
  }
  if {$pins == 0} {
    continue
  }
  set domains [lsort -unique $domains]
  lappend results [list $label [join $domains ,] $pins [expr {[llength $buffers] / 2}] $depth \
    [expr {$latest - $start}] $latest $recovery $removal $deepest $recovery_pin $removal_pin]

  if {$depth > $depth_limit} {
    lappend failures "$mode $label: $depth buffers deep at $deepest, over $depth_limit"
  }
  if {$untimed > 0} {
    lappend failures "$mode $label: $untimed of $pins reset pins untimed"
    continue
  }
  if {$recovery < 0} {
    lappend failures [format "%s %s: recovery %.3f ns at %s" $mode $label $recovery $recovery_pin]
  }
  if {$removal_pin ne "" && $removal < 0} {
    lappend failures [format "%s %s: removal %.3f ns at %s" $mode $label $removal $removal_pin]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "stage      $stage"
puts $out "corner     $corner, [expr {$routed ? "extracted" : "placement"}] parasitics, release edges"
puts $out "limit      $depth_limit buffers from a root to a reset pin"
puts $out ""
puts $out [format "%-8s %-16s %-6s %5s %7s %5s %7s %8s %9s %8s" \
  Mode Root Domain Pins Buffers Depth "Tree ns" "Pin ns" "Recovery" "Removal"]
foreach result $results {
  lassign $result label domains pins buffers depth tree latest recovery removal deepest recovery_pin removal_pin
  if {$removal_pin eq ""} {
    set removal none
  } else {
    set removal [format %.3f $removal]
  }
  puts $out [format "%-8s %-16s %-6s %5d %7d %5d %7.3f %8.3f %9.3f %8s" \
    $mode $label $domains $pins $buffers $depth $tree $latest $recovery $removal]
}
puts $out ""
foreach result $results {
  lassign $result label domains pins buffers depth tree latest recovery removal deepest recovery_pin removal_pin
  puts $out "$mode $label deepest $deepest, recovery at $recovery_pin, removal at [expr {$removal_pin eq "" ? "no pin" : $removal_pin}]"
}
puts $out ""
foreach failure $failures {
  puts $out "FAIL  $failure"
}
if {[llength $failures] == 0} {
  puts $out "PASS  every reset tree of $mode within $depth_limit buffers, recovery and removal met"
}
close $out

set text [open $report]
puts [read $text]
close $text
if {[llength $failures] > 0} {
  exit 1
}
