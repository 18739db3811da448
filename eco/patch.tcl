# ============================================================================
# patch.tcl : listed change wired into unused spares
# ============================================================================

source flow/common.tcl
source flow/settings/scan.tcl

load_stage $::env(ECO_FROM)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The change names the start nets that it joins, each with its driver and,
# where the net is known by its load, that load; the spare pins and the nets
# that they take; and the loads that leave their net for a new one
source $::env(ECO_CHANGE)

# ----------------------------------------------------------------------------
# Lookups that stop on a missing name
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO fault: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO fault: $inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO fault: no net $name"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc split_pin {path} {
  set slash [string last / $path]
  return [list [string range $path 0 $slash-1] [string range $path $slash+1 end]]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# ----------------------------------------------------------------------------
# Start checks
# ----------------------------------------------------------------------------

foreach {name driver load} $start_nets {
  set net [find_net $name]
  set found [driver_of $net]
  if {$found eq "" || [pin_name $found] ne $driver} {
    error "ECO fault: net $name is driven by [expr {$found eq "" ? "nothing" : [pin_name $found]}], not $driver"
  }
  if {$load ne "-"} {
    set iterm [find_iterm {*}[split_pin $load]]
    if {[$iterm getNet] ne $net} {
      error "ECO fault: $load is on [net_name [$iterm getNet]], not on $name"
    }
  }
}

# Every listed spare must still be unused: inputs on its own group's tie
# nets, outputs open
set spares [lsort -unique [lmap {inst pin net} $spare_pins { set inst }]]
foreach name $spares {
  set group [regsub {^(spare_[0-9]+_[0-9]+)_.*$} $name {\1}]
  foreach iterm [[find_inst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "ECO fault: spare output [pin_name $iterm] is on [$net getName]"
    }
    if {[$iterm isInputSignal] && ![string match ${group}_tie_*_net [net_name $net]]} {
      error "ECO fault: spare input [pin_name $iterm] is on [net_name $net], not on a tie net of $group"
    }
  }
}

set new_nets [lsort -unique [lmap {inst pin net} $spare_pins {
  if {[$block findNet $net] ne "NULL"} { continue }
  set net
}]]
foreach name $new_nets {
  if {![regexp {^[a-z][a-z0-9_]*$} $name]} {
    error "ECO fault: $name is neither a start net nor a new net name"
  }
}

# Start cells by master and place, held against the end of the patch
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Spares, their tie nets and the planned trees are don't-touch. The marks
# are lifted while a pin joins or leaves them, and set again after.
set changed_nets {}
set departed {}

proc mark_net {net} {
  global changed_nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set changed_nets [$net getName] $net
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    global departed
    dict lappend departed [$old getName] $iterm
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
  mark_net $old
  mark_net $net
}

foreach name $new_nets {
  odb::dbNet_create $block $name
}

foreach {inst pin net} $spare_pins {
  move_pin [find_iterm $inst $pin] [find_net $net]
}

foreach {inst pin from to} $moved_loads {
  set iterm [find_iterm $inst $pin]
  if {[$iterm getNet] ne [find_net $from]} {
    error "ECO fault: $inst/$pin is on [net_name [$iterm getNet]], not on $from"
  }
  move_pin $iterm [find_net $to]
}

# Every new net has one driver and a load
foreach name $new_nets {
  set net [find_net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "ECO fault: new net $name has $drivers drivers and $loads loads"
  }
}

# A tie net left without loads keeps its tie cell and no wire
set unloaded_ties {}
dict for {name net} $changed_nets {
  if {[string match spare_*_tie_*_net $name]} {
    set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    if {$loads == 0} {
      lappend unloaded_ties $name
    }
  }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# A net that only gains pins keeps its wire, and the router adds the new
# branches. A pin that left a net is written with its box, so that the
# branch of the old wire that reached it can be taken off before routing.
proc pin_entry {kind name iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set box [$iterm getBBox]
  return [list $kind $name [pin_name $iterm] [lsort -unique $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set pins_out [open $flow_dir/$::env(ECO_TO).departed w]
dict for {name iterms} $departed {
  foreach iterm $iterms {
    puts $pins_out [pin_entry departed $name $iterm]
  }
  foreach iterm [[find_net $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      puts $pins_out [pin_entry kept $name $iterm]
    }
  }
}
close $pins_out

dict for {name net} $changed_nets {
  if {[llength [$net getSWires]] > 0} {
    error "ECO fault: changed net $name has special wiring"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "ECO fault: changed net $name has a non-default rule"
  }
}

# ----------------------------------------------------------------------------
# End checks
# ----------------------------------------------------------------------------

set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr differences
  }
}
if {$differences > 0 || [dict size $start_cells] != [llength [$block getInsts]]} {
  error "ECO fault: $differences cells added, moved or resized, [dict size $start_cells] cells at the start and [llength [$block getInsts]] now"
}

puts "ECO patch: [llength $spares] spares wired, [llength $new_nets] new nets, [expr {[llength $moved_loads] / 4}] loads moved,\
  [dict size $changed_nets] nets changed, [dict size $departed] of them lost pins, [llength $unloaded_ties] tie nets without loads"
puts "ECO patch: cells [dict size $start_cells] at the start and [llength [$block getInsts]] now, none moved or resized"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain traced back from its scan_out port through buffers and
# inverters, with the domains of the stitch log
set stitched {}
set log [open $::env(ECO_STITCH_LOG)]
while {[gets $log line] >= 0} {
  if {[regexp {^Chain (\d+): (\w+) } $line -> index domain]} {
    dict set stitched $index $domain
  }
}
close $log

foreach index [lsort -integer [dict keys $stitched]] {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {1} {
    if {"scan_in\[$index\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "ECO fault: chain $index stops at [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops [$inst getName]
      set net [pin_net $inst SCD]
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyhold|inv)} $master]} {
      set net [pin_net $inst A]
    } else {
      error "ECO fault: chain $index passes $master [$inst getName]"
    }
    if {$net eq "" || [llength $flops] > 5000} {
      error "ECO fault: chain $index cannot be followed"
    }
  }
  puts [format "Chain %d: %-4s %5d flops, from %s to %s" $index [dict get $stitched $index] [llength $flops] \
    [lindex $flops end] [lindex $flops 0]]
}

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------

set list [open $flow_dir/$::env(ECO_TO).nets w]
puts $list [join [lsort [dict keys $changed_nets]] "\n"]
close $list

save_stage $::env(ECO_TO)
