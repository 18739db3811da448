# ============================================================================
# rxfe_eco.toml : sign-off of the metal-only ECOs, releases 1.4 and 1.5
# ============================================================================

include = "signoff/rxfe.limits.toml"
name = "rxfe_eco"
design = "$eco/src/design.json"
patience = 3                       # routed IHP decks over a 3.7 mm2 die
related_clocks = [["core_clk", "cfg_clk"]]

# The last ECO round's final stage, on the rebuilt release 1.3 database and
# the release 1.4 round; -D eco=FOLDER judges another run
[vars]
eco  = "build/eco"
flow = "build/flow"

[files]
synth = "$eco/flow/1_synth.v"
def   = "$eco/flow/12_final.def"
gds   = "$eco/flow/12_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# Release 1.3 as rebuilt and checked against its recorded SHA-256. The spare
# flop becomes a sink of the core leaf beside the band register.
[frozen]
start  = "$flow/12_final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "Metal5", "Via4"]
except = ["spare_17_2_flop_core"]
reason = "spare_17_2_flop_core holds blank_done and is clocked from the leaf of the band register, clknet_leaf_8_clock_branch_core_6_2_net, as a new sink"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The power goal of release 1.1
[[goal]]
figure = "power_mw"
max = 59.0

# The ECO's own bounds against release 1.3, set in the specification,
# sections ECO Stage and ECO Round
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/rxfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxfe_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The flow platform's views of the 1024x64 and 64x64 SRAMs give the read data
# a capacitance limit of 6.4e-14 pF; the SDC sets the kit's 0.064 pF instead
[[timing.macro_pin]]
name = ["u_delay.u_sram.g_1024x64.u_macro/A_DOUT*", "u_fft.u_stage_3.g_sram.u_sram.g_64x64.u_macro/A_DOUT*",
        "u_fft.u_stage_4.g_sram.u_sram.g_64x64.u_macro/A_DOUT*", "u_correlator.u_history.g_64x64.u_macro/A_DOUT*"]
reason = "the platform's Liberty writes the kit's 0.064 pF output limit as 6.4e-14, which reads as zero; set_max_capacitance 0.064 holds these pins to the kit's limit"

# The controllers' own flops are clocked from the clock pins ahead of their
# controller, so they stand a tree's insertion before the registers of the
# domain, and time only the static occ_* and scan_en pins
[[timing.offset]]
name = ["u_occ_core.*", "u_occ_adc.*"]
reason = "the clock controllers' own flops take the functional clock pin ahead of the controller and sample occ_* and scan_en, which the tester holds static around capture"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement after global placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite addresses are word aligned, so their two low bits carry nothing"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
reason = "the chain tails reach only scan_out, which the tester samples in shift on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_raw_fifo.wr_gray", "u_raw_fifo.rd_gray", "u_bb_fifo.wr_gray", "u_bb_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_retune_sync.request", "u_retune_sync.acknowledge", "u_config_sync.request", "u_config_sync.acknowledge"]
reason = "toggle handshakes between core and adc"

[[crossing]]
scheme = "qualified"
from = ["u_raw_fifo.store", "u_bb_fifo.store"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_retune_sync.held_word", "u_config_sync.held_value"]
reason = "held in core until acknowledged, loaded in adc after the synchronized request toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins, asserted and released through two-stage reset synchronizers in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "in test_mode the reset pins bypass the synchronizers and are held by the tester"

[[crossing]]
scheme = "other"
from = ["occ_core_double", "occ_adc_double"]
reason = "pulse counts set by the tester before scan_en falls and static through capture"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
modes = ["capture"]
reason = "the register file captures on scan_clk apart from the functional pulses, and its outputs are static while core captures"

[[crossing]]
scheme = "other"
from = ["u_sync_ctrl.band", "u_sync_ctrl.state", "u_detector.noise_valid", "u_detector.u_bands.decision_band", "u_detector.u_bands.decision_seq"]
to = ["u_regs.s_axi_rdata"]
modes = ["capture"]
reason = "core status is static after the functional pulses when the register file captures on scan_clk"
