# ============================================================================
# check_spares.tcl : spare groups, their reach and the spare table
# ============================================================================

source scripts/spare_table.tcl

set reference $::env(REFERENCE)
set report    $::env(REPORT)
set used_list [expr {[info exists ::env(USED)] ? $::env(USED) : ""}]

set out [open $report w]
set failures 0

proc result {ok text} {
  global out failures
  set line [expr {$ok ? "PASS  $text" : "FAIL  $text"}]
  puts $line
  puts $out $line
  if {!$ok} {
    incr failures
  }
}

proc note {text} {
  global out
  puts "NOTE  $text"
  puts $out "NOTE  $text"
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set reach       [um $spare_reach]
set least_share 0.01

set logic_kinds [dict keys $spare_logic]
set flop_kinds  [lmap domain [dict keys $clock_roots] { string cat flop_ $domain }]

# Fill, decap, well tap, end cap and antenna diode cells count as no cell
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Cells of the layout
# ----------------------------------------------------------------------------

set cell_points {}
set placed      0
set cell_area   0.0
set macro_area  0.0
set spare_area  0.0
foreach domain [dict keys $clock_roots] {
  dict set flop_points $domain {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[physical_only $master] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  incr placed
  set cell_area [expr {$cell_area + $area}]
  if {[info exists spare_kind([$inst getName])]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  lassign [centre $inst] x y
  lappend cell_points [list $x $y [$inst getName]]
  if {[string match sg13g2_*df* [$master getName]]} {
    set domain [clock_domain $inst]
    if {$domain ne "none"} {
      dict lappend flop_points $domain [list $x $y [$inst getName]]
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]

# ----------------------------------------------------------------------------
# Table against the document
# ----------------------------------------------------------------------------

set generated {}
foreach row $rows {
  dict set generated [lindex [split $row ,] 0] $row
}

set documented {}
set unparsed {}
set missing [expr {![file exists $reference]}]
if {!$missing} {
  set handle [open $reference]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines 0] ne $table_note} {
    lappend unparsed "line 1 is not the generated note"
  }
  if {[lindex $lines 1] ne $table_header} {
    lappend unparsed "line 2 is not the header"
  }
  set number 2
  foreach line [lrange $lines 2 end] {
    incr number
    set fields [split $line ,]
    lassign $fields cell kind type x y group region
    if {[llength $fields] != 7 || ![regexp {^spare_([0-9]+_[0-9]+)_([a-z0-9_]+)$} $cell -> cell_group cell_kind]
        || $cell_group ne $group || $cell_kind ne $kind || ![regexp {^sg13g2_[a-z0-9_]+$} $type]
        || ![string is double -strict $x] || ![string is double -strict $y] || $region ni {west east between}} {
      lappend unparsed "line $number: $line"
    } elseif {[dict exists $documented $cell]} {
      lappend unparsed "line $number repeats $cell"
    } else {
      dict set documented $cell $line
    }
  }
}

proc first_names {names} {
  set shown [join [lrange $names 0 4] " "]
  return [expr {[llength $names] > 5 ? "$shown ..." : $shown}]
}

set only_document {}
set changed {}
dict for {cell line} $documented {
  if {![dict exists $generated $cell]} {
    lappend only_document $cell
  } elseif {[dict get $generated $cell] ne $line} {
    lappend changed $cell
  }
}
set only_layout [lmap cell [dict keys $generated] { expr {[dict exists $documented $cell] ? [continue] : $cell} }]

if {$missing} {
  result 0 "table: no $reference"
} elseif {[llength $unparsed] > 0} {
  result 0 "table: $reference has [llength $unparsed] unparsed lines, the first: [lindex $unparsed 0]"
} elseif {[llength $only_document] + [llength $only_layout] + [llength $changed] == 0} {
  result 1 "table: the [llength $rows] spare cells of $stage match $reference"
} else {
  set parts {}
  foreach {label names} [list "only in the document" $only_document "only in the layout" $only_layout "changed" $changed] {
    if {[llength $names] > 0} {
      lappend parts "[llength $names] $label ([first_names $names])"
    }
  }
  result 0 "table: $reference differs from $stage, [join $parts {, }]"
}

# ----------------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------------

# A metal-only change lists the spares that it wired in, one name a line.
# Those must be wired, and every other spare must still be tied and open.
set used {}
if {$used_list ne ""} {
  set bad_lines {}
  if {![file exists $used_list]} {
    lappend bad_lines "no file"
  } else {
    set handle [open $used_list]
    set number 0
    foreach line [split [read $handle] "\n"] {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {![info exists spare_kind($line)] || [regexp {^tie_} $spare_kind($line)] || $line in $used} {
        lappend bad_lines "line $number: $line"
      } else {
        lappend used $line
      }
    }
    close $handle
  }
  if {[llength $bad_lines] > 0 || [llength $used] == 0} {
    result 0 "used: $used_list has [llength $bad_lines] lines that name no unused-kind spare once, the first: [lindex $bad_lines 0]"
  }
}

# ----------------------------------------------------------------------------
# Group contents, ties and open outputs
# ----------------------------------------------------------------------------

set members {}
foreach inst $spare_cells {
  dict lappend members $spare_group([$inst getName]) $inst
}

set tied_inputs 0
set tie_count   0
set tie_nets    {}
set incomplete  0
set wired       {}
dict for {group cells} $members {
  set faults {}
  set in_use [lmap inst $cells { expr {[$inst getName] in $used ? $inst : [continue]} }]
  set ties {}
  set found {}
  foreach inst $cells {
    set kind $spare_kind([$inst getName])
    set master [[$inst getMaster] getName]
    if {[regexp {^tie_[0-9]+$} $kind]} {
      lappend ties $inst
      set wanted $spare_tie
    } elseif {$kind in $flop_kinds} {
      set wanted $spare_flop
    } elseif {$kind in $logic_kinds} {
      set wanted [dict get $spare_logic $kind]
    } else {
      lappend faults "unknown kind $kind"
      continue
    }
    if {$master ne $wanted} {
      lappend faults "$kind is $master, not $wanted"
    }
    lappend found $kind
  }
  foreach kind $logic_kinds {
    if {$kind ni $found} {
      lappend faults "no $kind"
    }
  }
  if {[llength $ties] == 0} {
    lappend faults "no tie cell"
  }

  # Inputs on the group's own ties, outputs on no net, but for the spares in use
  foreach inst $cells {
    if {$inst in $ties} {
      continue
    }
    if {$inst in $in_use} {
      set joined 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set driver [driver_of $net]
        if {[$iterm isOutputSignal] || $driver eq "" || [$driver getInst] ni $ties} {
          set joined 1
        }
      }
      if {$joined} {
        lappend wired [$inst getName]
      } else {
        lappend faults "[$inst getName] is listed as used but still tied and open"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || [$driver getInst] ni $ties} {
          lappend faults "$pin not tied low by the group"
        } else {
          incr tied_inputs
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend faults "$pin drives [$net getName]"
      }
    }
  }

  # Each tie holds only the group's spare inputs, at most spare_tie_loads
  foreach tie $ties {
    incr tie_count
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      lappend faults "[$tie getName] drives nothing"
      continue
    }
    lappend tie_nets $net
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    set strangers [lmap load $loads { expr {$load in $cells ? [continue] : [$load getName]} }]
    if {[llength $loads] == 0 && [llength $in_use] == 0} {
      lappend faults "[$tie getName] drives nothing"
    } elseif {[llength $loads] > $spare_tie_loads} {
      lappend faults "[$tie getName] drives [llength $loads] pins, over $spare_tie_loads"
    }
    if {[llength $strangers] > 0 || [llength [$net getBTerms]] > 0} {
      lappend faults "[$tie getName] also drives [first_names $strangers]"
    }
  }

  if {[llength $faults] > 0} {
    result 0 "group $group: [join $faults {, }]"
    incr incomplete
  }
}
if {$incomplete == 0} {
  result 1 [format "groups: %d groups hold the %d logic kinds each, %d inputs tied low by their %d own tie cells, at most %d pins each, every output open" \
    [dict size $members] [llength $logic_kinds] $tied_inputs $tie_count $spare_tie_loads]
}
if {$used_list ne ""} {
  result [expr {[llength $wired] == [llength $used]}] \
    "used: [llength $wired] of the [llength $used] listed spares are wired in ([first_names $wired])"
}

# ----------------------------------------------------------------------------
# Reach of each kind
# ----------------------------------------------------------------------------

# Worst Manhattan distance from a point to its nearest target, between cell
# centres, which stand nearer the pins that a change wires than the
# placement points do. Targets are binned by the reach, so a target within
# reach lies in a neighbouring bin and only a point with none there is held
# against every target.
proc worst_reach {points targets} {
  global reach
  set bins {}
  foreach target $targets {
    lassign $target x y
    dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $x $y
  }
  set worst -1
  set worst_name ""
  set beyond 0
  foreach point $points {
    lassign $point x y name
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set best -1
    foreach key [list [expr {$column - 1}],[expr {$row - 1}] $column,[expr {$row - 1}] [expr {$column + 1}],[expr {$row - 1}] \
                      [expr {$column - 1}],$row $column,$row [expr {$column + 1}],$row \
                      [expr {$column - 1}],[expr {$row + 1}] $column,[expr {$row + 1}] [expr {$column + 1}],[expr {$row + 1}]] {
      if {[dict exists $bins $key]} {
        foreach {target_x target_y} [dict get $bins $key] {
          set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
          if {$best < 0 || $distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best < 0 || $best > $reach} {
      foreach target $targets {
        lassign $target target_x target_y
        set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
      incr beyond
    }
    if {$best > $worst} {
      set worst $best
      set worst_name $name
    }
  }
  return [list $worst $worst_name $beyond]
}

# After a change, what is left is reported: a kind whose reach has grown
# beyond the limit is noted for the next change, not failed
proc report_reach {label what points targets} {
  global reach spare_reach used
  if {[llength $points] == 0 || [llength $targets] == 0} {
    result 0 "$label: [llength $points] $what and [llength $targets] spares"
    return
  }
  lassign [worst_reach $points $targets] worst name beyond
  set text [format "%s: %d %s, worst %.2f um at %s" $label [llength $points] $what [dbu $worst] $name]
  if {$beyond == 0} {
    result 1 "$text, within $spare_reach um"
  } elseif {[llength $used] > 0} {
    note "$text, $beyond beyond $spare_reach um after the change"
  } else {
    result 0 "$text, $beyond beyond $spare_reach um"
  }
}

set kind_points {}
foreach inst $spare_cells {
  if {[$inst getName] in $used} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend kind_points $spare_kind([$inst getName]) [list $x $y]
}

foreach kind $logic_kinds {
  report_reach "reach of $kind" "cells" $cell_points [expr {[dict exists $kind_points $kind] ? [dict get $kind_points $kind] : {}}]
}

foreach domain [dict keys $clock_roots] {
  set kind flop_$domain
  report_reach "reach of $kind" "$domain flops" [dict get $flop_points $domain] \
    [expr {[dict exists $kind_points $kind] ? [dict get $kind_points $kind] : {}}]
}

# ----------------------------------------------------------------------------
# Fixed and don't-touch
# ----------------------------------------------------------------------------

set loose {}
foreach inst $spare_cells {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || ![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
}
foreach net $tie_nets {
  if {![$net isDoNotTouch]} {
    lappend loose [$net getName]
  }
}
set text "fixing: [llength $spare_cells] spares and [llength $tie_nets] tie nets"
if {[llength $loose] == 0} {
  result 1 "$text, all fixed and don't-touch"
} else {
  result 0 "$text, [llength $loose] not fixed or not don't-touch ([first_names $loose])"
}

# ----------------------------------------------------------------------------
# Share and area
# ----------------------------------------------------------------------------

set logic_count 0
foreach inst $spare_cells {
  if {$spare_kind([$inst getName]) in $logic_kinds && [$inst getName] ni $used} {
    incr logic_count
  }
}
set share [expr {double($logic_count) / max($placed, 1)}]
result [expr {$share >= $least_share}] \
  [format "share: %d spare logic cells in %d groups, %.2f%% of %d placed standard cells (at least %.0f%%)" \
    $logic_count [dict size $members] [expr {100 * $share}] $placed [expr {100 * $least_share}]]

result 1 [format "area: spares %.0f um2, utilization %.2f%% with them and %.2f%% without over the %.0f um2 core" \
  $spare_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}] $core_area]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

close $out
if {$failures > 0} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
exit 0
