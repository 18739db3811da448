# ============================================================================
# floorplan.tcl : outline, macro row and pin sides
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 52% at 4:1 on the site and row grid. The row count is odd: with an even
# one, the rail below the macro row is the net that no TopMetal1 strap
# crosses in the channel east of the delay buffer, and it is cut off.
set die_width          3764.64
set die_height          941.22
set core_margin_x         4.80
set core_margin_y         7.56
set target_utilization    0.52

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Columns along the north edge in data-flow order, west to east. Each column
# gives its offset from the core's west edge and its macros from north to
# south, each as SRAM kind and instance pattern. Every macro is R0, which puts
# its pins on its south edge, facing the logic band. The columns are spread
# over the strip so that each stands above its unit's logic, and the widest
# gap, between the FFT's 64x64 stack and the detector tables, takes FFT
# stages 5 to 10, whose delay lines are flops.
set macro_channel        40.0
set macro_columns {
  {   0.0 {{1024x64 u_delay.*}} }
  { 860.0 {{512x32  u_fft.*} {256x32 u_fft.*}} }
  {1400.0 {{64x64   u_fft.u_stage_3.*} {64x64 u_fft.u_stage_4.*} {64x64 u_correlator.*}}}
  {2660.0 {{1024x32 u_detector.u_power_table.*}} }
  {3120.0 {{1024x32 u_detector.u_noise_table.*}} }
}
set macro_orientation    R0

# SRAM read registers stand in this many rows along their macro's pin edge
set read_register_rows    2
set macro_rail_clearance  0.50

# No cell row stands this far above a lower macro of a stack. The SRAMs'
# NWell reaches their north edge, where the kit's NWell rules ask at most
# 1.8 um (NW.b1). The keep-out is the side halo, the clearance that the
# macros' sides and the upper macros' north edges already have, at which
# sign-off's view of an SRAM keeps none of its NWell strips.
set macro_north_halo     20.0

# Rows stop this far from each macro's sides, and placement blockages of the
# same width stand along every column side inside the core, so the channel
# between two columns is at least twice as wide and free for routing
set macro_halo           20.0

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The adc domain and its clock controller are held west of the second macro
# column, next to the ADC pins, so that the adc clock tree stays short
set west_region_domain   adc
set west_region_cells    {u_occ_adc.*}

# The register file and the cfg clock mux are held to the strip east of the
# last macro column, next to the AXI4-Lite pins
set east_region_cells    {u_regs.* u_cfg_mux.* u_cfg_rst.*}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each edge lists its ports in order (west and east from south to north,
# south from west to east) and the span that they share
set pin_layer(west)  Metal3
set pin_layer(east)  Metal3
set pin_layer(south) Metal2

set pin_span(west)   {  40.0  560.0}
set pin_span(south)  {1420.0 2170.0}
set pin_span(east)   {  20.0  940.0}

set pin_order(west)  {core_rst_n core_clk cfg_clk adc_rst_n adc_clk adc_data*}
set pin_order(south) {demod_quiet demod_valid demod_sync demod_band* demod_i* demod_q*}
set pin_order(east)  {occ_core_double occ_adc_double test_mode scan_en scan_clk scan_in* scan_out*
                      cfg_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
