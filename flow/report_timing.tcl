# ============================================================================
# report_timing.tcl : one mode's timing of a stage at the slow corner
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set report $::env(REPORT)

load_stage $stage
read_constraints $constraints_dir/rxfe_$mode.sdc
set_layout_rc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set summary [open $report w]
puts $summary "stage     $stage"
puts $summary "mode      $mode"
puts $summary "corner    slow_1p08V_125C, 5% derates, placement parasitics, ideal clocks"
puts $summary [format "wns       %.3f" $setup_wns]
puts $summary [format "tns       %.3f" $setup_tns]
puts $summary [format "hold wns  %.3f" $hold_wns]
puts $summary [format "hold tns  %.3f" $hold_tns]
close $summary

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Worst endpoints of every group first, then the worst paths in full
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
check_constrained
