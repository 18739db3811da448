# ============================================================================
# clock_tree.tcl : controllers, gates, clock trunks, leaf trees and repair
# ============================================================================

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/clock_tree.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl

load_stage 7_place both
read_layout_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc cells_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches $patterns"
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# Input pins on a net, without those of the given cells
proc loads_of {net {skipped {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $skipped [$iterm getInst]] < 0} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc compare_x {a b} {
  return [expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point inside the core and inside the logic band
proc band_point {x y} {
  global core trunk_top
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [um 20])}]
  set y [expr {min(max($y, [$core yMin]), [um $trunk_top])}]
  return [list $x $y]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The domain whose controller root drives a clock net, traced back through
# buffers. A clock from another gate or from no controller stops the stage.
proc root_domain {net} {
  global controllers
  for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    dict for {domain setting} $controllers {
      if {[$inst getName] eq [dict get $setting root]} {
        return $domain
      }
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "[$net getName] comes from [$inst getName], not from a controller root"
    }
    set net [pin_net $inst A]
  }
  error "a clock net traces to no controller root"
}

# Branch names follow the gate's unit, such as u_fir1_g_word_3
proc gate_label {gate} {
  set path [regsub {(\.u_bank_gate)?\.u_cell$} [$gate getName] ""]
  return [string trim [regsub -all {[^A-Za-z0-9]+} $path _] _]
}

set gates [cells_matching $gated_roots]
set gate_domain {}
set gate_labels {}
foreach gate $gates {
  set domain [root_domain [pin_net $gate CLK]]
  set root_net [output_net [$block findInst [dict get $controllers $domain root]]]
  if {[pin_net $gate CLK] ne $root_net} {
    puts "Gate [$gate getName] moves from [[pin_net $gate CLK] getName] onto the $domain root"
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $root_net
  }
  set label [gate_label $gate]
  if {$label in [dict values $gate_labels]} {
    error "two gates take the branch name $label"
  }
  dict set gate_domain [$gate getName] $domain
  dict set gate_labels [$gate getName] $label
}

proc sink_count {iterm} {
  return [llength [loads_of [output_net [$iterm getInst]]]]
}

proc compare_sinks {a b} {
  return [expr {[sink_count $b] - [sink_count $a]}]
}

# A domain's gates, those with the most sinks first
proc gates_of {domain} {
  global gates gate_domain
  set mine [lmap gate $gates { expr {[dict get $gate_domain [$gate getName]] eq $domain ? [$gate findITerm CLK] : [continue]} }]
  return [lmap iterm [lsort -command compare_sinks $mine] { $iterm getInst }]
}

# ----------------------------------------------------------------------------
# Controllers
# ----------------------------------------------------------------------------

# Cells side by side in rows around the point, as many rows as keep the
# block about as tall as it is wide; legalization follows
proc place_around {cells point} {
  global row_height site_width controller_rows
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [expr {max($controller_rows, int(ceil(sqrt(double($width) / $row_height))))}]
  set rows [expr {$rows | 1}]
  lassign $point x y
  set x [expr {$x - $width / $rows / 2}]
  set y [expr {$y - $y % $row_height}]
  set index 0
  set next_x {}
  foreach inst $cells {
    set row [expr {$index % $rows}]
    if {[llength $next_x] <= $row} {
      lappend next_x $x
    }
    set cell_x [lindex $next_x $row]
    set cell_y [expr {$y + ($row - $rows / 2) * $row_height}]
    $inst setLocation [expr {$cell_x - $cell_x % $site_width}] $cell_y
    $inst setPlacementStatus PLACED
    lset next_x $row [expr {$cell_x + [[$inst getMaster] getWidth]}]
    incr index
  }
  return $rows
}

set controller_point {}
set controller_cells {}

# The root comes last among the controller's cells and the gates follow it,
# the deepest first, so that those on the root stand next to it
dict for {domain setting} $controllers {
  set mine  [gates_of $domain]
  set root  [$block findInst [dict get $setting root]]
  set cells [cells_matching [dict get $setting cells]]
  set cells [concat [lsearch -all -inline -not -exact $cells $root] [list $root] $mine]
  set sinks [loads_of [output_net $root] $cells]
  foreach gate $mine {
    lappend sinks {*}[loads_of [output_net $gate] $cells]
  }
  set point [band_point {*}[centroid $sinks]]
  set rows [place_around $cells $point]
  dict set controller_point $domain $point
  dict set controller_cells $domain $cells
  puts [format "Controller %-4s %2d cells with %2d gates in %d rows at (%.0f, %.0f) for %d sinks" \
    $domain [llength $cells] [llength $mine] $rows [dbu [lindex $point 0]] [dbu [lindex $point 1]] [llength $sinks]]
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_cells {}
set trunk_nets {}

# Verilog gives cells and nets one name space, so each trunk net is named
# after its driver with a suffix, which names derived from it drop again
proc stem {net} {
  return [regsub {_net$} [$net getName] ""]
}

# A chain of trunk buffers from one point to another, the last one at the
# far end and the first one a step out, or at the start where a clock pin
# or a gate would otherwise drive the first step. The first buffer's input
# joins the given net; the last buffer's output net is returned.
proc trunk_chain {net from to stages name {first 1} {cell ""}} {
  global block trunk_master trunk_cells trunk_nets
  set master [expr {$cell eq "" ? $trunk_master : [[ord::get_db] findMaster $cell]}]
  lassign $from x0 y0
  lassign $to x1 y1
  set driven $net
  for {set stage $first} {$stage <= $stages} {incr stage} {
    set x [expr {$stages == 0 ? $x0 : round($x0 + ($x1 - $x0) * $stage / double($stages))}]
    set y [expr {$stages == 0 ? $y0 : round($y0 + ($y1 - $y0) * $stage / double($stages))}]
    set inst [odb::dbInst_create $block $master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_${stage}_net]
    [$inst findITerm A] connect $driven
    [$inst findITerm X] connect $output
    $inst setLocation {*}[band_point $x $y]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    lappend trunk_nets $output
    set driven $output
  }
  return $driven
}

# Trunk buffers are dont_touch once placed, so that mark is lifted while
# one of their inputs moves
proc move_loads {loads net} {
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

# ----------------------------------------------------------------------------
# Pin trunks
# ----------------------------------------------------------------------------

# From each clock pin to every controller that it feeds
dict for {domain setting} $controllers {
  set cells [dict get $controller_cells $domain]
  set to [dict get $controller_point $domain]
  foreach port [dict get $setting pins] {
    set net   [[$block findBTerm $port] getNet]
    set loads [loads_of $net]
    set mine  {}
    foreach iterm $loads {
      if {[lsearch -exact $cells [$iterm getInst]] >= 0} {
        lappend mine $iterm
      }
    }
    set from [port_point $port]
    set stages [expr {max(1, int(ceil([dbu [distance $from $to]] / $trunk_spacing)))}]
    set end [trunk_chain $net $from $to $stages clock_trunk_${port}_$domain 0]
    move_loads $mine $end
    lappend trunk_nets $net
    puts [format "Trunk %-9s to the %-4s controller: %d buffers over %.0f um" \
      $port $domain [expr {$stages + 1}] [dbu [distance $from $to]]]
  }
}

# ----------------------------------------------------------------------------
# Branch trunks
# ----------------------------------------------------------------------------

# Sinks cut into bands along the strip; each band gets a trunk to its centroid
proc sink_bands {loads} {
  global sink_band_width
  set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set count [expr {max(1, int(ceil([dbu [expr {$high - $low}]] / $sink_band_width)))}]
  set width [expr {($high - $low) / double($count) + 1}]
  set bands [lrepeat $count {}]
  foreach iterm $loads x $xs {
    set index [expr {int(($x - $low) / $width)}]
    lset bands $index [concat [lindex $bands $index] [list $iterm]]
  }
  return [lsearch -all -inline -not -exact $bands {}]
}

# The controllers' muxes and the gates are small cells, so each drives one
# trunk buffer beside it, which drives the rest of the tree. The gates stay on
# their controller's output, ahead of that buffer, because their branches
# are the domain's latest.
proc root_buffer {root name} {
  global gates
  set net [output_net $root]
  set loads [loads_of $net $gates]
  set point [$root getLocation]
  set output [trunk_chain $net $point $point 1 $name]
  move_loads $loads $output
  return $output
}

# A root drives its root buffer, the named gates and the gates with the most
# sinks itself, since the deepest branches set the domain's insertion and
# every other load slows the root. The other gates hang on feed buffers
# beside the root, eight to a buffer, and more than one feed hang on common
# feeds of their own.
proc feed_gates {root domain} {
  global gates leaf_cluster_size gate_feed_buffer gates_on_root root_gates
  set net [output_net $root]
  set named {}
  set others {}
  set gate_loads [lmap iterm [loads_of $net] {
    expr {[lsearch -exact $gates [$iterm getInst]] >= 0 ? $iterm : [continue]}
  }]
  foreach iterm [lsort -command compare_sinks $gate_loads] {
    if {[lsearch -exact $root_gates [[$iterm getInst] getName]] >= 0} {
      lappend named $iterm
    } else {
      lappend others $iterm
    }
  }
  set on_root [expr {[llength $named] + $gates_on_root}]
  set loads [concat $named $others]
  if {[llength $loads] <= $on_root} {
    return 0
  }
  set fed [lsort -command compare_x [lrange $loads $on_root end]]
  set feeds [expr {int(ceil([llength $fed] / double($leaf_cluster_size)))}]
  set size [expr {int(ceil([llength $fed] / double($feeds)))}]
  set point [$root getLocation]

  # Feeds hang on common feed buffers at one depth, up to eight each, so
  # that every fed gate sits two buffers below the root
  set commons [expr {$feeds > 1 ? int(ceil($feeds / double($leaf_cluster_size))) : 0}]
  if {$commons + $on_root + 1 > $leaf_cluster_size} {
    error "$domain has [llength $loads] gates, more than two levels of feed buffers take"
  }
  set common_nets {}
  for {set index 0} {$index < $commons} {incr index} {
    set name [expr {$commons == 1 ? "clock_feed_$domain" : "clock_feed_${domain}_common_$index"}]
    lappend common_nets [trunk_chain $net $point $point 1 $name 1 $gate_feed_buffer]
  }
  set per_common [expr {$commons > 0 ? int(ceil($feeds / double($commons))) : 0}]
  for {set index 0} {$index < $feeds} {incr index} {
    set group [lrange $fed [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set driver [expr {$commons > 0 ? [lindex $common_nets [expr {$index / $per_common}]] : $net}]
    move_loads $group [trunk_chain $driver $point $point 1 clock_feed_${domain}_$index 1 $gate_feed_buffer]
  }
  return [expr {$feeds + $commons}]
}

# A root with more branches than the kit's fanout limit drives them through
# one more level of trunk buffers beside it, so every branch of the root
# keeps the same depth
proc limit_fanout {net} {
  global leaf_cluster_size
  set loads [lsort -command compare_x [loads_of $net]]
  if {[llength $loads] <= $leaf_cluster_size} {
    return
  }
  set point [[[driver_of $net] getInst] getLocation]
  set groups [expr {int(ceil([llength $loads] / double($leaf_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    move_loads $group [trunk_chain $net $point $point 1 [stem $net]_fanout_$index]
  }
}

proc report_branch {label index band to stages} {
  puts [format "Branch %-20s %d: %4d sinks at (%4.0f, %3.0f), %d buffers" \
    $label $index [llength $band] [dbu [lindex $to 0]] [dbu [lindex $to 1]] $stages]
}

set tap_nets {}
set domain_taps {}
set roots {}
set feeds 0
dict for {domain setting} $controllers {
  lappend roots $domain [dict get $setting root] $domain
}
foreach gate $gates {
  lappend roots [dict get $gate_domain [$gate getName]] [$gate getName] [dict get $gate_labels [$gate getName]]
}

foreach {domain root_name label} $roots {
  set root  [$block findInst $root_name]
  set gated [expr {$label ne $domain}]
  set from  [band_point {*}[lrange [[$root findITerm [expr {$gated ? "GCLK" : "X"}]] getAvgXY] 1 2]]

  # A gate whose sinks form one band drives a single chain to it, which
  # starts beside the gate and ends at the band's tap. Near sinks leave
  # that chain at the one buffer beside the gate.
  if {$gated} {
    set bands [sink_bands [loads_of [output_net $root]]]
    if {[llength $bands] == 1} {
      set band  [lindex $bands 0]
      set to    [band_point {*}[centroid $band]]
      set reach [dbu [distance $from $to]]
      set stages [expr {$reach <= $gate_tap_reach ? 0 : max(1, int(ceil($reach / $trunk_spacing)))}]
      lappend trunk_nets [output_net $root]
      set tap [trunk_chain [output_net $root] $from $to $stages clock_branch_${label}_0 0]
      move_loads $band $tap
      lappend tap_nets $tap
      dict lappend domain_taps $domain $tap
      report_branch $label 0 $band $to [expr {$stages + 1}]
      continue
    }
  }

  set net   [root_buffer $root clock_root_$label]
  set loads [loads_of $net [concat {*}[dict values $controller_cells]]]
  set bands [sink_bands $loads]
  if {!$gated} {
    incr feeds [feed_gates $root $domain]
  }

  # Each band's trunk is as long as its own distance asks; the balance below
  # brings the near bands up to the latest
  set index 0
  foreach band $bands {
    set to [band_point {*}[centroid $band]]
    set stages [expr {max(1, int(ceil([dbu [distance $from $to]] / $trunk_spacing)))}]
    set tap [trunk_chain $net $from $to $stages clock_branch_${label}_$index]
    move_loads $band $tap
    lappend tap_nets $tap
    dict lappend domain_taps $domain $tap
    report_branch $label $index $band $to $stages
    incr index
  }
  lappend trunk_nets $net
  limit_fanout $net
}
puts "Gates: [llength $gates] roots of their own, $feeds feed buffers, [llength $tap_nets] taps"

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Placement repair strings each synchronized reset through chains of small
# buffers, the core reset through over 20 of them. Each reset is rebuilt as
# the clock branches are, with a root buffer beside its driver, a trunk to
# the centroid of each band of its loads, and under each tap a tree of at
# most eight loads a buffer. The repairs leave these trees as they are.
proc tap_tree {tap iterms name leaf_cell tree_cell} {
  global block leaf_cluster_size
  set points [lmap iterm $iterms { concat [lrange [$iterm getAvgXY] 1 2] [list $iterm] }]
  set level 0
  set cells {}
  while {[llength $points] > $leaf_cluster_size} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $tree_cell}]]
    set next {}
    set index 0
    foreach group [split_group $points $leaf_cluster_size] {
      set inst [odb::dbInst_create $block $master ${name}_${level}_$index]
      set net [odb::dbNet_create $block ${name}_${level}_${index}_net]
      [$inst findITerm X] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $tap
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
    [output_net $inst] setDoNotTouch 1
  }
  return $level
}

# The buffers of a net's cone give way to a planned tree of the given kind,
# which names its cells. Returns the loads, the buffers taken out and the
# depth at which the deepest load stood.
proc planned_tree {net cone repeaters point kind label leaf_cell tree_cell} {
  global trunk_nets trunk_spacing
  set sinks [lmap {iterm depth} $cone { set iterm }]
  set deepest [tcl::mathfunc::max 0 {*}[lmap {iterm depth} $cone { set depth }]]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach {inst depth} $repeaters {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set trunk [trunk_chain $net $point $point 1 ${kind}_root_$label]
  set from [band_point {*}$point]
  set index 0
  foreach band [sink_bands $sinks] {
    set to [band_point {*}[centroid $band]]
    set stages [expr {max(1, int(ceil([dbu [distance $from $to]] / $trunk_spacing)))}]
    set tap [trunk_chain $trunk $from $to $stages ${kind}_trunk_${label}_$index]
    set levels [tap_tree $tap $band ${kind}_tree_${label}_$index $leaf_cell $tree_cell]
    puts [format "%s %-12s %d: %4d loads at (%4.0f, %3.0f), %d trunk buffers, %d levels below" \
      [string totitle $kind] $label $index [llength $band] [dbu [lindex $to 0]] [dbu [lindex $to 1]] $stages $levels]
    incr index
  }
  lappend trunk_nets $trunk
  limit_fanout $trunk
  return [list [llength $sinks] [expr {[llength $repeaters] / 2}] $deepest]
}

foreach root [reset_roots $reset_synchronizers] {
  set label [reset_label $root]
  set net [output_net $root]
  lassign [buffer_cone $net] cone repeaters
  if {[llength $cone] / 2 <= $leaf_cluster_size && [llength $repeaters] == 0} {
    continue
  }
  lassign [planned_tree $net $cone $repeaters [$root getLocation] reset $label $reset_leaf_buffer $reset_tree_buffer] loads removed deepest
  puts "Reset $label: $loads loads, $removed repair buffers taken out, up to $deepest deep"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Left to the repairs, scan_en became a chain of 35 cells, which carried its
# rise after a capture past the first shift edge. Everything behind the port
# buffer gets a planned tree as the resets do: the scan enables of flops and
# gates, and the controllers' scan_en synchronizers and scan muxes. The tree
# would take an inverter in the cone for a load, so one stops the stage.
proc enable_source {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  return $net
}

set source [enable_source]
lassign [buffer_cone $source] cone repeaters
set gate_enables 0
foreach {iterm depth} $cone {
  set inst [$iterm getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    error "scan_en passes the inverter [$inst getName]"
  }
  if {[[$iterm getMTerm] getName] eq "SCE" && [lsearch -exact $gates $inst] >= 0} {
    incr gate_enables
  }
}
if {$gate_enables != [llength $gates]} {
  error "scan_en reaches $gate_enables of [llength $gates] gate test enables"
}
set driver [driver_of $source]
set point [expr {$driver eq "" ? [port_point scan_en] : [[$driver getInst] getLocation]}]
lassign [planned_tree $source $cone $repeaters $point test scan_en $scan_en_leaf_buffer $scan_en_tree_buffer] loads removed deepest
if {$driver ne ""} {
  [$driver getInst] setDoNotTouch 1
}
$source setDoNotTouch 1
puts "Test scan_en: $loads loads with $gate_enables gate test enables, $removed repair buffers taken out, up to $deepest deep"

# ----------------------------------------------------------------------------
# Legalization and rules
# ----------------------------------------------------------------------------

legalize_cells $max_displacement

# Trunks and controllers stay where they are and as they are through the
# leaf trees and every repair
foreach inst [concat $trunk_cells {*}[dict values $controller_cells]] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_clearance
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunks: [llength $trunk_cells] buffers, [llength [lsort -unique $trunk_nets]] nets on the trunk rule"

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] \
  -buf_list $leaf_buffers -sink_clustering_size $leaf_cluster_size \
  -max_skew $leaf_max_skew -max_slew $leaf_max_slew -apply_ndr none

# The tree builder keeps its buffers out of the exclusive regions, so leaves
# of the adc region's registers stood up to 700 um east of them. Every tree
# buffer whose loads lie in a region moves to their centroid, leaves first,
# and joins that region when it is legalized.
proc region_at {point} {
  lassign $point x y
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

set tree_buffers [lsort -decreasing [lmap inst [$block getInsts] {
  expr {[string match clkbuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set moved 0
foreach name $tree_buffers {
  set inst [$block findInst $name]
  set loads [loads_of [output_net $inst]]
  if {[llength $loads] == 0} {
    continue
  }
  set point [centroid $loads]
  if {[region_at $point] ne "" && [region_at [$inst getLocation]] eq ""} {
    $inst setLocation {*}$point
    incr moved
  }
}
puts "Tree buffers moved into a region: $moved"

# The tree builder hangs up to 20 top buffers on a tap, over the kit's
# fanout limit of 8. Such a tap gets one more level of trunk buffers, each
# over at most eight of them and at their centroid. The balance below evens
# out the depth that this adds.
foreach tap $tap_nets {
  set loads [lsort -command compare_x [loads_of $tap]]
  if {[llength $loads] <= $leaf_cluster_size} {
    continue
  }
  set groups [expr {int(ceil([llength $loads] / double($leaf_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set point [centroid $group]
    set output [trunk_chain $tap $point $point 1 [stem $tap]_split_$index]
    move_loads $group $output
    assign_ndr -ndr clock_trunk -net [$output getName]
  }
}
legalize_cells $max_displacement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs a shallow tree of their own, which clocks
# them about 0.7 ns ahead of the registers of their branch. Each SRAM clock
# pin moves to the nearest leaf buffer of its own branch that has a pin to
# spare, and the buffers that are left without a load are removed.
proc remove_unloaded {net} {
  if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    remove_unloaded $input
  }
}

# The branch of a leaf is the tap net in its name
set tap_names [lmap net $tap_nets { $net getName }]

proc branch_of {inst} {
  global tap_names
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> branch] && $branch in $tap_names} {
    return $branch
  }
  set output [output_net $inst]
  return [expr {[$output getName] in $tap_names ? [$output getName] : ""}]
}

foreach macro [instances_of RM_IHPSG13_*] {
  set pin [$macro findITerm A_CLK]
  set net [$pin getNet]
  set driver [[driver_of $net] getInst]
  set branch [branch_of $driver]
  if {$branch eq ""} {
    error "[$macro getName] A_CLK is driven by [$driver getName], in no branch"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [branch_of $inst] ne $branch} {
      continue
    }
    set leaf_net [output_net $inst]
    if {[llength [loads_of $leaf_net]] >= $leaf_cluster_size} {
      continue
    }
    lassign [$inst getLocation] x y
    set leaf_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_distance < $nearest_distance} {
      set nearest $leaf_net
      set nearest_distance $leaf_distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of $branch has a pin to spare for [$macro getName]"
  }
  move_loads [list $pin] $nearest
  remove_unloaded $net
  puts [format "SRAM clock: %s on %s, %.0f um away" [$macro getName] [$nearest getName] [dbu $nearest_distance]]
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Each tap's leaf tree is as deep as its sink count asks, and gated branches
# stand behind their gate and maybe a feed, so branches end apart by up to a
# nanosecond.
# Early branches get more trunk buffers at their tap, each of which adds
# about one buffer delay, until their latest sink is within a buffer delay of
# a point a margin ahead of the domain's latest. Trunks are timed on global
# routes here, because the placement estimate prices them on the lower layers.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match clk* [$inst getName]] || [string match clock_* [$inst getName]]} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
        continue
      }
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc latest_arrival {net} {
  set latest -1e9
  foreach iterm [tree_sinks $net] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

dict for {domain taps} $domain_taps {
  set latest {}
  foreach tap $taps {
    dict set latest [$tap getName] [latest_arrival $tap]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  foreach tap $taps {
    set stages [expr {max(0, int(($target - $balance_margin - [dict get $latest [$tap getName]]) / $balance_stage_delay))}]
    puts [format "Balance %-28s latest %.3f ns of %.3f, %d buffers" [$tap getName] [dict get $latest [$tap getName]] $target $stages]
    if {$stages == 0} {
      continue
    }
    set loads [loads_of $tap]
    set point [[driver_of $tap] getInst]
    set point [$point getLocation]
    set output [trunk_chain $tap $point $point $stages [stem $tap]_balance]
    move_loads $loads $output
  }
}
legalize_cells $max_displacement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
# Repairs would otherwise buffer a trunk net of many loads with a small cell
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  $net setDoNotTouch 1
}

# Port budgets follow the tree once the constraints are read again
set ::clock_tree_built 1
read_layout_constraints
estimate_parasitics -placement
report_clock_latency -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

legalize_cells $max_displacement
global_connect
check_placement -verbose
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Sinks behind a macro
# ----------------------------------------------------------------------------

# The tree builder clusters sinks by distance alone, so a leaf in one channel
# of the 64x64 stack took a register of the next channel, and its wire ran
# round the macro between them (0.6 ns late at that register). Such a sink
# moves to the nearest leaf of its branch on its own side with a pin to spare.
# Hold repair also moves registers aside where rows are packed, one of them
# from the upper to the lower channel, so this runs after the last repair.
set macro_boxes [lmap macro [instances_of RM_IHPSG13_*] { $macro getBBox }]

proc behind_macro {from to} {
  global macro_boxes
  lassign $from x0 y0
  lassign $to x1 y1
  foreach box $macro_boxes {
    if {min($x0, $x1) >= [$box xMin] && max($x0, $x1) <= [$box xMax]
        && min($y0, $y1) <= [$box yMin] && max($y0, $y1) >= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set moved_sinks 0
set stranded_sinks 0
foreach leaf $leaves {
  set leaf_net [output_net $leaf]
  foreach iterm [loads_of $leaf_net] {
    set sink_point [[$iterm getInst] getLocation]
    if {![behind_macro [$leaf getLocation] $sink_point]} {
      continue
    }
    set nearest ""
    set nearest_distance 0
    foreach other $leaves {
      set other_net [output_net $other]
      if {$other eq $leaf || [branch_of $other] ne [branch_of $leaf]
          || [llength [loads_of $other_net]] >= $leaf_cluster_size || [behind_macro [$other getLocation] $sink_point]} {
        continue
      }
      lassign [$other getLocation] x y
      set other_distance [expr {abs($x - [lindex $sink_point 0]) + abs($y - [lindex $sink_point 1])}]
      if {$nearest eq "" || $other_distance < $nearest_distance} {
        set nearest $other_net
        set nearest_distance $other_distance
      }
    }
    if {$nearest eq ""} {
      puts "Sink behind a macro: no leaf with room for [[$iterm getInst] getName]"
      incr stranded_sinks
      continue
    }
    move_loads [list $iterm] $nearest
    puts [format "Sink behind a macro: %s from %s to %s, %.0f um away" [[$iterm getInst] getName] [$leaf_net getName] \
      [$nearest getName] [dbu $nearest_distance]]
    incr moved_sinks
  }
}
foreach leaf $leaves {
  remove_unloaded [output_net $leaf]
}
puts "Sinks behind a macro: $moved_sinks moved to a leaf on their side, $stranded_sinks left"

estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_gate_enables $gated_roots

save_stage 8_clock_tree
write_verilog $flow_dir/8_clock_tree.v
