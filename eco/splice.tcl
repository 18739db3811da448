# ============================================================================
# splice.tcl : scratch routes of the changed nets into the patch
# ============================================================================

source flow/common.tcl
source eco/wires.tcl

load_stage $::env(ECO_FROM)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set list [open $::env(ECO_NETS)]
set changed [split [string trim [read $list]] "\n"]
close $list

# Each changed net takes the scratch session's wire. A net whose wire was
# held there takes its old paths and the wires of its branch nets.
set branches {}
set list [open $::env(ECO_KEPT)]
while {[gets $list line] >= 0} {
  if {[llength $line] > 1} {
    dict set branches [lindex $line 0] [lrange $line 1 end]
  }
}
close $list

set routes [read_net_statements $::env(ECO_ROUTES) [concat $changed {*}[dict values $branches]]]
set old_routes [read_net_statements $::env(ECO_OLD_ROUTES) [dict keys $branches]]
set spliced 0
set paths 0
set dropped 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO fault: changed net $name is not in the patched database"
  }
  if {![dict exists $routes $name]} {
    error "ECO fault: changed net $name is not in the scratch DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wiring [wiring_paths [dict get $routes $name]]
  if {[dict exists $branches $name]} {
    if {![dict exists $old_routes $name]} {
      error "ECO fault: held net $name is not in the pruned DEF"
    }
    set old_wiring [lsearch -all -inline -not -exact [wiring_paths [dict get $old_routes $name]] {}]
    encode_paths $net $old_wiring
    set old_rects [wire_rects $net]
    odb::dbWire_destroy [$net getWire]
    set wiring [concat $wiring $old_wiring]

    # The router lays patches over a branch's pin island, which is old
    # wire of the net. Those that lie within an old shape are left out, to
    # avoid loose patches on top of the wire.
    foreach branch [dict get $branches $name] {
      if {![dict exists $routes $branch]} {
        error "ECO fault: branch $branch of $name is not in the scratch DEF"
      }
      foreach path [wiring_paths [dict get $routes $branch]] {
        if {[regexp {^(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $path -> layer x y x1 y1 x2 y2]} {
          set patch [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          set covered 0
          foreach rect $old_rects {
            lassign $rect rect_layer rx1 ry1 rx2 ry2
            if {$rect_layer eq $layer && $rx1 <= [lindex $patch 0] && $ry1 <= [lindex $patch 1]
                && [lindex $patch 2] <= $rx2 && [lindex $patch 3] <= $ry2} {
              set covered 1
              break
            }
          }
          if {$covered} {
            incr dropped
            continue
          }
        }
        lappend wiring $path
      }
    }
  }
  set wiring [lsearch -all -inline -not -exact $wiring {}]
  if {[llength $wiring] > 0} {
    encode_paths $net $wiring
    incr spliced
    incr paths [llength $wiring]
  }
}
puts "ECO splice: $spliced of [llength $changed] changed nets given their routes ($paths paths)"
puts "ECO splice: $dropped branch patches left out, each within old wire of its net"

global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/$::env(ECO_TO)_antenna.rpt

save_stage $::env(ECO_TO)
