# ============================================================================
# parasitics_compare.tcl : routed slack of each endpoint in one view
# ============================================================================

source flow/common.tcl
source flow/settings/route.tcl

set view   $::env(VIEW)
set stage  $::env(STAGE)
set folder $::env(COMPARE_DIR)
file mkdir $folder

# PARASITICS_SCALES stands in for the corner scales of the settings
set scales $extraction_scales
if {[info exists ::env(PARASITICS_SCALES)]} {
  set scales $::env(PARASITICS_SCALES)
}

# Sign-off's SPEF describes the layout of SPEF_STAGE. On any other stage the
# nets that differ from it read wrong values, so the pins of each worst path
# are written for the comparison to leave those paths out.
set spef_stage 12_final
if {[info exists ::env(SPEF_STAGE)]} {
  set spef_stage $::env(SPEF_STAGE)
}
set traced_paths 3000

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Any warning of the reader fails the view, but for a net, pin or node that
# the ECO changed when the stage is not the SPEF's own
proc read_signoff_spef {corner file} {
  global stage spef_stage
  utl::teeStringBegin
  read_spef -corner $corner $file
  set text [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {WARNING|not found}]
  if {$stage ne $spef_stage} {
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-(1647|1650|1654|3493)\] }]
  }
  if {[llength $warnings] > 0} {
    error "$file: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc read_signoff_parasitics {} {
  global signoff_dir
  read_signoff_spef slow $signoff_dir/slow_1p08V_125C.spef
  read_signoff_spef fast $signoff_dir/fast_1p32V_m40C.spef
}

if {$view ni {extract nominal flow signoff}} {
  error "unknown view $view"
}
if {$view ne "extract"} {
  set mode $::env(MODE)
}
set ::clock_tree_built 1

# The release 1.0 ECO read its constraints first and one nominal extraction
# for both corners. The ECO now reads its scaled extraction before the
# constraints and again after, as sign-off's parasitics are read here.
switch $view {
  extract {
    load_stage $stage
    set_layout_rc
    extract_routed $folder extract
    puts "Extraction: $folder/extract.spef"
  }
  nominal {
    load_stage $stage both
    read_constraints $constraints_dir/rxfe_$mode.sdc
    set_layout_rc
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  flow {
    load_stage $stage both
    set_layout_rc
    extract_routed $folder flow
    read_scaled_parasitics $folder flow $scales
    read_constraints $constraints_dir/rxfe_$mode.sdc
    read_scaled_parasitics $folder flow $scales
    puts "Scales: $scales"
  }
  signoff {
    load_stage $stage both
    set signoff_dir $::env(SIGNOFF_SPEF)
    if {$stage ne $spef_stage} {
      set_layout_rc
      extract_routed $folder signoff_base
      read_scaled_parasitics $folder signoff_base $extraction_scales
    }
    read_signoff_parasitics
    read_constraints $constraints_dir/rxfe_$mode.sdc
    read_signoff_parasitics
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, the worst path of every
# endpoint: endpoint, check, startpoint, slack, data arrival and capture
# clock arrival in ns, and where asked the pins of the worst paths
proc write_endpoints {file delay corner trace} {
  global traced_paths
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path at the $corner corner"
  }
  set ranked [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]]

  set out [open $file w]
  set rank 0
  foreach entry $ranked {
    lassign $entry path slack
    set fields [list [get_full_name [get_property $path endpoint]] [$path check_role] \
      [get_full_name [get_property $path startpoint]] [format %.4f $slack] \
      [format %.4f [expr {1e9 * [$path data_arrival_time]}]] \
      [format %.4f [expr {1e9 * [$path target_clk_delay]}]]]
    if {$trace && [incr rank] <= $traced_paths} {
      set pins [[$path path] pins]
      set clock [$path target_clk_path]
      if {$clock ne "NULL"} {
        lappend pins {*}[$clock pins]
      }
      lappend fields [join [lmap pin $pins {get_full_name $pin}] " "]
    }
    puts $out [join $fields "\t"]
  }
  close $out
  puts "Endpoints: [llength $paths] $delay paths at the $corner corner in $file"
}

if {$view ne "extract"} {
  set trace [expr {$view eq "signoff" && $stage ne $spef_stage}]
  write_endpoints $folder/$view.setup.tsv max slow $trace
  write_endpoints $folder/$view.hold.tsv  min fast $trace
}
