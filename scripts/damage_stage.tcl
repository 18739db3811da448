# ============================================================================
# damage_stage.tcl : layout checkpoint copy with one planted fault
# ============================================================================

source flow/common.tcl

set fault  $::env(FAULT)
set target $::env(TARGET)

load_stage $::env(STAGE)
set block [ord::get_db_block]

set macros {}
set registers {}
foreach inst [lsort -command compare_names [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[string match u_regs.* [$inst getName]]} {
    lappend registers $inst
  }
}

switch $fault {
  macro_overlap {
    # The first macro moved half its width onto the second
    lassign $macros first second
    set box [$second getBBox]
    $first setPlacementStatus PLACED
    $first setLocation [expr {[$box xMin] + [[$first getMaster] getWidth] / 2}] [$box yMin]
    $first setPlacementStatus FIRM
    puts "Moved [$first getName] onto [$second getName]"
  }
  open_supply {
    # The VDD pin of the first register file flop taken off its net
    set inst [lindex $registers 0]
    [$inst findITerm VDD] disconnect
    puts "Disconnected VDD of [$inst getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $target
