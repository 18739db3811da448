# ============================================================================
# hold_compare.tcl : fast-corner hold of the flow against sign-off
# ============================================================================

set mode   $::env(MODE)
set view   $::env(VIEW)
set folder $::env(HOLD_DIR)

set slack_limit 1.0
set endpoints   200
if {[info exists ::env(HOLD_ENDPOINTS)]} {
  set endpoints $::env(HOLD_ENDPOINTS)
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

proc read_fast_views {} {
  global sram_kind
  read_liberty [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach size $sram_kind {
    read_liberty [kit_view lib RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib]
  }
}

# The flow's extraction at the scale of each corner given, read before the
# constraints and again after, as the ECO reads it
proc flow_extraction {corners} {
  global folder extraction_scales constraints_dir mode
  set_layout_rc
  extract_routed $folder flow
  set scales [concat {*}[lmap corner $corners {list $corner [dict get $extraction_scales $corner]}]]
  read_scaled_parasitics $folder flow $scales
  read_constraints $constraints_dir/rxfe_$mode.sdc
  read_scaled_parasitics $folder flow $scales
}

# A net of the SPEF that the design lacks is only a warning
proc read_parasitics {file} {
  utl::teeStringBegin
  read_spef $file
  set text [utl::teeStringEnd]
  set unmatched [lsearch -all -inline -regexp [split $text "\n"] {not found|WARNING}]
  if {[llength $unmatched] > 0} {
    error "$file: [llength $unmatched] warnings, the first: [lindex $unmatched 0]"
  }
}

# Each endpoint's worst hold or removal path below the limit: slack, data
# arrival, launch and capture clock arrivals, pessimism removed and the
# library's check, all in ns
proc write_endpoints {file corner_option} {
  global slack_limit
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_limit {*}$corner_option]
  if {[llength $paths] == 0} {
    error "no hold path below $slack_limit ns"
  }

  set out [open $file w]
  foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]

    # The pin after the startpoint on the way back is the launching clock
    # pin, unless the path starts at a port
    set pins   [[$path path] pins]
    set names  [lmap pin $pins {get_full_name $pin}]
    set next   [lindex $pins [expr {[lsearch -exact $names $start] + 1}]]
    set launch -
    if {$next ne "" && [file dirname [get_full_name $next]] eq [file dirname $start]} {
      set launch [format %.4f [get_property $next arrival_min_rise]]
    }

    puts $out [join [list $end [$path check_role] $start \
      [format %.4f [get_property $path slack]] \
      [format %.4f [expr {1e9 * [$path data_arrival_time]}]] \
      $launch \
      [format %.4f [expr {1e9 * [$path target_clk_delay]}]] \
      [format %.4f [expr {1e9 * [$path check_crpr]}]] \
      [format %.4f [expr {1e9 * [$path margin]}]]] "\t"]
  }
  close $out
  puts "Endpoints: [llength $paths] below $slack_limit ns written to $file"
}

# ----------------------------------------------------------------------------
# Timing of one view
# ----------------------------------------------------------------------------

if {$view ne "compare"} {
  source flow/common.tcl
  source flow/settings/route.tcl
  set stage $::env(STAGE)
  set ::clock_tree_built 1
  set corner_option {}

  switch $view {
    eco {
      load_stage $stage both
      flow_extraction {slow fast}
      set corner_option {-corner fast}
    }
    fast {
      read_fast_views
      read_db $flow_dir/$stage.odb
      flow_extraction fast
    }
    signoff {
      read_fast_views
      read_db $flow_dir/$stage.odb

      # The constraints place port delays at mean clock arrivals, so the
      # parasitics are read before them, and again after for the nets that
      # the constraints load
      read_parasitics $::env(SPEF)
      read_constraints $constraints_dir/rxfe_$mode.sdc
      read_parasitics $::env(SPEF)
    }
    default {
      error "unknown view $view"
    }
  }

  puts "Analysis: [sta::operating_condition_analysis_type], pessimism removal $::sta_crpr_enabled\
    ($::sta_crpr_mode), removal checks $::sta_recovery_removal_checks_enabled,\
    clock gate checks $::sta_gated_clock_checks_enabled"
  puts [format "Worst hold over every corner: %.4f ns" [worst_slack -min]]
  write_endpoints $folder/$view.tsv $corner_option
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {$view eq "compare"} {
  proc read_endpoints {file} {
    set rows {}
    set in [open $file]
    foreach line [split [string trimright [read $in] "\n"] "\n"] {
      set fields [split $line "\t"]
      if {[llength $fields] != 9} {
        error "$file: unparsed line: $line"
      }
      lassign $fields end role start slack arrival launch capture crpr margin
      dict set rows "$end $role" [dict create start $start slack $slack arrival $arrival \
        launch $launch capture $capture crpr $crpr margin $margin]
    }
    close $in
    if {[dict size $rows] == 0} {
      error "$file: no endpoints"
    }
    return $rows
  }

  # Nearest rank
  proc percentile {sorted share} {
    set rank [expr {max(1, int(ceil($share * [llength $sorted])))}]
    return [lindex $sorted [expr {$rank - 1}]]
  }

  set views {eco fast signoff}
  foreach name $views {
    set timing($name) [read_endpoints $folder/$name.tsv]
  }

  set ranked [lsort -real -index 1 [lmap key [dict keys $timing(signoff)] {
    list $key [dict get $timing(signoff) $key slack]
  }]]
  set chosen [lmap entry [lrange $ranked 0 [expr {$endpoints - 1}]] {lindex $entry 0}]

  set missing {}
  foreach key $chosen {
    foreach name {eco fast} {
      if {![dict exists $timing($name) $key]} {
        lappend missing "$key in $name"
      }
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] endpoints untimed or above $slack_limit ns, the first: [lindex $missing 0]"
  }

  # Slack difference of the ECO view from sign-off, split into the parts of
  # the path that moved. A later launch or a longer data path adds slack, a
  # later capture, less pessimism removed or a larger hold check take it off.
  proc parts {flow signoff} {
    set delta {}
    foreach field {launch arrival capture crpr margin} {
      set one [dict get $flow $field]
      set two [dict get $signoff $field]
      dict set delta $field [expr {$one eq "-" || $two eq "-" ? 0.0 : $one - $two}]
    }
    return [list [dict get $delta launch] \
                 [expr {[dict get $delta arrival] - [dict get $delta launch]}] \
                 [expr {-[dict get $delta capture]}] \
                 [expr {-[dict get $delta crpr]}] \
                 [expr {-[dict get $delta margin]}]]
  }

  set rows {}
  foreach key $chosen {
    lassign $key end role
    set a [dict get $timing(eco) $key slack]
    set b [dict get $timing(fast) $key slack]
    set c [dict get $timing(signoff) $key slack]
    lappend rows [list $end $role $a $b $c [expr {$a - $c}] [expr {$b - $c}] \
      {*}[parts [dict get $timing(eco) $key] [dict get $timing(signoff) $key]]]
  }

  set report [open $folder/compare.rpt w]
  proc say {text} {
    global report
    puts $text
    puts $report $text
  }

  say "mode       $mode"
  say "endpoints  [llength $rows], the worst at sign-off's fast corner"
  say "eco        both corners loaded, flow extraction at each scale, fast corner"
  say "fast       fast corner alone, flow extraction at its scale"
  say "signoff    fast corner alone, sign-off parasitics"
  say ""

  # Distribution
  say [format "%-12s %8s %8s %8s %8s %8s" difference max p99 p95 median min]
  foreach {label column} {eco-signoff 5 fast-signoff 6} {
    set sorted [lsort -real [lmap row $rows {lindex $row $column}]]
    say [format "%-12s %8.4f %8.4f %8.4f %8.4f %8.4f" $label [lindex $sorted end] \
      [percentile $sorted 0.99] [percentile $sorted 0.95] [percentile $sorted 0.50] [lindex $sorted 0]]
  }
  say ""

  # Worst ten
  say "worst endpoints at sign-off (ns)"
  say [format "%8s %8s %8s  %s" eco fast signoff endpoint]
  foreach row [lrange $rows 0 9] {
    lassign $row end role a b c
    say [format "%8.4f %8.4f %8.4f  %s (%s)" $a $b $c $end $role]
  }
  say ""

  # Largest differences
  say "largest eco-signoff differences, and the parts of the path behind them (ns)"
  say [format "%8s %8s %8s %8s %8s %8s  %s" difference launch data capture crpr check endpoint]
  foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 9] {
    lassign $row end role a b c ac bc launch data capture crpr margin
    say [format "%8.4f %8.4f %8.4f %8.4f %8.4f %8.4f  %s" $ac $launch $data $capture $crpr $margin $end]
  }
  say ""

  # Every endpoint, to the report alone
  puts $report "every endpoint (ns)"
  puts $report [format "%8s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" \
    eco fast signoff eco-so fast-so launch data capture crpr check endpoint]
  foreach row $rows {
    lassign $row end role a b c ac bc launch data capture crpr margin
    puts $report [format "%8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f  %s (%s)" \
      $a $b $c $ac $bc $launch $data $capture $crpr $margin $end $role]
  }
  close $report
}
