# ============================================================================
# spare_cells.tcl : tied spare cell groups in free sites
# ============================================================================

# Sourced by the detailed placement stage on the legal placement, so the
# spares take free sites and move no other cell. The stack channels between
# the 64x64 SRAMs are full of read path logic, and spares legalized into
# them pushed it round the middle macro.

source flow/settings/scan.tcl
source flow/settings/spares.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set reach [um $spare_reach]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc spare_master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Cells, flops and free sites
# ----------------------------------------------------------------------------

set cell_points {}
foreach domain [dict keys $clock_roots] {
  set flop_points($domain) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_points [list [$box xMin] [$box yMin]]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set domain [clock_domain $inst]
    if {$domain ne "none"} {
      lappend flop_points($domain) [list [$box xMin] [$box yMin]]
    }
  }
}

# Rows less the placement blockages over them, by their lower edge
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend row_list [list $y $row]
  foreach blockage $blockages {
    if {[$blockage yMin] < [$box yMax] && [$blockage yMax] > $y} {
      lappend taken($y) [list [$blockage xMin] [$blockage xMax]]
    }
  }
  if {![info exists taken($y)]} {
    set taken($y) {}
  }
}

proc within {points x y limit} {
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# The free site nearest a point that takes a cell of the given width, rows
# within the window first. Returns x, y and the row, or nothing.
proc free_site {x y width window} {
  global row_list taken site_width
  set best ""
  set best_distance 0
  foreach entry $row_list {
    lassign $entry row_y row
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $window || ($best ne "" && $dy >= $best_distance)} {
      continue
    }
    set box [$row getBBox]
    set origin [$box xMin]
    set edges [lsort -integer -index 0 $taken($row_y)]
    set from $origin
    foreach edge [concat $edges [list [list [$box xMax] [$box xMax]]]] {
      lassign $edge start end
      set to [expr {min($start, [$box xMax])}]
      set first [expr {$origin + (($from - $origin + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$to - $width}]
      set last [expr {$origin + (($last - $origin) / $site_width) * $site_width}]
      if {$last >= $first} {
        set wanted [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        set site_x [expr {min(max($wanted, $first), $last)}]
        set distance [expr {abs($site_x - $x) + $dy}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $site_x $row_y $row]
          set best_distance $distance
        }
      }
      set from [expr {max($from, $end)}]
    }
  }
  return $best
}

proc take_site {inst x y row} {
  global taken
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# ----------------------------------------------------------------------------
# Nodes
# ----------------------------------------------------------------------------

# Each node keeps the nearest free site to its grid point, and is left out
# where no site stands within the snap limit, where no cell stands within
# reach, or where a group already stands within the snap limit
set window [um $spare_snap_limit]
set groups {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
    set x [expr {[$core xMin] + round([$core dx] * ($column + 0.5) / $spare_columns)}]
    set y [expr {[$core yMin] + round([$core dy] * ($row_index + 0.5) / $spare_rows)}]
    set site [free_site $x $y $site_width $window]
    if {$site eq ""} {
      continue
    }
    lassign $site group_x group_y
    if {abs($group_x - $x) + abs($group_y - $y) > $window || ![within $cell_points $group_x $group_y $reach]} {
      continue
    }
    if {[within [lmap group $groups { lrange $group 1 2 }] $group_x $group_y $window]} {
      continue
    }
    set domains {}
    foreach domain [dict keys $clock_roots] {
      if {[within $flop_points($domain) $group_x $group_y $reach]} {
        lappend domains $domain
      }
    }
    lappend groups [list [format "%02d_%d" $column $row_index] $group_x $group_y $domains]
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spares {}
set tie_nets {}
foreach group $groups {
  lassign $group label group_x group_y domains
  set prefix $spare_prefix$label
  set members {}
  foreach {kind cell} $spare_logic {
    lappend members ${prefix}_$kind $cell
  }
  foreach domain $domains {
    lappend members ${prefix}_flop_$domain $spare_flop
  }

  # Each cell in the free site nearest the node
  set inputs {}
  foreach {name cell} $members {
    set master [spare_master $cell]
    set site [free_site $group_x $group_y [$master getWidth] $reach]
    if {$site eq ""} {
      error "no free site for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    take_site $inst {*}$site
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  # Inputs low, at most spare_tie_loads pins to a tie cell
  set index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
    set master [spare_master $spare_tie]
    set tie [odb::dbInst_create $block $master ${prefix}_tie_$index]
    take_site $tie {*}[free_site $group_x $group_y [$master getWidth] $reach]
    set net [odb::dbNet_create $block ${prefix}_tie_${index}_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend spares $tie
    lappend tie_nets $net
    incr index
  }
  puts [format "Spare group %s at (%7.2f, %6.2f): %d cells, flops of %s" $label [dbu $group_x] [dbu $group_y] \
    [expr {[llength $members] / 2 + $index}] [expr {[llength $domains] > 0 ? [join $domains ", "] : "no domain"}]]
}

# ----------------------------------------------------------------------------
# Fixing
# ----------------------------------------------------------------------------

foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set logic_count 0
set flop_count 0
set area 0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $spare_flop} {
    incr flop_count
  } elseif {[$master getName] ne $spare_tie} {
    incr logic_count
  }
}
set per_micron [$block getDbUnitsPerMicron]
puts [format "Spares: %d groups, %d logic cells, %d flops, %d tie cells, %.0f um2" [llength $groups] $logic_count $flop_count \
  [expr {[llength $spares] - $logic_count - $flop_count}] [expr {$area / $per_micron / $per_micron}]]
