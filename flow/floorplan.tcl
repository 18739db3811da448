# ============================================================================
# floorplan.tcl : outline, macro row, channels and pins
# ============================================================================

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

read_physical_views
read_slow_views
read_verilog $flow_dir/1_synth.v
link_design rxfe
read_layout_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findSite CoreSite]] ne "NULL"} {
    set site $found
  }
}
set row_height [dbu [$site getHeight]]
set site_width [dbu [$site getWidth]]

set rows  [expr {int(($die_height - 2 * $core_margin_y) / $row_height)}]
set sites [expr {int(($die_width  - 2 * $core_margin_x) / $site_width)}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The rows snap to the site grid, so the core is read back
set core    [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]
puts [format "Core: %.2f x %.2f um from (%.2f, %.2f), %d rows" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 [llength [$block getRows]]]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 on the cells' own grid: 0.48 um across the rows' sites and
# 0.42 um along them, nine tracks to a row
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Macro bottoms sit just above a row boundary, so the row below each macro
# stays whole and its top rail clears the macro. The boundary is one with a
# VDD rail (odd from the core's bottom edge), because the SRAMs' NWell
# reaches 0.225 um below their outline, where the substrate ties under a VSS
# rail would stand 0.125 um from it (NW.f asks 0.24 um).
proc macro_floor {y} {
  global core_y0 row_height macro_rail_clearance
  set index [expr {int(floor(($y - $macro_rail_clearance - $core_y0) / $row_height))}]
  if {$index % 2 == 0} {
    incr index -1
  }
  return [expr {$core_y0 + $index * $row_height + $macro_rail_clearance}]
}

set placed_macros {}
set column_bounds {}
set lower_macros {}

foreach column $macro_columns {
  lassign $column offset stack
  set x [expr {$core_x0 + $offset}]
  set top $core_y1
  set lowest $core_y1
  set widest 0.0

  foreach entry $stack {
    lassign $entry kind pattern
    set candidates {}
    foreach inst [instances_of RM_IHPSG13_1P_${kind}_c2_bm_bist] {
      if {[string match $pattern [$inst getName]] && [lsearch $placed_macros $inst] < 0} {
        lappend candidates $inst
      }
    }
    if {[llength $candidates] == 0} {
      error "no unplaced $kind macro matches $pattern"
    }

    set macro  [lindex $candidates 0]
    set master [$macro getMaster]
    set height [dbu [$master getHeight]]
    set width  [dbu [$master getWidth]]
    set y      [macro_floor [expr {$top - $height}]]

    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $macro_orientation -exact
    $macro setPlacementStatus FIRM
    lappend placed_macros $macro
    puts [format "Macro %-44s %-8s at (%8.2f, %7.2f)" [$macro getName] $kind $x $y]

    if {$top < $core_y1} {
      lappend lower_macros $macro
    }
    set top    [expr {$y - $macro_channel}]
    set lowest $y
    set widest [expr {max($widest, $width)}]
  }
  lappend column_bounds [list $x [expr {$x + $widest}] $lowest]
}

set unplaced [expr {[llength [instances_of RM_IHPSG13_*]] - [llength $placed_macros]}]
if {$unplaced != 0} {
  error "$unplaced macros have no slot in the macro row"
}

# Row pieces shorter than two strap pitches are dropped, so that every rail
# piece crosses at least two TopMetal1 straps of its own net
source flow/settings/grid.tcl
set row_min_width [expr {2 * $pin_strap_pitch + $pin_strap_width}]
cut_rows -halo_width_x $macro_halo -halo_width_y 0 -row_min_width $row_min_width

# No row within the north keep-out of a lower macro in a stack, across the
# macro and its side halos. Short pieces are dropped as above.
proc cut_row_span {row x0 x1} {
  global row_min_width
  set block  [ord::get_db_block]
  set site   [$row getSite]
  set pitch  [$site getWidth]
  set box    [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set pieces 0
  foreach {start end} [list [$box xMin] [expr {min($x0, [$box xMax])}] [expr {max($x1, [$box xMin])}] [$box xMax]] {
    set start [expr {[$box xMin] + (($start - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set count [expr {($end - $start) / $pitch}]
    if {$count * $pitch >= [um $row_min_width]} {
      odb::dbRow_create $block ${name}_$pieces $site $start $origin_y $orient HORIZONTAL $count $pitch
      incr pieces
    }
  }
}

set kept_out 0
foreach macro $lower_macros {
  set box    [$macro getBBox]
  set bottom [$box yMax]
  set top    [expr {$bottom + [um $macro_north_halo]}]
  set x0     [expr {[$box xMin] - [um $macro_halo]}]
  set x1     [expr {[$box xMax] + [um $macro_halo]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > $bottom && [$row_box yMin] < $top && [$row_box xMax] > $x0 && [$row_box xMin] < $x1} {
      cut_row_span $row $x0 $x1
      incr kept_out
    }
  }
}
puts [format "Macro keep-out: %d rows cut over %d lower macros, %.1f um north" \
  $kept_out [llength $lower_macros] $macro_north_halo]
check_macros

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Hard placement blockages along every column side inside the core keep logic
# out of the channels, which stay free for routing; detailed placement and
# repair fill soft ones. The channels inside a stack stay open: the upper
# macro's read registers are fixed there by script, and its address, data and
# enable drivers need the same rows, because its inputs allow 0.6 ns of slew
# and the only way round the lower macro is through the column channels.
proc channel_blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]
}

foreach bounds $column_bounds {
  lassign $bounds x0 x1 bottom
  if {$x0 - $macro_halo >= $core_x0} {
    channel_blockage [expr {$x0 - $macro_halo}] $bottom $x0 $core_y1
  }
  if {$x1 + $macro_halo <= $core_x1} {
    channel_blockage $x1 $bottom [expr {$x1 + $macro_halo}] $core_y1
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Inclusive regions: their members stay inside, and other cells may join them
proc make_region {name x0 x1 members} {
  global core_y0 core_y1
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $core_y0] [um $x1] [um $core_y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells from x %.2f to %.2f" $name [llength $members] $x0 $x1]
}

proc matching_instances {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "no instance matches $pattern"
    }
  }
  return $found
}

# Logic that computes a register's next state, back to the registers, SRAMs
# and ports that feed it. Reset pins are left out, since their trees are
# shared by whole domains.
proc fanin_cone {registers} {
  set visited {}
  set cone {}
  set pending {}
  foreach inst $registers {
    dict set visited [$inst getName] 1
    lappend pending $inst
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $visited [$source getName]] || [[$source getMaster] isBlock]
          || [$source findITerm CLK] ne "NULL"} {
        continue
      }
      dict set visited [$source getName] 1
      lappend cone $source
      lappend pending $source
    }
  }
  return $cone
}

set west_members [matching_instances $west_region_cells]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [clock_domain $inst] eq $west_region_domain} {
    lappend west_members $inst
  }
}

# The adc logic joins its registers in the region. With registers alone
# inside, the placer drew their logic east over the region's edge, and the
# wires that crossed it back overflowed Metal3 along that edge.
lappend west_members {*}[fanin_cone $west_members]
make_region west_region $core_x0 [expr {[lindex $column_bounds 1 0] - $macro_halo}] $west_members

make_region east_region [expr {[lindex $column_bounds end 1] + $macro_halo}] $core_x1 [matching_instances $east_region_cells]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set placed_ports {}
foreach edge {west south east} {
  set ports [edge_ports $pin_order($edge)]
  lassign $pin_span($edge) start end
  set step [expr {($end - $start) / max(1, [llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0.0] }
    }
    place_pin -pin_name $port -layer $pin_layer($edge) -location $location -force_to_die_boundary
    lappend placed_ports $port
    incr index
  }
  puts "Pins: [llength $ports] on the $edge edge"
}

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge"
  }
}

save_stage 2_floorplan
