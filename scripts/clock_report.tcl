# ============================================================================
# clock_report.tcl : clock skew and insertion per domain and mode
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
# Targets of the specification
# ----------------------------------------------------------------------------

# SKEW_LIMIT and INSERTION_LIMIT replace them for a test of the check itself,
# and UNTIMED_GATE names a gate whose enable a false path then hides
set skew_limit      0.6
set insertion_limit 2.7
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit $::env(SKEW_LIMIT)
}
if {[info exists ::env(INSERTION_LIMIT)]} {
  set insertion_limit $::env(INSERTION_LIMIT)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_stage_at $stage $corner
set block [ord::get_db_block]

# Sinks are the clock pins of registers and SRAMs behind each controller,
# those behind a clock gate included. The controllers' own flops sample
# scan_en on the functional clock ahead of the controller and talk only to
# its gate, so they are left out.
proc gated_net {net} {
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[is_clock_gate $source]} {
      return 1
    }
    set net [pin_net $source A]
  }
  return 0
}

set sinks {}
set gated {}
set gated_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    continue
  }
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip || [unused_spare $inst]} {
    continue
  }
  foreach pin {CLK A_CLK} {
    if {[set iterm [$inst findITerm $pin]] ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
      if {![dict exists $domain_of_net [$net getName]]} {
        dict set domain_of_net [$net getName] [trace_domain $net]
      }
      set domain [dict get $domain_of_net [$net getName]]
      dict lappend sinks $domain [$inst getName]/$pin
      if {![dict exists $gated $domain]} {
        dict set gated $domain 0
      }
      if {![dict exists $gated_nets [$net getName]]} {
        dict set gated_nets [$net getName] [gated_net $net]
      }
      dict incr gated $domain [dict get $gated_nets [$net getName]]
    }
  }
}
if {[dict exists $sinks none]} {
  error "[llength [dict get $sinks none]] clock pins trace to no controller, the first: [lindex [dict get $sinks none] 0]"
}
foreach domain [dict keys $chain_ports] {
  if {![dict exists $sinks $domain]} {
    error "no clock pin traces to the $domain controller"
  }
}

set routed [stage_routed]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set results {}
set failures {}

# A placed database may be routed globally here (PARASITICS=global), so that
# the trunks are timed on the layers and widths that they will be routed with
set parasitics [expr {$routed ? "extracted" : "placement"}]
if {!$routed && [info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global"} {
  set parasitics global
}

read_mode $mode
if {[info exists ::env(UNTIMED_GATE)]} {
  set_false_path -to [get_pins $::env(UNTIMED_GATE)/GATE]
}
switch $parasitics {
  extracted {
    read_stage_parasitics 1
  }
  global {
    source flow/settings/place.tcl
    source flow/settings/clock_tree.tcl
    source flow/settings/route.tcl
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_stage_parasitics 0
  }
}

dict for {domain pins} $sinks {
  set earliest 1e9
  set latest  -1e9
  set first ""
  set last ""
  set clocks {}
  set unclocked 0
  foreach name $pins {
    set pin [get_pins $name]
    set clock [get_property $pin clocks]
    if {[llength $clock] == 0} {
      incr unclocked
      continue
    }
    lappend clocks {*}[lmap item $clock { get_property $item full_name }]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set first $name
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last $name
    }
  }
  set clocks [lsort -unique $clocks]
  if {$unclocked > 0 || $latest < $earliest} {
    lappend failures "$mode $domain: $unclocked of [llength $pins] clock pins have no clock arrival"
    continue
  }
  set skew [expr {$latest - $earliest}]
  lappend results [list $mode $domain [join $clocks ,] [llength $pins] [dict get $gated $domain] $earliest $latest $skew $first $last]
  if {$skew > $skew_limit} {
    lappend failures [format "%s %s: skew %.3f ns over %.2f" $mode $domain $skew $skew_limit]
  }
  if {$latest > $insertion_limit} {
    lappend failures [format "%s %s: insertion %.3f ns over %.2f at %s" $mode $domain $latest $insertion_limit $last]
  }
}

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------

# Every gate's enable must meet the library's setup and hold checks against
# the gate's clock pin
lassign [gate_enable_slack $gated_roots] gate_count untimed setup setup_pin hold hold_pin
if {$gate_count == 0} {
  lappend failures "$mode gates: no gate matches $gated_roots"
}
if {[llength $untimed] > 0} {
  lappend failures "$mode gates: [llength $untimed] of $gate_count enables untimed, the first [lindex $untimed 0]"
}
if {$gate_count > [llength $untimed]} {
  if {$setup < 0} {
    lappend failures [format "%s gates: setup %.3f ns at %s" $mode $setup $setup_pin]
  }
  if {$hold < 0} {
    lappend failures [format "%s gates: hold %.3f ns at %s" $mode $hold $hold_pin]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "stage      $stage"
puts $out "corner     $corner, $parasitics parasitics, late arrivals"
puts $out "limits     skew $skew_limit ns, insertion $insertion_limit ns"
puts $out ""
puts $out [format "%-8s %-6s %-10s %6s %6s %9s %9s %7s" Mode Domain Clock Sinks Gated "Min ns" "Max ns" "Skew"]
foreach result $results {
  lassign $result mode domain clocks count behind earliest latest skew
  puts $out [format "%-8s %-6s %-10s %6d %6d %9.3f %9.3f %7.3f" $mode $domain $clocks $count $behind $earliest $latest $skew]
}
puts $out ""
foreach result $results {
  lassign $result mode domain clocks count behind earliest latest skew first last
  puts $out "$mode $domain earliest $first, latest $last"
}
puts $out ""
if {$gate_count > [llength $untimed]} {
  puts $out [format "%s gates %d enables timed, worst setup %.3f ns at %s" $mode [expr {$gate_count - [llength $untimed]}] $setup $setup_pin]
  puts $out [format "%s gates %d enables timed, worst hold %.3f ns at %s" $mode [expr {$gate_count - [llength $untimed]}] $hold $hold_pin]
  puts $out ""
}
foreach failure $failures {
  puts $out "FAIL  $failure"
}
if {[llength $failures] == 0} {
  puts $out "PASS  every domain of $mode within skew $skew_limit ns and insertion $insertion_limit ns, every gate enable met"
}
close $out

set text [open $report]
puts [read $text]
close $text
if {[llength $failures] > 0} {
  exit 1
}
