# ============================================================================
# check_common.tcl : stage loading and clock gates for the checks
# ============================================================================

# Sourced after flow/common.tcl and the clock tree settings, whose procs and
# gate patterns it uses

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

proc is_clock_gate {inst} {
  foreach pattern $::gated_roots {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source flow/settings/spares.tcl

# A spare counts as unused while every input sits on a tie cell's net. Once
# a change wires one in, the checks take it as any other cell.
proc unused_spare {inst} {
  if {![string match $::spare_prefix* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::spare_tie} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Stage at one corner
# ----------------------------------------------------------------------------

proc read_stage_at {stage corner} {
  global flow_dir
  read_corner_views_of $corner
  read_db $flow_dir/$stage.odb
}

proc stage_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Mode and parasitics
# ----------------------------------------------------------------------------

proc read_mode {mode} {
  global constraints_dir
  set ::clock_tree_built 1
  read_constraints $constraints_dir/rxfe_$mode.sdc
  set_layout_rc
}

# Routed stages are extracted, placed ones estimated from placement
proc read_stage_parasitics {routed} {
  global platform
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}
