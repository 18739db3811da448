# Sheetflood-RXFE receive synchronization front end: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 instances

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 stays with the chip

# Clocks: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports

[[timing.port]]
name = "adc_data*"                 # converter returns adc_clk with the data
modes = ["func", "capture"]
input_ns = [2.0, 9.0]
against = "pin"

[[timing.port]]
name = "demod_*"                   # adjacent demodulator and the quiet-slot input
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axi_*"                   # distant interconnect
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "occ_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"                         # tester timing for every other port in test modes
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads at the boundary

[[timing.port]]
name = ["core_clk", "adc_clk", "cfg_clk", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and retune, from the workload run

[[goal]]
figure = "bench_baseband_msps"     # complex baseband samples per microsecond
min = 1.5625

[[goal]]
figure = "bench_fft_msps"          # FFT input samples per microsecond in search
min = 25.0

[[goal]]
figure = "bench_retune_adc_cycles" # timeout to new NCO word at the mixer, worst case
max = 12

# Outline at RTL freeze: 52% utilization at 4:1 on the routed cells and SRAMs

[[goal]]
figure = "die_area_um2"
max = 3558164
