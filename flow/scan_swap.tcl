# ============================================================================
# scan_swap.tcl : every flop but the controllers' to its scan twin
# ============================================================================

source flow/common.tcl
source flow/settings/scan.tcl

load_stage 2_floorplan

set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has two more pins, so each flop is rebuilt under its own name with
# the same connections and placement group; the scan data input is left open
# for the stitch
proc swap_to_twin {inst twin_master scan_enable} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $twin_master $name]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  swap_to_twin $inst [[ord::get_db] findMaster [dict get $scan_twin $master]] $scan_enable
  incr swapped
}

puts "Scan flops: $swapped swapped, $kept kept plain"

save_stage 3_scan
