# ============================================================================
# wires.tcl : DEF net wiring read into and out of the database
# ============================================================================

# Statements of the named nets in a DEF's NETS section, one string each
proc read_net_statements {file names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set statements {}
  set def [open $file]
  set in_nets 0
  set statement ""
  while {[gets $def line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS\s} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {$statement eq "" && ![regexp {^\s*-\s+(\S+)} $line -> name]} {
      continue
    }
    append statement " " $line
    if {[regexp {;\s*$} $line]} {
      if {[dict exists $wanted $name]} {
        dict set statements $name $statement
      }
      set statement ""
    }
  }
  close $def
  return $statements
}

# The paths of a statement's regular wiring, each a list of tokens that
# starts with its layer
proc wiring_paths {statement} {
  set tokens [regexp -all -inline {\S+} $statement]
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 0 || [lindex $tokens $start-1] ne "+"} {
    return {}
  }
  set paths {}
  set path {}
  foreach token [lrange $tokens $start+1 end] {
    if {$token in {";" "+"}} {
      break
    }
    if {$token eq "NEW"} {
      lappend paths $path
      set path {}
    } else {
      lappend path $token
    }
  }
  lappend paths $path
  return $paths
}

# Paths written into a new wire of the net. Only the forms that the router
# writes are taken; any other stops.
proc encode_paths {net paths} {
  global tech block
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    set layer [$tech findLayer [lindex $path 0]]
    if {$layer eq "NULL"} {
      error "ECO fault: [$net getName] names layer [lindex $path 0]"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set index 1
    while {$index < [llength $path]} {
      set token [lindex $path $index]
      if {$token eq "("} {
        set close [lsearch -exact -start $index $path ")"]
        set values [lrange $path $index+1 $close-1]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[lrange $path $index+2 $index+5]
        incr index 7
      } elseif {[$tech findVia $token] ne "NULL"} {
        $encoder addTechVia [$tech findVia $token]
        incr index
      } elseif {[$block findVia $token] ne "NULL"} {
        $encoder addVia [$block findVia $token]
        incr index
      } else {
        error "ECO fault: [$net getName] has wiring that is not taken: $token"
      }
    }
  }
  $encoder end
}

# A via shape's layer boxes where it stands. The shape's box is the via's
# own box moved to its place, which gives the place whatever the
# enclosures.
proc via_rects {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set box [$via getBBox]
  set dx [expr {[$shape xMin] - [$box xMin]}]
  set dy [expr {[$shape yMin] - [$box yMin]}]
  set rects {}
  foreach part [$via getBoxes] {
    lappend rects [list [[$part getTechLayer] getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
      [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
  }
  return [list $via $dx $dy $rects]
}

# Every shape of a net's wire as a layer and box, via cuts and enclosures
# included
proc wire_rects {net} {
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set rects {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lappend rects {*}[lindex [via_rects $shape] 3]
    } else {
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

# A net's wire turned into special wiring of the same shapes, which the
# router keeps as it is, less the shapes listed by layer and box. A via
# with a listed box is held as its other boxes, and its cut as a blockage:
# held as wire, a cut without its enclosure is a violation of the net.
proc hold_wire {net {left_out {}}} {
  global tech cut_blockages
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [via_rects $shape] via dx dy rects
      set kept [lmap rect $rects { if {$rect in $left_out} continue else { set rect } }]
      if {[llength $kept] == [llength $rects]} {
        odb::dbSBox_create $swire $via $dx $dy NONE
        incr count
      } else {
        foreach rect $kept {
          set layer [$tech findLayer [lindex $rect 0]]
          if {[$layer getType] eq "CUT"} {
            lappend cut_blockages [odb::dbObstruction_create [$net getBlock] $layer {*}[lrange $rect 1 4]]
          } else {
            odb::dbSBox_create $swire $layer {*}[lrange $rect 1 4] NONE
          }
          incr count
        }
      }
    } elseif {[list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ni $left_out} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}
