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
    set wiring [concat $wiring [wiring_paths [dict get $old_routes $name]]]
    foreach branch [dict get $branches $name] {
      if {![dict exists $routes $branch]} {
        error "ECO fault: branch $branch of $name is not in the scratch DEF"
      }
      set wiring [concat $wiring [wiring_paths [dict get $routes $branch]]]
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

global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/$::env(ECO_TO)_antenna.rpt

save_stage $::env(ECO_TO)
