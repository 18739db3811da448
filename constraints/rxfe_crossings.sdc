# ============================================================================
# rxfe_crossings.sdc : adc_clk and core_clk crossing bounds
# ============================================================================

# adc_clk and core_clk are asynchronous. Each crossing below is bounded to one
# core period without clock latency, so bits of one Gray pointer or of one held
# word arrive within a core cycle of each other. Hold has no meaning across an
# asynchronous edge, so it is taken off the same paths.
set crossing_bound 10.0

# ----------------------------------------------------------------------------
# Synchronizer inputs
# ----------------------------------------------------------------------------

# First stage of every two-stage synchronizer fed from the other clock: FIFO
# Gray pointers and the request and acknowledge toggles. Reset pins into the
# reset synchronizers are bounded with the other pins of each mode.
set functional_clocks   [get_clocks {core_clk adc_clk}]
set synchronizer_inputs [get_pins {*.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $functional_clocks -to $synchronizer_inputs
set_false_path -hold                                -from $functional_clocks -to $synchronizer_inputs

# ----------------------------------------------------------------------------
# Qualified data
# ----------------------------------------------------------------------------

# FIFO words are read only after the synchronized write pointer has passed them
set fifo_words [get_cells {u_raw_fifo.store* u_bb_fifo.store*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold                                -from $fifo_words -to [get_clocks core_clk]

# The NCO word and the delay setting are held in core until acknowledged and
# are loaded in adc only after the request toggle has been synchronized
set held_words [get_cells {u_retune_sync.held_word* u_config_sync.held_value*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_words -to [get_clocks adc_clk]
set_false_path -hold                                -from $held_words -to [get_clocks adc_clk]
