# ============================================================================
# rxfe_boundary.sdc : drivers, loads and derates shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock propagation
# ----------------------------------------------------------------------------

# The same file is read again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {core_clk adc_clk cfg_clk scan_clk}]
set data_inputs [get_ports {adc_rst_n adc_data* core_rst_n cfg_rst_n demod_quiet
                            s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid
                            s_axi_rready scan_en test_mode scan_in* occ_*}]

# The chip's timing views leave the drivers out, because a view would count
# them into every arc and the chip times its own drivers
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load         0.010                         [all_outputs]

# ----------------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------------

# The kit gives every SRAM output a limit of 0.064 pF. Some views of the same
# macros write it as 6.4e-14, which reads as a limit of zero, so the kit's
# value is set on the pins themselves.
set sram_outputs [get_pins {*.u_macro/A_DOUT*}]
set_max_capacitance 0.064 $sram_outputs
