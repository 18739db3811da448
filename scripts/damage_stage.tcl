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

# Count cells of the given master in a chain ahead of a load pin, every one
# at the load's place
proc chain_ahead {pin count cell name} {
  global block
  set master [[ord::get_db] findMaster $cell]
  set driven [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  [$pin getInst] setDoNotTouch 0
  $driven setDoNotTouch 0
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    [$inst findITerm A] connect $driven
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set driven $net
  }
  $pin connect $driven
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
  reset_chain {
    # Twelve small buffers ahead of the core reset's deepest reset pin
    source flow/settings/clock_tree.tcl
    set root [lindex [lmap inst [reset_roots $reset_synchronizers] {
      expr {[string match u_core_rst.* [$inst getName]] ? $inst : [continue]}
    }] 0]
    set pin ""
    set deepest -1
    foreach {iterm depth} [lindex [buffer_cone [output_net_of $root]] 0] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && $depth > $deepest} {
        set pin $iterm
        set deepest $depth
      }
    }
    chain_ahead $pin 12 sg13g2_buf_1 reset_fault
    puts "Twelve buffers ahead of [[$pin getInst] getName]/RESET_B, which stood $deepest deep"
  }
  scan_en_chain {
    # Delay cells ahead of the deepest scan enable of a flop, together slower
    # at the slow corner than the whole budget of the shift protocol
    set pin ""
    set deepest -1
    foreach {iterm depth} [lindex [buffer_cone [[$block findBTerm scan_en] getNet]] 0] {
      if {[[$iterm getMTerm] getName] eq "SCE" && [[$iterm getInst] findITerm SCD] ne "NULL" && $depth > $deepest} {
        set pin $iterm
        set deepest $depth
      }
    }
    chain_ahead $pin 24 sg13g2_dlygate4sd3_1 scan_en_fault
    puts "Delay cells ahead of [[$pin getInst] getName]/SCE, which stood $deepest deep"
  }
  spare_removed {
    # One spare cell taken out of its group, its tie net left as it was
    set inst [$block findInst $::env(SPARE)]
    if {$inst eq "NULL"} {
      error "no spare cell $::env(SPARE)"
    }
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
    set held [lmap net $nets { expr {[$net isDoNotTouch] ? $net : [continue]} }]
    foreach net $held {
      $net setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $held {
      $net setDoNotTouch 1
    }
    puts "Removed $::env(SPARE)"
  }
  spare_wired {
    # One input of a spare moved from its tie net onto a signal net
    set inst [$block findInst $::env(SPARE)]
    set net [$block findNet $::env(NET)]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "no spare cell $::env(SPARE) or net $::env(NET)"
    }
    set iterm [$inst findITerm $::env(PIN)]
    set tie [$iterm getNet]
    foreach object [list $inst $tie $net] {
      $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object [list $inst $tie] {
      $object setDoNotTouch 1
    }
    puts "Moved $::env(SPARE)/$::env(PIN) to $::env(NET)"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $target
