# ============================================================================
# rxfe_shift.sdc : scan shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# scan_clk reaches every scan flop through the three clock muxes. The
# controllers' own flops stay on their functional clock pins and only follow
# static pins while scan_en is high; capture mode times them at full rate,
# so here they are timed as part of scan_clk.
create_clock -name scan_clk -period 40.0 [get_ports {scan_clk core_clk adc_clk}]

set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: the controllers and the cfg mux pass scan_clk, and every scan flop
# takes its scan data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir rxfe_boundary.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester interface
# ----------------------------------------------------------------------------

# Every port but the clocks takes the tester timing on scan_clk
set tester_inputs  [get_ports {adc_data* adc_rst_n core_rst_n cfg_rst_n cfg_clk demod_* s_axi_*
                               scan_in* scan_en test_mode occ_*} -filter "direction == input"]
set tester_outputs [all_outputs]
set tester_clock   [at_mean_arrival scan_clk]

set_input_delay  {*}$tester_clock -max 16.0 $tester_inputs
set_input_delay  {*}$tester_clock -min  0.0 $tester_inputs
set_output_delay {*}$tester_clock -max 16.0 $tester_outputs
set_output_delay {*}$tester_clock -min  0.0 $tester_outputs
