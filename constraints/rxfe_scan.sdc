# ============================================================================
# rxfe_scan.sdc : layout additions that time shift beside functional mode
# ============================================================================

# Read after rxfe_func.sdc by the layout steps only. scan_en and test_mode are
# left free so that placement, repair and the clock tree see the shift paths
# and the reset bypass next to the functional ones.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# scan_clk and the functional clocks meet only at the clock muxes of the
# controllers and of the register file, so no path runs between them
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk adc_clk cfg_clk}]

# scan_en changes only while scan_clk is low, 10 ns before it rises and 10 ns
# after it falls, as the Protocol section of the Sheetflood-RXFE Integration
# Notes sets it. The tester window of the other test inputs would ask repair
# to delay scan_en by some 2 ns for hold and let it arrive 24 ns late.
set_input_delay -clock scan_clk 30.0 [get_ports scan_en]
