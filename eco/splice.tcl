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

# Each changed net takes the scratch session's wire
set routes [read_net_statements $::env(ECO_ROUTES) $changed]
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
  set wiring [lsearch -all -inline -not -exact [wiring_paths [dict get $routes $name]] {}]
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
