# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement, one clock domain each
# ============================================================================

source flow/common.tcl
source flow/settings/scan.tcl

load_stage 5_global_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connectivity helpers
# ----------------------------------------------------------------------------

proc flop_loading {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unloaded $input
    }
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Chain items
# ----------------------------------------------------------------------------

# An item is one flop, or a synchronizer's first stage followed by its own
# second stage, so that no chain ends on a first stage and a first stage
# drives nothing but its second
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set followers {}
foreach inst $flops {
  if {[string match $synchronizer_first [$inst getName]]} {
    set second [flop_loading [pin_net $inst Q]]
    if {$second eq ""} {
      error "synchronizer stage [$inst getName] feeds no scan flop"
    }
    dict set followers [$inst getName] $second
  }
}
set seconds [lmap second [dict values $followers] { $second getName }]

foreach domain [dict keys $chain_ports] {
  set items($domain) {}
}
foreach inst $flops {
  if {[lsearch -exact $seconds [$inst getName]] >= 0} {
    continue
  }
  set members [list $inst]
  if {[dict exists $followers [$inst getName]]} {
    lappend members [dict get $followers [$inst getName]]
  }
  set domain [clock_domain $inst]
  if {$domain eq "none"} {
    error "no clock domain found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend items($domain) [list $x $y $members]
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Each domain is cut into horizontal bands of equal length, one per chain.
# A chain runs west along the upper half of its band and back east along the
# lower half, so its head and tail both end near the scan ports on the east edge.
proc item_length {item} {
  return [llength [lindex $item 2]]
}

proc split_by_length {items parts} {
  set total 0
  foreach item $items {
    incr total [item_length $item]
  }
  set groups {}
  set group {}
  set done 0
  set part 1
  foreach item $items {
    lappend group $item
    incr done [item_length $item]
    if {$part < $parts && $done >= $total * $part / $parts} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group
  return $groups
}

proc chain_order {band} {
  set halves [split_by_length [lsort -integer -decreasing -index 1 $band] 2]
  set upper [lsort -integer -decreasing -index 0 [lindex $halves 0]]
  set lower [lsort -integer -increasing -index 0 [lindex $halves 1]]
  set flops {}
  foreach item [concat $upper $lower] {
    lappend flops {*}[lindex $item 2]
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

foreach {domain ports} $chain_ports {
  set bands [split_by_length [lsort -integer -decreasing -index 1 $items($domain)] [llength $ports]]
  foreach port $ports band $bands {
    set chain [chain_order $band]

    set previous [port_net scan_in\[$port\]]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [pin_net $inst Q]
      if {$previous eq ""} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $previous
      }
    }

    # The RTL ties scan_out low; the tie and its buffer give way to the tail
    set bterm [$block findBTerm scan_out\[$port\]]
    set tied [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL"} {
      remove_if_unloaded $tied
    }
    $bterm connect $previous

    puts [format "Chain %d: %-4s %5d flops, from %s to %s" $port $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Placement buffers scan_en as chains of buffers and inverter pairs up to 36
# deep. These are taken out and the scan enables get a tree of their own,
# clustered by place with eight loads to a buffer, the cell library's fanout
# limit. Other loads of scan_en (the clock controllers and the FFT gate) go
# back on the port's net.
set scan_enable [port_net scan_en]
set cone [list [list $scan_enable 0]]
set repeaters {}
set sinks {}
for {set index 0} {$index < [llength $cone]} {incr index} {
  lassign [lindex $cone $index] net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend cone [list [pin_net $inst X] $inverted]
      lappend repeaters $inst
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend cone [list [pin_net $inst Y] [expr {!$inverted}]]
      lappend repeaters $inst
    } elseif {$inverted} {
      error "[$inst getName] reads scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}

set enables {}
foreach iterm $sinks {
  $iterm disconnect
  if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    lappend enables $iterm
  } else {
    $iterm connect $scan_enable
  }
}
foreach inst $repeaters {
  odb::dbInst_destroy $inst
}
foreach entry [lrange $cone 1 end] {
  odb::dbNet_destroy [lindex $entry 0]
}

# Each point is {x y iterm}; every level puts a buffer at the middle of each
# group of eight and hands its input pin to the level above
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set points [lmap iterm $enables { concat [lrange [$iterm getAvgXY] 1 2] [list $iterm] }]
set level 0
set buffers 0
while {[llength $points] > 1} {
  set next {}
  set index 0
  foreach group [split_group $points 8] {
    set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set points $next
  incr level
}
[lindex $points 0 2] connect $scan_enable
global_connect
puts "Scan enable tree: [llength $enables] enables, $buffers buffers in $level levels"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

# Placement may have buffered scan_en, so each enable is traced to the port
proc from_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set net [pin_net [$driver getInst] A]
  }
  return 0
}

set open 0
foreach inst $flops {
  if {[pin_net $inst SCD] eq "" || ![from_port [pin_net $inst SCE] scan_en]} {
    puts "Unstitched: [$inst getName]"
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops are not on a chain"
}
check_supplies -floorplanning

save_stage 6_stitch
write_verilog $flow_dir/6_stitch.v
