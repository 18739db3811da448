# ============================================================================
# rxfe_capture.sdc : at-speed capture mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk and adc_clk reach their flops through the controllers' gates as
# one or two pulses at full rate. The cfg domain captures on scan_clk.
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name adc_clk  -period 20.0 [get_ports adc_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks adc_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture: the controllers pass their gated pulses, the cfg mux passes
# scan_clk, and the scan flops take their functional data
set_case_analysis 1 [get_ports test_mode]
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
# Tester interface
# ----------------------------------------------------------------------------

# The register file runs on scan_clk here, so AXI4-Lite, the resets and the
# test pins all take the tester timing on scan_clk
set tester_inputs [get_ports {s_axi_* core_rst_n adc_rst_n cfg_rst_n cfg_clk
                              scan_in* scan_en test_mode occ_*} -filter "direction == input"]
set tester_outputs [get_ports {s_axi_* scan_out*} -filter "direction == output"]
set tester_clock   [at_mean_arrival scan_clk]

set_input_delay  {*}$tester_clock -max 16.0 $tester_inputs
set_input_delay  {*}$tester_clock -min  0.0 $tester_inputs
set_output_delay {*}$tester_clock -max 16.0 $tester_outputs
set_output_delay {*}$tester_clock -min  0.0 $tester_outputs

# ----------------------------------------------------------------------------
# scan_clk crossings
# ----------------------------------------------------------------------------

# The tester holds its pins and gives the scan_clk capture edge apart from
# the functional pulses, so paths between scan_clk and the functional clocks
# are bounded to one scan_clk period and their hold is taken off
set tester_sampled [get_ports {core_rst_n adc_rst_n scan_in* occ_*}]
set_max_delay 40.0 -ignore_clock_latency -from $tester_sampled -to [get_clocks {core_clk adc_clk}]
set_false_path -hold                     -from $tester_sampled -to [get_clocks {core_clk adc_clk}]

# The chain tails are flops of the functional clocks, bounded to scan_out the same way
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {core_clk adc_clk}] -to [get_ports scan_out*]
set_false_path -hold                     -from [get_clocks {core_clk adc_clk}] -to [get_ports scan_out*]

# The register file's flops, whose synthesized names carry a kind suffix,
# without its bank gates
set register_file [get_cells {u_regs.*$*}]

# Register file outputs read by core hold still through the functional pulses
set_max_delay 40.0 -ignore_clock_latency -from $register_file -to [get_clocks core_clk]
set_false_path -hold                     -from $register_file -to [get_clocks core_clk]

# Core status is captured by the register file on the later scan_clk edge
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to $register_file
set_false_path -hold                     -from [get_clocks core_clk] -to $register_file

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join $constraints_dir rxfe_crossings.sdc]
