# ============================================================================
# netlist_dump.tcl : cells, pins and nets of one netlist, as text
# ============================================================================

source flow/common.tcl

read_physical_views
if {[info exists ::env(ECO_DB)]} {
  read_db $::env(ECO_DB)
} else {
  read_verilog $::env(ECO_NETLIST)
  link_design rxfe
}

# One line a cell, a connected signal pin and a port
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

foreach inst [$block getInsts] {
  puts $out "I [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $out "P [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "T [$bterm getName] [$bterm getIoType] [$net getName]"
}

close $out
