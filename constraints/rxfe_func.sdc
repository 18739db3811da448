# ============================================================================
# rxfe_func.sdc : functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name adc_clk  -period 20.0 [get_ports adc_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# The chip clock unit divides core_clk by 2 with aligned edges, so paths
# between the register file and core are timed as synchronous
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.60 [get_clocks cfg_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: each controller passes its free-running clock, the cfg
# mux passes cfg_clk, and the scan flops take their functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir rxfe_boundary.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# ADC interface
# ----------------------------------------------------------------------------

# The converter returns adc_clk with the data, so the budget counts from the pin
set_input_delay -clock adc_clk -max 9.0 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 2.0 [get_ports adc_data*]

# ----------------------------------------------------------------------------
# Demodulator interface
# ----------------------------------------------------------------------------

set demod_inputs  [get_ports demod_* -filter "direction == input"]
set demod_outputs [get_ports demod_* -filter "direction == output"]
set demod_clock   [at_mean_arrival core_clk]

set_input_delay  {*}$demod_clock -max 4.0 $demod_inputs
set_input_delay  {*}$demod_clock -min 0.0 $demod_inputs
set_output_delay {*}$demod_clock -max 4.0 $demod_outputs
set_output_delay {*}$demod_clock -min 0.0 $demod_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite interface
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set axi_clock   [at_mean_arrival cfg_clk]

set_input_delay  {*}$axi_clock -max 10.0 $axi_inputs
set_input_delay  {*}$axi_clock -min  0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 10.0 $axi_outputs
set_output_delay {*}$axi_clock -min  0.0 $axi_outputs

# ----------------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------------

set test_inputs [get_ports {scan_in* scan_en test_mode occ_*}]
set test_clock  [at_mean_arrival scan_clk]

set_input_delay  {*}$test_clock -max 16.0 $test_inputs
set_input_delay  {*}$test_clock -min  0.0 $test_inputs
set_output_delay {*}$test_clock -max 16.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -min  0.0 [get_ports scan_out*]

# scan_in reaches only the scan data pins of the chain heads, and the
# clock controllers read occ_* only in capture, so both are sampled by
# functional clocks here without meaning. They are bounded to one scan_clk
# period and their asynchronous hold is taken off.
set test_sampled [get_ports {scan_in* occ_*}]
set_max_delay 40.0 -ignore_clock_latency -from $test_sampled -to [get_clocks {core_clk adc_clk cfg_clk}]
set_false_path -hold                     -from $test_sampled -to [get_clocks {core_clk adc_clk cfg_clk}]

# The chain tails are functional flops, bounded to scan_out the same way
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {core_clk adc_clk cfg_clk}] -to [get_ports scan_out*]
set_false_path -hold                     -from [get_clocks {core_clk adc_clk cfg_clk}] -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Reset pins are asynchronous and enter only through reset synchronizers
# here, bounded to one core period without clock latency
set reset_ports [get_ports {core_rst_n adc_rst_n cfg_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold                     -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join $constraints_dir rxfe_crossings.sdc]
