# ============================================================================
# Makefile : rxfe synthesis, layout stages and checks
# ============================================================================

SHELL := /bin/bash

include tools/flow.mk

FLOW_DIR       := build/flow
SIGNOFF_CONFIG ?= signoff/rxfe.toml
SIGNOFF_OUT    ?= build/signoff/rxfe
export FLOW_DIR

RTL_FILES := rtl/rxfe_pkg.sv $(filter-out rtl/rxfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(wildcard constraints/*.sdc)
MODES     := func shift capture

LAYOUT_COMMON := flow/common.tcl $(SDC_FILES)

KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KINDS := 1024x64 1024x32 512x32 256x32 64x64

# Runs a command into a log, and shows the log's end if it fails
run_logged = ( $(1) ) > $(2) 2>&1 || { tail -n 40 $(2); echo "FAILED: see $(2)"; exit 1; }

.PHONY: all ci synth floorplan scan grid global_place stitch place clock_tree global_route route \
        eco final gds timing images picture spare-picture equivalence fold-equivalence early check-floorplan check-floorplan-bad \
        check-stages-bad clock-report clock-report-bad reset-report reset-report-bad capture-slack rail-drop hold-compare occ occ-gate occ-gate-bad occ-gate-classes-bad occ-gate-windows-bad scan-en-delay scan-en-delay-bad scan-shift scan-shift-bad reset-x reset-x-bad wells wells-bad \
        parasitics-compare parasitics-compare-bad parasitics-calibrate \
        signoff-checks signoff handoff handoff-sdc handoff-sdc-bad handoff-check handoff-check-bad \
        pin-table pin-table-check pin-table-check-bad spare-table spare-table-check spare-table-check-bad spare-table-check-used-bad \
        versions clean-flow eco-source eco-synth eco-layout eco-start-bad eco-compare eco-equivalence eco-equivalence-bad eco-bench bench-sim eco-mutants eco-mutants-bad eco-picture

all: gds timing images

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(FLOW_DIR)/synth
	$(call run_logged,$(call SYNTH_RUN,$(FLOW_DIR)/synth,constraints/rxfe_func.sdc,$(RTL_FILES)),$(FLOW_DIR)/1_synth.log)
	@grep -E 'Cell count|FLOW-040' $(FLOW_DIR)/1_synth.log
	cp $(FLOW_DIR)/synth/rxfe.v $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan:    $(FLOW_DIR)/2_floorplan.odb
scan:         $(FLOW_DIR)/3_scan.odb
grid:         $(FLOW_DIR)/4_grid.odb
global_place: $(FLOW_DIR)/5_global_place.odb
stitch:       $(FLOW_DIR)/6_stitch.odb
place:        $(FLOW_DIR)/7_place.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),flow/floorplan.tcl),$(FLOW_DIR)/2_floorplan.log)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl flow/settings/scan.tcl $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),flow/scan_swap.tcl),$(FLOW_DIR)/3_scan.log)

$(FLOW_DIR)/4_grid.odb: $(FLOW_DIR)/3_scan.odb flow/power_grid.tcl flow/settings/grid.tcl $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),flow/power_grid.tcl),$(FLOW_DIR)/4_grid.log)

$(FLOW_DIR)/5_global_place.odb: $(FLOW_DIR)/4_grid.odb flow/global_place.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_PLACE),flow/global_place.tcl),$(FLOW_DIR)/5_global_place.log)

# Each mode's constraints on the placed netlist, before the stitch
MODE_CHECKS := $(foreach mode,$(MODES),$(FLOW_DIR)/reports/5_global_place_$(mode).checked)

$(FLOW_DIR)/reports/5_global_place_%.checked: $(FLOW_DIR)/5_global_place.odb flow/check_mode.tcl $(LAYOUT_COMMON)
	@mkdir -p $(FLOW_DIR)/reports
	$(call run_logged,STAGE=5_global_place MODE=$* $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),flow/check_mode.tcl),$(FLOW_DIR)/reports/5_global_place_$*.log)
	@touch $@

$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/5_global_place.odb $(MODE_CHECKS) flow/scan_stitch.tcl flow/settings/scan.tcl $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),flow/scan_stitch.tcl),$(FLOW_DIR)/6_stitch.log)
	@grep -E '^Chain' $(FLOW_DIR)/6_stitch.log

$(FLOW_DIR)/7_place.odb: $(FLOW_DIR)/6_stitch.odb flow/detail_place.tcl flow/spare_cells.tcl flow/settings/place.tcl \
    flow/settings/spares.tcl flow/settings/scan.tcl $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_PLACE),flow/detail_place.tcl),$(FLOW_DIR)/7_place.log)
	@grep -E '^Spares: ' $(FLOW_DIR)/7_place.log

# ----------------------------------------------------------------------------
# Clock tree, routing and ECO
# ----------------------------------------------------------------------------

clock_tree:   $(FLOW_DIR)/8_clock_tree.odb
global_route: $(FLOW_DIR)/9_global_route.odb
route:        $(FLOW_DIR)/10_route.odb
eco:          $(FLOW_DIR)/11_eco.odb
final:        $(FLOW_DIR)/12_final.odb
gds:          $(FLOW_DIR)/12_final.gds

ROUTE_SETTINGS := flow/settings/place.tcl flow/settings/clock_tree.tcl flow/settings/route.tcl

$(FLOW_DIR)/8_clock_tree.odb: $(FLOW_DIR)/7_place.odb flow/clock_tree.tcl flow/settings/scan.tcl $(ROUTE_SETTINGS) $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_PLACE),flow/clock_tree.tcl),$(FLOW_DIR)/8_clock_tree.log)

$(FLOW_DIR)/9_global_route.odb: $(FLOW_DIR)/8_clock_tree.odb flow/global_route.tcl $(ROUTE_SETTINGS) $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_PLACE),flow/global_route.tcl),$(FLOW_DIR)/9_global_route.log)
	@grep -E 'GRT-0096|^Total|^worst|^tns' $(FLOW_DIR)/9_global_route.log

$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/9_global_route.odb flow/detail_route.tcl $(ROUTE_SETTINGS) $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_PLACE),flow/detail_route.tcl),$(FLOW_DIR)/10_route.log)

# The ECO repairs what the routed timing of each mode still misses, a pass
# each mode, and passes a clean database on unchanged
ECO_RUN = $(call LAYOUT_RUN,$(LAYOUT_THREADS_PLACE),flow/eco.tcl)

$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/10_route.odb flow/eco.tcl $(ROUTE_SETTINGS) $(LAYOUT_COMMON)
	$(call run_logged,ECO_MODE=func ECO_FROM=10_route ECO_TO=11_eco_func $(ECO_RUN),$(FLOW_DIR)/11_eco_func.log)
	$(call run_logged,ECO_MODE=shift ECO_FROM=11_eco_func ECO_TO=11_eco_shift $(ECO_RUN),$(FLOW_DIR)/11_eco_shift.log)
	$(call run_logged,ECO_MODE=capture ECO_FROM=11_eco_shift ECO_TO=11_eco $(ECO_RUN),$(FLOW_DIR)/11_eco_capture.log)
	@grep -h -E '^ECO' $(FLOW_DIR)/11_eco_func.log $(FLOW_DIR)/11_eco_shift.log $(FLOW_DIR)/11_eco_capture.log

$(FLOW_DIR)/12_final.odb: $(FLOW_DIR)/11_eco.odb flow/finish.tcl $(LAYOUT_COMMON)
	$(call run_logged,$(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),flow/finish.tcl),$(FLOW_DIR)/12_final.log)

# Cell layouts from the kit, merged into the final DEF by KLayout
CELL_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
             $(foreach kind,$(SRAM_KINDS),$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(kind)_c2_bm_bist.lef)
CELL_GDS  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach kind,$(SRAM_KINDS),$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_$(kind)_c2_bm_bist.gds)

$(FLOW_DIR)/12_final.gds: $(FLOW_DIR)/12_final.odb scripts/merge_gds.py
	$(call run_logged,$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_DIR)/12_final.def --tech $(PLATFORM)/sg13g2.lyt \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) --out $@,$(FLOW_DIR)/12_final_gds.log)
	@tail -n 1 $(FLOW_DIR)/12_final_gds.log

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

TIMING_REPORTS := $(foreach mode,$(MODES),$(FLOW_DIR)/reports/7_place_$(mode).rpt)

timing: $(TIMING_REPORTS)
	@grep -H -E '^(wns|tns|hold wns)' $(TIMING_REPORTS)

$(FLOW_DIR)/reports/7_place_%.rpt: $(FLOW_DIR)/7_place.odb flow/report_timing.tcl $(LAYOUT_COMMON)
	@mkdir -p $(FLOW_DIR)/reports
	$(call run_logged,STAGE=7_place MODE=$* REPORT=$@ $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),flow/report_timing.tcl),$(FLOW_DIR)/reports/7_place_$*.log)

images: $(FLOW_DIR)/images/2_floorplan.png $(FLOW_DIR)/images/7_place.png

$(FLOW_DIR)/images/%.png: $(FLOW_DIR)/%.odb scripts/save_image.tcl
	@mkdir -p $(FLOW_DIR)/images
	$(call run_logged,DEF=$(FLOW_DIR)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/save_image.tcl,$(FLOW_DIR)/images/$*.log)

# The README's picture. The viewer draws a cell only where a row is at least
# a pixel high, which takes 1,100 pixels across this die and its margin.
picture: doc/layout.png

doc/layout.png: $(FLOW_DIR)/12_final.odb scripts/save_image.tcl
	@mkdir -p $(FLOW_DIR)/images
	$(call run_logged,DEF=$(FLOW_DIR)/12_final.def IMAGE=$@ WIDTH=1100 QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/save_image.tcl,$(FLOW_DIR)/images/layout.log)

# The spare groups marked on the placed layout, which is where the grid is
# judged; the spares stay fixed from there on
spare-picture: doc/spare_groups.png

doc/spare_groups.png: $(FLOW_DIR)/7_place.odb scripts/save_image.tcl
	@mkdir -p $(FLOW_DIR)/images
	$(call run_logged,DEF=$(FLOW_DIR)/7_place.def IMAGE=$@ WIDTH=1600 HIGHLIGHT='$(SPARE_PATTERN)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit scripts/save_image.tcl,$(FLOW_DIR)/images/spare_groups.log)

SPARE_PATTERN := spare_*

versions:
	@$(TOOL_VERSIONS)

# ----------------------------------------------------------------------------
# At-speed capture slack
# ----------------------------------------------------------------------------

# Worst setup and hold of the core_clk and adc_clk groups in capture mode at
# the slow and fast corners, from the whole sign-off run's reports
capture-slack:
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/capture_slack.py --timing $(SIGNOFF_OUT)/timing > $(FLOW_DIR)/reports/capture_slack.txt
	@cat $(FLOW_DIR)/reports/capture_slack.txt

# ----------------------------------------------------------------------------
# Rail drop at the read registers
# ----------------------------------------------------------------------------

# Worst rail drop and bounce in the two rows of read registers under each
# SRAM's pin edge, from sign-off's static IR analysis
rail-drop:
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/rail_drop.py --def $(FLOW_DIR)/12_final.def --ir $(SIGNOFF_OUT)/ir > $(FLOW_DIR)/reports/rail_drop.txt
	@cat $(FLOW_DIR)/reports/rail_drop.txt

# ----------------------------------------------------------------------------
# Hold against sign-off
# ----------------------------------------------------------------------------

# Fast-corner hold slack of the worst endpoints at sign-off, as the ECO times
# them, at the fast corner alone, and with sign-off's parasitics
HOLD_STAGE     ?= 12_final
HOLD_ENDPOINTS ?= 200
HOLD_DIR        = $(FLOW_DIR)/hold
HOLD_SPEF      ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
HOLD_RUN        = STAGE=$(HOLD_STAGE) HOLD_DIR=$(HOLD_DIR)/$* HOLD_ENDPOINTS=$(HOLD_ENDPOINTS) SPEF=$(HOLD_SPEF) \
                  $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/hold_compare.tcl)

hold-compare: $(foreach mode,$(MODES),$(HOLD_DIR)/$(mode)/compare.rpt)

$(HOLD_DIR)/%/compare.rpt: $(FLOW_DIR)/$(HOLD_STAGE).odb $(HOLD_SPEF) scripts/hold_compare.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HOLD_DIR)/$*
	$(call run_logged,MODE=$* VIEW=eco $(HOLD_RUN),$(HOLD_DIR)/$*/eco.log)
	$(call run_logged,MODE=$* VIEW=fast $(HOLD_RUN),$(HOLD_DIR)/$*/fast.log)
	$(call run_logged,MODE=$* VIEW=signoff $(HOLD_RUN),$(HOLD_DIR)/$*/signoff.log)
	$(call run_logged,MODE=$* VIEW=compare $(HOLD_RUN),$(HOLD_DIR)/$*/compare.log)
	@grep -m 1 -A 2 '^difference' $@ | sed 's/^/$*  /'

# ----------------------------------------------------------------------------
# Routed parasitics against sign-off
# ----------------------------------------------------------------------------

# Setup at slow and hold at fast of the worst endpoints with sign-off's
# parasitics, against the release 1.0 flow's single nominal extraction and
# against the ECO's extraction at each corner's scale. The ECO's view must
# stay within the routed margins. On a stage other than the one that
# sign-off extracted, paths through nets that differ from it are left out,
# which in shift takes every path behind the scan clock buffers of the ECO.
PARASITICS_DIR    = $(FLOW_DIR)/parasitics
PARASITICS_STAGE ?= 12_final
PARASITICS_MODES ?= $(MODES)
PARASITICS_SPEF  ?= $(SIGNOFF_OUT)/parasitics
PARASITICS_RUN    = STAGE=$(PARASITICS_STAGE) SIGNOFF_SPEF=$(PARASITICS_SPEF) \
                    $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/parasitics_compare.tcl)
PARASITICS_LAYOUT = $(if $(filter-out 12_final,$(PARASITICS_STAGE)),--layout $(FLOW_DIR)/$(PARASITICS_STAGE).def \
                    --signoff-layout $(FLOW_DIR)/12_final.def)
PARASITICS_SETS   = $(PARASITICS_SPEF)/slow_1p08V_125C.spef $(PARASITICS_SPEF)/fast_1p32V_m40C.spef

parasitics-compare: $(foreach mode,$(PARASITICS_MODES),$(PARASITICS_DIR)/$(PARASITICS_STAGE)/$(mode)/compare.rpt)

$(PARASITICS_DIR)/$(PARASITICS_STAGE)/%/compare.rpt: $(FLOW_DIR)/$(PARASITICS_STAGE).odb $(PARASITICS_SETS) \
    scripts/parasitics_compare.tcl scripts/parasitics_compare.py $(ROUTE_SETTINGS) $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(call run_logged,MODE=$* VIEW=nominal COMPARE_DIR=$(@D) $(PARASITICS_RUN),$(@D)/nominal.log)
	$(call run_logged,MODE=$* VIEW=flow COMPARE_DIR=$(@D) $(PARASITICS_RUN),$(@D)/flow.log)
	$(call run_logged,MODE=$* VIEW=signoff COMPARE_DIR=$(@D) $(PARASITICS_RUN),$(@D)/signoff.log)
	@rm -f $@
	python3 scripts/parasitics_compare.py --folder $(@D) --mode $* $(PARASITICS_LAYOUT) --report $(@D)/compare.txt > $(@D)/compare.log 2>&1 \
	  || { cat $(@D)/compare.log; exit 1; }
	@grep -E '^(view|nominal|flow) |^(setup|hold) at ' $(@D)/compare.txt | sed 's/^/$*  /'
	@grep -E '^(PASS|FAIL)' $(@D)/compare.txt
	mv $(@D)/compare.txt $@

# The check must fail where the ECO's view drops the corner scales, as the
# release 1.0 flow timed it, for its setup difference
PARASITICS_BAD_DIR = $(PARASITICS_DIR)/bad

parasitics-compare-bad: $(FLOW_DIR)/12_final.odb $(PARASITICS_SETS) scripts/parasitics_compare.tcl scripts/parasitics_compare.py
	@mkdir -p $(PARASITICS_BAD_DIR)
	$(call run_logged,MODE=func VIEW=flow PARASITICS_SCALES='slow 1 fast 1' COMPARE_DIR=$(PARASITICS_BAD_DIR) \
	  STAGE=12_final SIGNOFF_SPEF=$(PARASITICS_SPEF) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/parasitics_compare.tcl),$(PARASITICS_BAD_DIR)/flow.log)
	$(call run_logged,MODE=func VIEW=signoff COMPARE_DIR=$(PARASITICS_BAD_DIR) \
	  STAGE=12_final SIGNOFF_SPEF=$(PARASITICS_SPEF) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/parasitics_compare.tcl),$(PARASITICS_BAD_DIR)/signoff.log)
	! python3 scripts/parasitics_compare.py --folder $(PARASITICS_BAD_DIR) --mode func --views flow \
	  --report $(PARASITICS_BAD_DIR)/compare.txt > $(PARASITICS_BAD_DIR)/compare.log 2>&1
	grep -q '^FAIL  func: setup: flow reads up to [0-9.]* ns more slack than sign-off, over the margin' $(PARASITICS_BAD_DIR)/compare.txt
	@echo "parasitics check rejects the unscaled extraction: $$(grep -m 1 '^FAIL' $(PARASITICS_BAD_DIR)/compare.txt)"

# Each corner's capacitance scale from the flow's nominal extraction of the
# layout that sign-off extracted, with the layer by layer fit behind it
parasitics-calibrate: $(FLOW_DIR)/12_final.odb $(PARASITICS_SETS) scripts/parasitics_compare.tcl scripts/calibrate_parasitics.py
	@mkdir -p $(PARASITICS_DIR)/calibrate
	$(call run_logged,VIEW=extract STAGE=12_final COMPARE_DIR=$(PARASITICS_DIR)/calibrate \
	  $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/parasitics_compare.tcl),$(PARASITICS_DIR)/calibrate/extract.log)
	$(call run_logged,python3 scripts/calibrate_parasitics.py --flow $(PARASITICS_DIR)/calibrate/extract.spef \
	  --signoff slow=$(PARASITICS_SPEF)/slow_1p08V_125C.spef --signoff fast=$(PARASITICS_SPEF)/fast_1p32V_m40C.spef \
	  --signoff typ=$(PARASITICS_SPEF)/typ_1p20V_25C.spef --def $(FLOW_DIR)/12_final.def,$(PARASITICS_DIR)/calibrate.txt)
	@cat $(PARASITICS_DIR)/calibrate.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, netlist, and for each corner the parasitics that sign-off
# extracted and a timing model of each mode, every mode and corner in a
# session of its own; constraints of each mode. It reads the whole sign-off
# run of the layout.
HANDOFF_DIR     := build/handoff
HANDOFF_RUN      = HANDOFF_DIR=$(HANDOFF_DIR) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),$(HANDOFF_SCRIPT))
HANDOFF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C

# Checks of the timing models, as named in the run record Reset Pins in the
# Shift Models. The default, writer, keeps the model writer's tables, as
# release 1.3 did. port-wires moves every check table along the constrained
# pin's slew by the growth of its port net's delay. timer-arcs times the
# checks of each port whose net delay grows with slew again at every slew,
# with 0.02 and 0.5 ns added to the tables' slews.
HANDOFF_MODELS ?= writer
ifeq ($(HANDOFF_MODELS),writer)
HANDOFF_SCRIPT = flow/handoff.tcl
HANDOFF_AMEND  = true
else ifeq ($(HANDOFF_MODELS),port-wires)
HANDOFF_SCRIPT = scripts/handoff_port_wires.tcl
HANDOFF_AMEND  = python3 scripts/model_port_wires.py --model $(1) --growth $(basename $(1)).wires --out $(1)
else ifeq ($(HANDOFF_MODELS),timer-arcs)
HANDOFF_SCRIPT = scripts/handoff_timer_arcs.tcl
HANDOFF_AMEND  = python3 scripts/model_timer_arcs.py --model $(1) --arcs $(basename $(1)).arcs --out $(1)
else
$(error HANDOFF_MODELS must be writer, port-wires or timer-arcs, not $(HANDOFF_MODELS))
endif

handoff: $(FLOW_DIR)/12_final.gds $(HANDOFF_SCRIPT) flow/handoff.tcl flow/common.tcl
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/*.wires $(HANDOFF_DIR)/*.arcs
	cp $(FLOW_DIR)/12_final.gds $(HANDOFF_DIR)/rxfe.gds
	cp $(FLOW_DIR)/12_final.v $(HANDOFF_DIR)/rxfe.v
	@for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%:*}; spef=$(SIGNOFF_OUT)/parasitics/$${entry#*:}.spef; \
	  cp $$spef $(HANDOFF_DIR)/rxfe_$$corner.spef || exit 1; \
	  for mode in $(MODES); do \
	    echo "timing model of $$mode at $$corner"; \
	    log=$(HANDOFF_DIR)/$${mode}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode SPEF=$$spef $(HANDOFF_RUN) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    $(call HANDOFF_AMEND,$(HANDOFF_DIR)/rxfe_$${mode}_$$corner.lib) >> $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  done; \
	done
	@ls $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------------

HANDOFF_CHECK_DIR := build/handoff_check

# Each mode's SDC read alone in a fresh session, on the hand-off netlist and
# slow SPEF with the kit's views: SDC commands and object queries only, and
# no warning from the read
HANDOFF_SDC_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/check_handoff_sdc.tcl)

handoff-sdc: scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; \
	for mode in $(MODES); do \
	  log=$(HANDOFF_CHECK_DIR)/sdc_$$mode.log; \
	  MODE=$$mode SDC=$(HANDOFF_DIR)/rxfe_$$mode.sdc $(HANDOFF_SDC_CHECK) > $$log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL)  $$mode: " $$log || tail -n 5 $$log; \
	  grep -q "^PASS  $$mode: " $$log || { echo "FAIL  $$mode: see $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# The check must reject a copy of the func SDC whose first reference pin
# names a missing register, and a copy that sources a file, each for its
# own reason
SDC_BAD_DIR = $(HANDOFF_CHECK_DIR)/sdc_bad

handoff-sdc-bad: scripts/check_handoff_sdc.tcl scripts/damage_handoff.py
	@mkdir -p $(SDC_BAD_DIR)
	python3 scripts/damage_handoff.py unmatched-pin $(HANDOFF_DIR)/rxfe_func.sdc $(SDC_BAD_DIR)/unmatched_pin.sdc
	! MODE=func SDC=$(SDC_BAD_DIR)/unmatched_pin.sdc $(HANDOFF_SDC_CHECK) > $(SDC_BAD_DIR)/unmatched_pin.log 2>&1
	grep -q "^FAIL  func: STA-0363 pin 'u_nowhere.held_value/CLK' not found" $(SDC_BAD_DIR)/unmatched_pin.log
	python3 scripts/damage_handoff.py sourced-file $(HANDOFF_DIR)/rxfe_func.sdc $(SDC_BAD_DIR)/sourced_file.sdc
	! MODE=func SDC=$(SDC_BAD_DIR)/sourced_file.sdc $(HANDOFF_SDC_CHECK) > $(SDC_BAD_DIR)/sourced_file.log 2>&1
	grep -q '^FAIL  func: line 1: source is no SDC command' $(SDC_BAD_DIR)/sourced_file.log
	@echo "hand-off SDC check rejects both copies: $$(grep -m 1 'not found' $(SDC_BAD_DIR)/unmatched_pin.log)"

# Each mode's timing model at each corner under a top that holds the block
# once, against the block's own timing of the same ports in that mode: setup
# and hold at each input, clock to output early and late at each output,
# rise and fall, and each clock pin's insertion delay. Both sides are timed at
# every point of a grid of input slews, set on every input, by loads, set
# on every output. The grid spans the range that the integration notes allow
# the chip, and puts its middle points between the models' table indices.
# A PASS or FAIL line each mode and corner gives the worst difference.
HANDOFF_TOLERANCE_PS  := 20
HANDOFF_SLEWS         := 0.02 0.15 0.5
HANDOFF_LOADS         := 0.005 0.05 0.15
HANDOFF_MODEL_CORNERS := $(foreach entry,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(entry))))
HANDOFF_GRID           = $(HANDOFF_CHECK_DIR)/grid.txt
HANDOFF_BLOCK_ARCS     = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_CHECK_DIR)/$(mode)_$(corner)_block.arcs))

PORT_TIMING = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SLEWS='$(HANDOFF_SLEWS)' HANDOFF_LOADS='$(HANDOFF_LOADS)' \
              $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/port_timing.tcl)

# The block's timing of a mode at a corner, written again when the hand-off
# views or the grid change
$(HANDOFF_GRID): FORCE
	@mkdir -p $(@D)
	@echo 'slews $(HANDOFF_SLEWS) loads $(HANDOFF_LOADS)' | cmp -s - $@ || echo 'slews $(HANDOFF_SLEWS) loads $(HANDOFF_LOADS)' > $@

$(HANDOFF_CHECK_DIR)/%_block.arcs: $(HANDOFF_GRID) $(HANDOFF_DIR)/rxfe.v scripts/port_timing.tcl flow/common.tcl
	rm -f $@
	$(call run_logged,VIEW=block MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@.part $(PORT_TIMING),$(HANDOFF_CHECK_DIR)/$*_block.log)
	mv $@.part $@

FORCE:

# $(1) mode, $(2) corner, $(3) model, $(4) folder of the model's report
define model_check
VIEW=model MODE=$(1) CORNER=$(2) MODEL=$(3) REPORT=$(4)/$(1)_$(2)_model.arcs $(PORT_TIMING) > $(4)/$(1)_$(2)_model.log 2>&1 \
  || { tail -n 5 $(4)/$(1)_$(2)_model.log; echo "FAIL  $(1) $(2): no timing of the model, see $(4)/$(1)_$(2)_model.log"; exit 1; }; \
python3 scripts/compare_port_timing.py --mode $(1) --corner $(2) --slews '$(HANDOFF_SLEWS)' --loads '$(HANDOFF_LOADS)' \
  --tolerance $(HANDOFF_TOLERANCE_PS) --block $(HANDOFF_CHECK_DIR)/$(1)_$(2)_block.arcs \
  --model $(4)/$(1)_$(2)_model.arcs --table $(4)/$(1)_$(2).table --listed $(HANDOFF_LISTED)
endef

# Arcs that the model writer is known to miss by more than the tolerance,
# each with a wider bound and its reason
HANDOFF_LISTED := tests/handoff/model_differences.txt

handoff-check: $(HANDOFF_BLOCK_ARCS) scripts/compare_port_timing.py tests/handoff/rxfe_top.v $(HANDOFF_LISTED)
	@failed=0; \
	for mode in $(MODES); do for corner in $(HANDOFF_MODEL_CORNERS); do \
	  ( $(call model_check,$${mode},$${corner},$(HANDOFF_DIR)/rxfe_$${mode}_$${corner}.lib,$(HANDOFF_CHECK_DIR)) ) || failed=1; \
	done; done; \
	test $$failed -eq 0

# The check must fail on a copy of each mode's slow model whose arcs to one
# output are 100 ps late, at that port alone. It must also fail on a copy of
# the functional slow model in which they are 100 ps late only from a load
# of 0.1 pF on, at that port and at the grid's heavier loads alone, which a
# comparison at the first load would pass.
MODEL_BAD_PORT ?= demod_valid
MODEL_BAD_LOAD ?= 0.1
MODEL_BAD_DIR   = $(HANDOFF_CHECK_DIR)/model_bad

# A comparison that the unchanged model already fails is no failure of the
# planted fault. $(1) mode, $(2) fault, $(3) further options of the fault
define expect_model_failure
rm -rf $(MODEL_BAD_DIR)/$(1)_$(2) && mkdir -p $(MODEL_BAD_DIR)/$(1)_$(2)/unchanged
python3 scripts/damage_handoff.py $(2) $(HANDOFF_DIR)/rxfe_$(1)_slow.lib $(MODEL_BAD_DIR)/$(1)_$(2)/rxfe_$(1)_slow.lib --port $(MODEL_BAD_PORT) $(3)
( $(call model_check,$(1),slow,$(HANDOFF_DIR)/rxfe_$(1)_slow.lib,$(MODEL_BAD_DIR)/$(1)_$(2)/unchanged) ) > $(MODEL_BAD_DIR)/$(1)_$(2)/unchanged/check.log 2>&1 || true
grep '^FAIL  $(1) slow: ' $(MODEL_BAD_DIR)/$(1)_$(2)/unchanged/check.log | grep -v ' comparisons off, ' > $(MODEL_BAD_DIR)/$(1)_$(2)/unchanged/faults.txt || true
! ( $(call model_check,$(1),slow,$(MODEL_BAD_DIR)/$(1)_$(2)/rxfe_$(1)_slow.lib,$(MODEL_BAD_DIR)/$(1)_$(2)) ) > $(MODEL_BAD_DIR)/$(1)_$(2)/check.log 2>&1
grep -q '^FAIL  $(1) slow: [0-9]* comparisons off, .* at $(MODEL_BAD_PORT) (clock to output' $(MODEL_BAD_DIR)/$(1)_$(2)/check.log
! grep '^FAIL  $(1) slow: ' $(MODEL_BAD_DIR)/$(1)_$(2)/check.log | grep -v -x -F -f $(MODEL_BAD_DIR)/$(1)_$(2)/unchanged/faults.txt \
  | grep -v -e ' comparisons off, ' -e '^FAIL  $(1) slow: $(MODEL_BAD_PORT) (clock to output'
@echo "model check rejects the $(2) fault in $(1): $$(grep -m 1 '^FAIL  $(1) slow: $(MODEL_BAD_PORT) ' $(MODEL_BAD_DIR)/$(1)_$(2)/check.log)"
endef

handoff-check-bad: $(foreach mode,$(MODES),$(HANDOFF_CHECK_DIR)/$(mode)_slow_block.arcs) \
                   scripts/compare_port_timing.py scripts/damage_handoff.py tests/handoff/rxfe_top.v
	$(call expect_model_failure,func,delayed-output)
	$(call expect_model_failure,shift,delayed-output)
	$(call expect_model_failure,capture,delayed-output)
	$(call expect_model_failure,func,delayed-heavy-load,--from-load $(MODEL_BAD_LOAD))
	! grep '^FAIL  func slow: .*, load $(firstword $(HANDOFF_LOADS)) pF: ' $(MODEL_BAD_DIR)/func_delayed-heavy-load/check.log

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# The integration notes include doc/pins.rst, which is written from the
# routed layout and committed with the generator
PIN_TABLE     = python3 scripts/pin_table.py
PIN_TABLE_DIR = $(FLOW_DIR)/pin_table

pin-table: $(FLOW_DIR)/12_final.odb scripts/pin_table.py
	$(PIN_TABLE) --def $(FLOW_DIR)/12_final.def --out doc/pins.rst

pin-table-check: $(FLOW_DIR)/12_final.odb scripts/pin_table.py
	@mkdir -p $(PIN_TABLE_DIR)
	$(PIN_TABLE) --def $(FLOW_DIR)/12_final.def --out $(PIN_TABLE_DIR)/pins.rst
	@diff -u doc/pins.rst $(PIN_TABLE_DIR)/pins.rst > $(PIN_TABLE_DIR)/pins.diff \
	  || { cat $(PIN_TABLE_DIR)/pins.diff; echo "FAILED: doc/pins.rst differs from the layout, make pin-table rewrites it"; exit 1; }
	@echo "doc/pins.rst matches the layout"

# The check must fail on the damaged copy of the layout that the floorplan
# check rejects, for its adc_clk moved from the west edge to the east edge
PIN_TABLE_BAD = $(PIN_TABLE_DIR)/bad

pin-table-check-bad: $(FLOW_DIR)/12_final.odb scripts/pin_table.py scripts/damage_def.py
	@mkdir -p $(PIN_TABLE_BAD)
	python3 scripts/damage_def.py $(FLOW_DIR)/12_final.def $(PIN_TABLE_BAD)/12_final.def
	$(PIN_TABLE) --def $(PIN_TABLE_BAD)/12_final.def --out $(PIN_TABLE_BAD)/pins.rst
	! diff -u doc/pins.rst $(PIN_TABLE_BAD)/pins.rst > $(PIN_TABLE_BAD)/pins.diff
	grep -q '^-adc_clk  *in  *Metal3  *170.10 ' $(PIN_TABLE_BAD)/pins.diff
	grep -q '^+adc_clk  *in  *Metal3  *170.10 ' $(PIN_TABLE_BAD)/pins.diff
	grep -q '^+West   16 ' $(PIN_TABLE_BAD)/pins.diff
	@echo "pin table check rejects the moved pin: $$(grep -m 1 '^+adc_clk' $(PIN_TABLE_BAD)/pins.diff)"

# ----------------------------------------------------------------------------
# Spare table
# ----------------------------------------------------------------------------

# doc/spare_cells.csv lists every spare cell of a layout stage with its
# group and region, and is committed with the generator. The check writes
# the table again and checks the groups, their reach and their ties.
SPARE_STAGE ?= 12_final
SPARE_DIR    = $(FLOW_DIR)/spares
SPARE_FILES := scripts/spare_table.tcl flow/settings/spares.tcl flow/settings/scan.tcl flow/common.tcl
SPARE_RUN    = STAGE=$(SPARE_STAGE) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),$(1))

# A layout after a metal-only change names the spares that it wired in;
# the check then accepts exactly those and reports the reach that is left
SPARE_USED ?=

# $(1) folder of the stage, $(2) table, $(3) reference, $(4) report
SPARE_CHECK = FLOW_DIR=$(1) TABLE=$(2) REFERENCE=$(3) REPORT=$(4) USED=$(SPARE_USED) $(call SPARE_RUN,scripts/check_spares.tcl)

spare-table: $(FLOW_DIR)/$(SPARE_STAGE).odb $(SPARE_FILES)
	@mkdir -p $(SPARE_DIR)
	$(call run_logged,TABLE=doc/spare_cells.csv $(call SPARE_RUN,scripts/spare_table.tcl),$(SPARE_DIR)/spare_table.log)
	@tail -n 1 $(SPARE_DIR)/spare_table.log

spare-table-check: $(FLOW_DIR)/$(SPARE_STAGE).odb $(SPARE_FILES) scripts/check_spares.tcl
	@mkdir -p $(SPARE_DIR)
	@$(call SPARE_CHECK,$(FLOW_DIR),$(SPARE_DIR)/spare_cells.csv,doc/spare_cells.csv,$(SPARE_DIR)/check.rpt) \
	  > $(SPARE_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE)  ' $(SPARE_DIR)/check.log; \
	[ $$status -eq 0 ] && grep -q '^check_spares: all passed$$' $(SPARE_DIR)/check.log \
	  || { grep -v -E '^(PASS|FAIL)  ' $(SPARE_DIR)/check.log | tail -n 2; echo "FAILED: see $(SPARE_DIR)/check.log, make spare-table rewrites doc/spare_cells.csv"; exit 1; }

# The check must fail on a copy of the layout with one group's xnor2 taken
# out, for that group and kind alone. The copy's table is held against the
# unchanged layout's, and a failure that the unchanged layout already shows
# is no failure of the planted fault.
SPARE_BAD_GROUP ?= 09_2
SPARE_BAD_KIND  ?= xnor2
SPARE_BAD_DIR    = $(SPARE_DIR)/bad
SPARE_BAD_CELL   = spare_$(SPARE_BAD_GROUP)_$(SPARE_BAD_KIND)

spare-table-check-bad: $(FLOW_DIR)/$(SPARE_STAGE).odb $(SPARE_FILES) scripts/check_spares.tcl scripts/damage_stage.tcl
	rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)/unchanged
	$(call run_logged,TABLE=$(SPARE_BAD_DIR)/unchanged/spare_cells.csv $(call SPARE_RUN,scripts/spare_table.tcl),$(SPARE_BAD_DIR)/unchanged/spare_table.log)
	$(call SPARE_CHECK,$(FLOW_DIR),$(SPARE_BAD_DIR)/unchanged/check.csv,$(SPARE_BAD_DIR)/unchanged/spare_cells.csv,$(SPARE_BAD_DIR)/unchanged/check.rpt) \
	  > $(SPARE_BAD_DIR)/unchanged/check.log 2>&1 || true
	grep -q '^check_spares: ' $(SPARE_BAD_DIR)/unchanged/check.log
	$(call run_logged,FAULT=spare_removed SPARE=$(SPARE_BAD_CELL) STAGE=$(SPARE_STAGE) TARGET=$(SPARE_BAD_DIR)/$(SPARE_STAGE).odb \
	  $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/damage_stage.tcl),$(SPARE_BAD_DIR)/damage.log)
	! $(call SPARE_CHECK,$(SPARE_BAD_DIR),$(SPARE_BAD_DIR)/spare_cells.csv,$(SPARE_BAD_DIR)/unchanged/spare_cells.csv,$(SPARE_BAD_DIR)/check.rpt) \
	  > $(SPARE_BAD_DIR)/check.log 2>&1
	grep -q '^FAIL  group $(SPARE_BAD_GROUP): no $(SPARE_BAD_KIND)$$' $(SPARE_BAD_DIR)/check.rpt
	grep -q '^FAIL  table: .*, 1 only in the document ($(SPARE_BAD_CELL))$$' $(SPARE_BAD_DIR)/check.rpt
	! grep '^FAIL' $(SPARE_BAD_DIR)/check.rpt | grep -v -x -F -f <(grep '^FAIL' $(SPARE_BAD_DIR)/unchanged/check.rpt) \
	  | grep -v -e '^FAIL  group $(SPARE_BAD_GROUP): no $(SPARE_BAD_KIND)$$' -e '^FAIL  table: ' -e '^FAIL  reach of $(SPARE_BAD_KIND): '
	@echo "spare check rejects the removed spare: $$(grep -m 1 '^FAIL  group' $(SPARE_BAD_DIR)/check.rpt)"

# On a layout with spares in use, the check must also fail where a spare
# that the list leaves out has an input on a signal net, for that group alone
SPARE_WIRED_CELL ?= spare_17_2_and2
SPARE_WIRED_NET  ?= net1736
SPARE_WIRED_DIR   = $(SPARE_DIR)/wired_bad

spare-table-check-used-bad: $(FLOW_DIR)/$(SPARE_STAGE).odb $(SPARE_FILES) scripts/check_spares.tcl scripts/damage_stage.tcl
	test -n "$(SPARE_USED)"
	rm -rf $(SPARE_WIRED_DIR) && mkdir -p $(SPARE_WIRED_DIR)
	$(call run_logged,FAULT=spare_wired SPARE=$(SPARE_WIRED_CELL) PIN=A NET=$(SPARE_WIRED_NET) STAGE=$(SPARE_STAGE) \
	  TARGET=$(SPARE_WIRED_DIR)/$(SPARE_STAGE).odb $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/damage_stage.tcl),$(SPARE_WIRED_DIR)/damage.log)
	! $(call SPARE_CHECK,$(SPARE_WIRED_DIR),$(SPARE_WIRED_DIR)/spare_cells.csv,doc/spare_cells.csv,$(SPARE_WIRED_DIR)/check.rpt) \
	  > $(SPARE_WIRED_DIR)/check.log 2>&1
	grep -q '^FAIL  group [0-9_]*: $(SPARE_WIRED_CELL)/A not tied low by the group$$' $(SPARE_WIRED_DIR)/check.rpt
	test "$$(grep -c '^FAIL' $(SPARE_WIRED_DIR)/check.rpt)" -eq 1
	@echo "spare check rejects the unlisted spare in use: $$(grep -m 1 '^FAIL  group' $(SPARE_WIRED_DIR)/check.rpt)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A netlist of the flow against the RTL, in functional mode
EQUIV_DIR     = $(realpath $(FLOW_DIR))/equivalence
EQUIV_STAGE  ?= 7_place

# Cells from the kit's flow platform and SRAMs from the kit, as layout reads them
SLOW_LIBERTY  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach kind,$(SRAM_KINDS),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(kind)_c2_bm_bist_slow_1p08V_125C.lib)

equivalence: $(FLOW_DIR)/$(EQUIV_STAGE).odb tools/equiv_job.yaml
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/remove_scan_outputs.py $(FLOW_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/netlist.v
	$(call EQUIV_PREPARE,$(EQUIV_DIR),$(RTL_FILES),$(SLOW_LIBERTY),$(FLOW_DIR)/synth/stages)
	cd $(EQUIV_DIR) && $(call run_logged,$(call EQUIV_RUN,job.yaml),run.log)
	@tail -n 1 $(EQUIV_DIR)/run.log

# The folded RTL's netlist against the release 1.2 patched RTL, which the
# release 1.2 commit's patch gives on that commit's own sources
FOLD_RELEASE   := f1b99e9
FOLD_DIR        = $(realpath $(FLOW_DIR))/fold
FOLD_SOURCES   := rtl tb tests/cases model design.json eco/band_mask.patch

fold-equivalence: $(FLOW_DIR)/1_synth.v tools/equiv_job.yaml
	rm -rf $(FOLD_DIR) && mkdir -p $(FOLD_DIR)/release_1_2 $(FOLD_DIR)/equivalence/in
	git archive $(FOLD_RELEASE) $(FOLD_SOURCES) | tar -x -C $(FOLD_DIR)/release_1_2
	patch -p1 -s --no-backup-if-mismatch -d $(FOLD_DIR)/release_1_2 < $(FOLD_DIR)/release_1_2/eco/band_mask.patch
	sed '1{/^\/\*.*\*\/$$/d}' $(FLOW_DIR)/1_synth.v > $(FOLD_DIR)/synth.v
	python3 scripts/remove_scan_outputs.py $(FOLD_DIR)/synth.v $(FOLD_DIR)/equivalence/in/netlist.v
	$(call EQUIV_PREPARE,$(FOLD_DIR)/equivalence,$(addprefix $(FOLD_DIR)/release_1_2/,$(RTL_FILES)),$(SLOW_LIBERTY),$(FLOW_DIR)/synth/stages)
	cd $(FOLD_DIR)/equivalence && $(call run_logged,$(call EQUIV_RUN,job.yaml),run.log)
	@tail -n 1 $(FOLD_DIR)/equivalence/run.log

early: $(FLOW_DIR)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/early --early $(FLOW_DIR)/7_place.def

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
CHECK_STAGE    ?= 7_place

check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	DEF=$(FLOW_DIR)/$(CHECK_STAGE).def $(CHECK_FLOORPLAN)

# Skew and insertion of every domain in each mode at both corners
CLOCK_STAGE ?= 12_final
CLOCK_RUN    = STAGE=$(CLOCK_STAGE) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/clock_report.tcl)

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(FLOW_DIR)/reports
	@failed=0; \
	for mode in $(MODES); do for corner in slow fast; do \
	  report=$(FLOW_DIR)/reports/$(CLOCK_STAGE)_$${mode}_$${corner}.clock; rm -f $$report; \
	  MODE=$$mode CORNER=$$corner REPORT=$$report $(CLOCK_RUN) > $$report.log 2>&1 || failed=$$((failed + 1)); \
	  if [ -f $$report ]; then grep -E "^$$mode |^FAIL" $$report | sed "s/^/$$corner  /"; \
	  else tail -n 5 $$report.log; echo "FAILED: no clock report for $$mode at $$corner"; fi; \
	done; done; \
	test $$failed -eq 0

# The check must fail where the insertion target is cut to 1 ns, and where a
# false path hides the enable of the FFT and detector gate, each for its own
# reason
CLOCK_BAD_GATE ?= u_fft_gate.u_cell

clock-report-bad: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(FLOW_DIR)/reports
	! MODE=func CORNER=slow INSERTION_LIMIT=1.0 REPORT=$(FLOW_DIR)/reports/clock_bad.clock $(CLOCK_RUN) > $(FLOW_DIR)/reports/clock_bad.log 2>&1
	grep -q '^FAIL  func core: insertion .* over 1.00' $(FLOW_DIR)/reports/clock_bad.clock
	@echo "clock_report rejects an insertion target of 1 ns: $$(grep -m 1 '^FAIL' $(FLOW_DIR)/reports/clock_bad.clock)"
	! MODE=func CORNER=slow UNTIMED_GATE=$(CLOCK_BAD_GATE) REPORT=$(FLOW_DIR)/reports/clock_bad_gate.clock $(CLOCK_RUN) > $(FLOW_DIR)/reports/clock_bad_gate.log 2>&1
	grep -q '^FAIL  func gates: 1 of [0-9]* enables untimed, the first $(CLOCK_BAD_GATE)/GATE$$' $(FLOW_DIR)/reports/clock_bad_gate.clock
	! grep '^FAIL' $(FLOW_DIR)/reports/clock_bad_gate.clock | grep -v '^FAIL  func gates: '
	@echo "clock_report rejects an untimed gate enable: $$(grep -m 1 '^FAIL' $(FLOW_DIR)/reports/clock_bad_gate.clock)"

# Depth, delay, and recovery and removal slack of every reset tree in each
# mode at both corners
RESET_TREE_STAGE ?= 12_final
RESET_TREE_RUN    = STAGE=$(RESET_TREE_STAGE) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/reset_report.tcl)

reset-report: $(FLOW_DIR)/$(RESET_TREE_STAGE).odb
	@mkdir -p $(FLOW_DIR)/reports
	@failed=0; \
	for mode in $(MODES); do for corner in slow fast; do \
	  report=$(FLOW_DIR)/reports/$(RESET_TREE_STAGE)_$${mode}_$${corner}.reset; rm -f $$report; \
	  MODE=$$mode CORNER=$$corner REPORT=$$report $(RESET_TREE_RUN) > $$report.log 2>&1 || failed=$$((failed + 1)); \
	  if [ -f $$report ]; then grep -E "^$$mode |^FAIL" $$report | grep -v ' deepest ' | sed "s/^/$$corner  /"; \
	  else tail -n 5 $$report.log; echo "FAILED: no reset report for $$mode at $$corner"; fi; \
	done; done; \
	test $$failed -eq 0

# The check must fail on a copy of the layout in which twelve small buffers
# stand ahead of the deepest reset pin of the core reset, for that tree's
# depth alone
RESET_TREE_BAD_DIR = $(FLOW_DIR)/bad/reset_chain

reset-report-bad: $(FLOW_DIR)/$(RESET_TREE_STAGE).odb scripts/damage_stage.tcl
	rm -rf $(RESET_TREE_BAD_DIR) && mkdir -p $(RESET_TREE_BAD_DIR)
	$(call run_logged,FAULT=reset_chain STAGE=$(RESET_TREE_STAGE) TARGET=$(RESET_TREE_BAD_DIR)/$(RESET_TREE_STAGE).odb \
	  $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/damage_stage.tcl),$(RESET_TREE_BAD_DIR)/damage.log)
	! FLOW_DIR=$(RESET_TREE_BAD_DIR) MODE=func CORNER=slow REPORT=$(RESET_TREE_BAD_DIR)/func_slow.reset $(RESET_TREE_RUN) > $(RESET_TREE_BAD_DIR)/func_slow.log 2>&1
	grep -q '^FAIL  func u_core_rst: [0-9]* buffers deep at .*, over ' $(RESET_TREE_BAD_DIR)/func_slow.reset
	! grep '^FAIL' $(RESET_TREE_BAD_DIR)/func_slow.reset | grep -v '^FAIL  func u_core_rst: [0-9]* buffers deep '
	@echo "reset_report rejects the chain: $$(grep -m 1 '^FAIL' $(RESET_TREE_BAD_DIR)/func_slow.reset)"

# The check must reject a layout with a macro turned over, a west pin moved
# to the east edge, an inverter ahead of a gate's test enable and a spare
# flop wired in but left off the chains, each for its own reason
BAD_DEF = $(FLOW_DIR)/reports/7_place_bad.def

check-floorplan-bad: $(FLOW_DIR)/7_place.odb
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/damage_def.py $(FLOW_DIR)/7_place.def $(BAD_DEF)
	! DEF=$(BAD_DEF) $(CHECK_FLOORPLAN) > $(BAD_DEF).log 2>&1
	grep -q '^FAIL  macro .* orientation MX' $(BAD_DEF).log
	grep -q '^FAIL  every signal port on its edge .*adc_clk (east' $(BAD_DEF).log
	grep -q '^FAIL  [0-9]* gate test enables: 0 not driven from scan_en, 1 inverted$$' $(BAD_DEF).log
	grep -q '^PASS  [0-9]* scan enables: 0 not driven from scan_en, 0 inverted$$' $(BAD_DEF).log
	grep -q '^FAIL  every scan flop on exactly one chain ([0-9]* flops, 1 missing)$$' $(BAD_DEF).log
	@echo "check_floorplan rejects the damaged layout"

# The stages must stop on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro and an unconnected supply pin. Each case runs one
# stage in a folder of its own on a copy of the constraints or of the grid
# checkpoint with one fault planted, and must fail for that fault's reason.
BAD_DIR = $(FLOW_DIR)/bad

define expect_stage_failure
rm -rf $(BAD_DIR)/$(1) && mkdir -p $(BAD_DIR)/$(1)
ln -s $(abspath $(FLOW_DIR)/1_synth.v) $(BAD_DIR)/$(1)/1_synth.v
$(2)
! FLOW_DIR=$(BAD_DIR)/$(1) $(3) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),$(4)) > $(BAD_DIR)/$(1).log 2>&1
grep -q '$(5)' $(BAD_DIR)/$(1).log
@echo "$(4) stops on $(1): $$(grep -m 1 '$(5)' $(BAD_DIR)/$(1).log)"
endef

DAMAGE_GRID = FAULT=$(1) STAGE=4_grid TARGET=$(BAD_DIR)/$(1)/4_grid.odb $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/damage_stage.tcl) > $(BAD_DIR)/$(1).damage.log 2>&1

check-stages-bad: $(FLOW_DIR)/4_grid.odb scripts/damage_constraints.py scripts/damage_stage.tcl
	$(call expect_stage_failure,unmatched,python3 scripts/damage_constraints.py unmatched constraints $(BAD_DIR)/unmatched/constraints,CONSTRAINTS_DIR=$(BAD_DIR)/unmatched/constraints,flow/floorplan.tcl,constraints match nothing)
	$(call expect_stage_failure,unconstrained,python3 scripts/damage_constraints.py unconstrained constraints $(BAD_DIR)/unconstrained/constraints; ln -s $(abspath $(FLOW_DIR)/4_grid.odb) $(BAD_DIR)/unconstrained/4_grid.odb,CONSTRAINTS_DIR=$(BAD_DIR)/unconstrained/constraints,flow/global_place.tcl,^Constraint fault: unconstrained endpoint demod_)
	$(call expect_stage_failure,macro_overlap,$(call DAMAGE_GRID,macro_overlap),,flow/global_place.tcl,^Macro fault: .* overlaps )
	$(call expect_stage_failure,open_supply,$(call DAMAGE_GRID,open_supply),,flow/global_place.tcl,^Supply fault: u_regs.* VDD is not on VDD)

# ----------------------------------------------------------------------------
# NWell rules at the SRAM stacks
# ----------------------------------------------------------------------------

# The kit's NWell rules on the final GDS with the SRAMs' full layouts, in a
# window round every column of stacked SRAMs, where sign-off's own view of
# the SRAMs leaves their top NWell strips floating (see the README). Any
# marker fails, and so does a window whose run does not end.
WELLS_DIR  = $(FLOW_DIR)/wells
WELLS_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
WELLS_RULES = -rd run_mode=deep -rd thr=1 -rd threads=1 -rd no_feol=true -rd no_beol=true -rd no_offgrid=true \
              -rd no_angle=true -rd no_pin=true -rd no_forbidden=true -rd no_recommended=false -rd 'tables=nwell nbulay'

# $(1) folder of windows
define wells_check
failed=0; \
for clip in $(1)/stack_*.gds; do \
  name=$$(basename $$clip .gds); report=$(1)/$$name.lyrdb; rm -f $$report; \
  klayout -b -r $(WELLS_DECK) -rd input=$$(realpath $$clip) -rd report=$$(realpath -m $$report) \
    -rd topcell=$$name -rd top_cell=$$name $(WELLS_RULES) > $(1)/$$name.log 2>&1; \
  if ! grep -q 'completed in' $(1)/$$name.log || [ ! -f $$report ]; then \
    echo "FAIL  $$name: the deck did not finish, see $(1)/$$name.log"; failed=1; continue; fi; \
  markers=$$(grep -c '<item>' $$report || true); \
  rules=$$(grep -o "<category>[^<]*</category>" $$report | sort -u | sed 's/<[^>]*>//g' | tr '\n' ' '); \
  if [ $$markers -eq 0 ]; then echo "PASS  $$name: no NWell marker"; \
  else echo "FAIL  $$name: $$markers markers $$rules"; failed=1; fi; \
done; \
test $$failed -eq 0
endef

wells: $(FLOW_DIR)/12_final.gds scripts/clip_gds.py
	rm -rf $(WELLS_DIR) && mkdir -p $(WELLS_DIR)
	$(call run_logged,$(PYTHON_EXE) scripts/clip_gds.py --gds $< --out $(WELLS_DIR),$(WELLS_DIR)/clip.log)
	@$(call wells_check,$(WELLS_DIR))

# The check must flag two floating wells 1 um apart planted in every window
wells-bad: $(FLOW_DIR)/12_final.gds scripts/clip_gds.py
	rm -rf $(WELLS_DIR)_bad && mkdir -p $(WELLS_DIR)_bad
	$(call run_logged,$(PYTHON_EXE) scripts/clip_gds.py --gds $< --fault --out $(WELLS_DIR)_bad,$(WELLS_DIR)_bad/clip.log)
	! ( $(call wells_check,$(WELLS_DIR)_bad) ) > $(WELLS_DIR)_bad/check.log 2>&1
	test $$(grep -c "^FAIL  stack_[0-9]*: [0-9]* markers 'NW.b1'" $(WELLS_DIR)_bad/check.log) -eq $$(ls $(WELLS_DIR)_bad/stack_*.gds | wc -l)
	@echo "NWell check flags the planted wells: $$(grep -m 1 '^FAIL' $(WELLS_DIR)_bad/check.log)"

# ----------------------------------------------------------------------------
# RTL testbench
# ----------------------------------------------------------------------------

# Every run of a design description's bench in the simulator, as sign-off
# runs them in Verilator; BENCH_DESIGN=build/eco/src/design.json takes the
# patched copy. A run passes when its log holds BENCH PASS and no BENCH FAIL,
# fails when it holds BENCH FAIL, and is an error with neither verdict.
# BENCH_SWAP=FILE=COPY simulates COPY in place of the source FILE, and
# BENCH_STOP=1 ends at the first run that does not pass.
BENCH_DESIGN ?= design.json
BENCH_DIR    ?= build/bench
BENCH_TOP    := rxfe_tb
BENCH_SWAP   ?=
BENCH_STOP   ?= 0
BENCH_FROM    = $(firstword $(subst =, ,$(BENCH_SWAP)))
BENCH_TO      = $(lastword $(subst =, ,$(BENCH_SWAP)))

bench-sim: scripts/bench_files.py
	rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	python3 scripts/bench_files.py $(BENCH_DESIGN) $(if $(BENCH_SWAP),| sed 's#^$(BENCH_FROM)$$#$(BENCH_TO)#') > $(BENCH_DIR)/bench.f
	$(if $(BENCH_SWAP),grep -qx '$(BENCH_TO)' $(BENCH_DIR)/bench.f || { echo "$(BENCH_FROM) is not in the file list"; exit 1; })
	python3 scripts/bench_files.py --runs $(BENCH_DESIGN) > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; n=0; \
	while read -r plusargs; do \
	  n=$$((n + 1)); log=$(BENCH_DIR)/run_$$n.log; \
	  $(call BENCH_SIM,$(BENCH_DIR)/bench.f,$(BENCH_TOP),$$plusargs +period_ns=10) > $$log 2>&1 < /dev/null; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS  $$plusargs"; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); echo "FAIL  $$plusargs: $$(grep -m 1 -E '^MISS|^BENCH FAIL' $$log | cut -c 1-120) (see $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "ERROR $$plusargs: no verdict (see $$log)"; \
	  fi; \
	  if [ $(BENCH_STOP) = 1 ] && [ $$failed -gt 0 ]; then break; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# ----------------------------------------------------------------------------
# Clock controller simulation
# ----------------------------------------------------------------------------

# The bench must pass as written, and fail with scan_en low for less than its
# 160 ns minimum
OCC_DIR = $(FLOW_DIR)/occ

occ:
	@mkdir -p $(OCC_DIR)
	$(call run_logged,$(OCC_SIM),$(OCC_DIR)/occ.log)
	grep -q '^OCC PASS' $(OCC_DIR)/occ.log
	! $(OCC_SIM_SHORT_SCAN_EN) > $(OCC_DIR)/occ_short_scan_en.log 2>&1
	grep -q '^OCC FAIL' $(OCC_DIR)/occ_short_scan_en.log
	@echo "clock controller simulation passes, and fails with scan_en low too short"

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# Each bench runs on the netlist of a stage, the routed one unless told
GATE_SIM_DIR = $(FLOW_DIR)/gatesim
SCAN_STAGE  ?= 12_final
RESET_STAGE ?= 12_final

# Scan shift: every chain traced in the netlist and held against the stitch
# log, then a pattern shifted through all eight, each chain's length measured
SCAN_DIR       = $(GATE_SIM_DIR)/$(SCAN_STAGE)/shift
SCAN_NETLIST   = $(FLOW_DIR)/$(SCAN_STAGE).v
SCAN_CHAIN_LOG ?= $(FLOW_DIR)/6_stitch.log
SCAN_CHAINS    = python3 scripts/scan_chains.py --log $(SCAN_CHAIN_LOG)

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_LOG) scripts/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	$(call run_logged,$(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/chains.txt,$(SCAN_DIR)/chains.log)
	$(call run_logged,$(call SCAN_SIM,$(SCAN_NETLIST),$(SCAN_DIR)/chains.txt),$(SCAN_DIR)/scan.log)
	@grep '^SCAN PASS' $(SCAN_DIR)/scan.log

# The bench must fail on a copy of the netlist in which one flop in the
# middle of a chain is bypassed, for that chain's length alone
SCAN_BAD_CHAIN ?= 3
SCAN_BAD_DIR    = $(SCAN_DIR)_bad

scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAIN_LOG) scripts/scan_chains.py scripts/damage_netlist.py
	@mkdir -p $(SCAN_BAD_DIR)
	$(call run_logged,python3 scripts/damage_netlist.py $(SCAN_NETLIST) $(SCAN_BAD_DIR)/netlist.v bypass-scan-flop $(SCAN_BAD_CHAIN),$(SCAN_BAD_DIR)/damage.log)
	$(call run_logged,$(SCAN_CHAINS) --netlist $(SCAN_BAD_DIR)/netlist.v --out $(SCAN_BAD_DIR)/chains.txt,$(SCAN_BAD_DIR)/chains.log)
	! $(call SCAN_SIM,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_BAD_DIR)/chains.txt) > $(SCAN_BAD_DIR)/scan.log 2>&1
	grep -q '^SCAN FAIL' $(SCAN_BAD_DIR)/scan.log
	grep -q '^scan: chain $(SCAN_BAD_CHAIN): measured length [0-9]*, expected [0-9]*$$' $(SCAN_BAD_DIR)/scan.log
	! grep -E '^scan: chain [0-9]+: ' $(SCAN_BAD_DIR)/scan.log | grep -v '^scan: chain $(SCAN_BAD_CHAIN): measured length '
	@echo "scan shift rejects a bypassed flop: $$(grep -m 1 '^scan: chain $(SCAN_BAD_CHAIN): measured' $(SCAN_BAD_DIR)/scan.log)"

# Functional mode from X: the control outputs known from reset on
RESET_DIR     = $(GATE_SIM_DIR)/$(RESET_STAGE)/reset
RESET_NETLIST = $(FLOW_DIR)/$(RESET_STAGE).v

reset-x: $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)
	$(call run_logged,$(call RESET_SIM,$(RESET_NETLIST)),$(RESET_DIR)/reset.log)
	@grep '^RESET PASS' $(RESET_DIR)/reset.log

# The bench must fail on a copy of the netlist in which the flop behind one
# control output has no reset, at that output first. The unknown band reaches
# the sync strobe only through a later retune, so other outputs may follow.
RESET_BAD_PORT ?= demod_band[0]
RESET_BAD_NAME  = $(firstword $(subst [, ,$(RESET_BAD_PORT)))
RESET_BAD_DIR   = $(RESET_DIR)_bad

reset-x-bad: $(RESET_NETLIST) scripts/scan_chains.py scripts/damage_netlist.py
	@mkdir -p $(RESET_BAD_DIR)
	$(call run_logged,python3 scripts/damage_netlist.py $(RESET_NETLIST) $(RESET_BAD_DIR)/netlist.v remove-reset '$(RESET_BAD_PORT)',$(RESET_BAD_DIR)/damage.log)
	! $(call RESET_SIM,$(RESET_BAD_DIR)/netlist.v) > $(RESET_BAD_DIR)/reset.log 2>&1
	grep -q '^RESET FAIL' $(RESET_BAD_DIR)/reset.log
	grep -q '^reset: $(RESET_BAD_NAME) unknown in ' $(RESET_BAD_DIR)/reset.log
	test "$$(sed -n 's/^reset: \([a-z_]*\) unknown in [0-9]* samples, first at \([0-9.]*\) ns$$/\2 \1/p' $(RESET_BAD_DIR)/reset.log \
	  | sort -g | head -n 1 | cut -d ' ' -f 2)" = $(RESET_BAD_NAME)
	@echo "reset check rejects a flop without reset: $$(grep -m 1 '^reset: $(RESET_BAD_NAME) unknown in ' $(RESET_BAD_DIR)/reset.log)"

# ----------------------------------------------------------------------------
# Clock controllers with the layout's delays
# ----------------------------------------------------------------------------

# Both controllers and the cfg mux of the routed netlist, with their trees,
# at the slow and the fast corner. Each corner's SDF is written in a session
# of its own from sign-off's extraction of that corner, and the simulator
# takes the late values at slow and the early ones at fast.
OCC_GATE_DIR     = $(GATE_SIM_DIR)/12_final/occ
OCC_GATE_NETLIST = $(FLOW_DIR)/12_final.v
OCC_GATE_CORNERS = slow:max fast:min
OCC_GATE_SPEF    = $(SIGNOFF_OUT)/parasitics/$(lastword $(subst :, ,$(filter $(1):%,$(HANDOFF_CORNERS)))).spef
OCC_GATE_SDF     = $(foreach entry,$(OCC_GATE_CORNERS),$(OCC_GATE_DIR)/$(firstword $(subst :, ,$(entry)))/rxfe.sdf)

$(OCC_GATE_DIR)/%/rxfe.sdf: $(FLOW_DIR)/12_final.odb scripts/write_sdf.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(call run_logged,CORNER=$* SPEF=$(call OCC_GATE_SPEF,$*) SDF=$@ $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/write_sdf.tcl),$(@D)/sdf.log)
	@grep '^SDF: ' $(@D)/sdf.log

# One run at each corner; $(1) suffix of the run's name and folder, $(2)
# plusargs, $(3) shell test of the run, which sets reason where the run is not
# as expected and summary otherwise, $(4) SDF in each corner's folder if not
# rxfe.sdf
define occ_gate_runs
@failed=0; \
for entry in $(OCC_GATE_CORNERS); do \
  corner=$${entry%%:*}; values=$${entry#*:}; run=$(OCC_GATE_DIR)/$${corner}$(1); sdf=$(OCC_GATE_DIR)/$$corner/$(or $(4),rxfe.sdf); \
  mkdir -p $$run; rm -f $$run/occ.log $$run/violations.txt; start=$$(date +%s); \
  $(call OCC_GATE_SIM,$(OCC_GATE_NETLIST),$$sdf,$$values,$$run/violations.txt,$(2)) > $$run/occ.log 2>&1; \
  status=$$?; seconds=$$(( $$(date +%s) - start )); reason=""; summary=""; \
  ( $(call OCC_GATE_ANNOTATED,$$run/occ.log,$$sdf) ) > $$run/annotation.txt 2>&1 || reason="$$(tail -n 1 $$run/annotation.txt)"; \
  echo "      $$corner SDF: $$(tail -n 1 $$run/annotation.txt)"; \
  $(3) \
  if [ -z "$$reason" ]; then \
    echo "PASS  occ-gate$(1) $$corner in $$seconds s: $$summary"; \
  else \
    echo "FAIL  occ-gate$(1) $$corner in $$seconds s: $$reason (see $$run/occ.log)"; failed=$$((failed + 1)); \
  fi; \
done; \
test $$failed -eq 0
endef

# The bench must pass, with every timing check violation in a listed class
OCC_GATE_PASSED = \
  ( $(call OCC_GATE_VIOLATIONS,$$run/violations.txt,$$run/occ.log,$$sdf,$$values,$(OCC_GATE_NETLIST)) ) \
    > $$run/violations.log 2>&1 || reason=$${reason:-"$$(tail -n 1 $$run/violations.log)"}; \
  if [ $$status -ne 0 ] || ! grep -q '^OCC PASS' $$run/occ.log; then \
    reason=$${reason:-"exit $$status, $$(grep -m 1 -E '^occ: |^OCC FAIL' $$run/occ.log || tail -n 1 $$run/occ.log)"}; \
  fi; \
  summary="$$(grep -m 1 '^occ: [0-9]* captures' $$run/occ.log | sed 's/^occ: //'), $$(tail -n 1 $$run/violations.log)";

$(OCC_GATE_DIR)/occ_gate_leaves.svh: $(OCC_GATE_NETLIST) scripts/occ_leaves.py
	@mkdir -p $(@D)
	python3 scripts/occ_leaves.py --netlist $(OCC_GATE_NETLIST) --out $@

occ-gate: $(OCC_GATE_SDF) $(OCC_GATE_NETLIST) $(OCC_GATE_DIR)/occ_gate_leaves.svh
	$(call occ_gate_runs,,,$(OCC_GATE_PASSED))

# The bench must fail at each corner with scan_en low for 100 ns, because
# the cfg capture pulse then reaches the registers before the last adc pulse
# or less than 10 ns after it
OCC_GATE_SHORT = \
  if [ $$status -eq 0 ] || ! grep -q '^OCC FAIL' $$run/occ.log; then \
    reason=$${reason:-"the run did not end in OCC FAIL (exit $$status)"}; \
  elif ! grep -q '^occ: cfg capture pulse at the leaves rises .* after the last at-speed pulse' $$run/occ.log; then \
    reason=$${reason:-"failed for another reason: $$(grep -m 1 '^occ: ' $$run/occ.log)"}; \
  fi; \
  summary="fails as it should, $$(grep -m 1 '^occ: cfg capture pulse at the leaves' $$run/occ.log | sed 's/^occ: //')";

occ-gate-bad: $(OCC_GATE_SDF) $(OCC_GATE_NETLIST) $(OCC_GATE_DIR)/occ_gate_leaves.svh
	$(call occ_gate_runs,-bad,+scan_en_low_ns=100,$(OCC_GATE_SHORT))

# The timing check classes must not take a violation of their own kind at
# another register. At the slow corner an SDF copy raises the scan enable
# setup of one core register outside every class to 13 ns, above the
# protocol's 10 ns lead plus the scan clock's insertion, so that the
# scan_en rise after each capture reaches it too close to the first shift
# edge. The bench must still pass, and every violation left unlisted must
# be that register's.
OCC_GATE_PLANTED       = u_sync_ctrl.retune
OCC_GATE_PLANTED_SETUP = 13.0

OCC_GATE_UNLISTED = \
  ( $(call OCC_GATE_VIOLATIONS,$$run/violations.txt,$$run/occ.log,$$sdf,$$values,$(OCC_GATE_NETLIST)) ) \
    > $$run/violations.log 2>&1 && reason=$${reason:-"every violation in a listed class"}; \
  captures=$$(sed -n 's/^occ: \([0-9]*\) captures.*/\1/p' $$run/occ.log); \
  planted=$$(sed -n 's/^unlisted at $(OCC_GATE_PLANTED)\$$[A-Z0-9_]* SCE setup: //p' $$run/violations.log); \
  if [ $$status -ne 0 ] || ! grep -q '^OCC PASS' $$run/occ.log; then \
    reason=$${reason:-"exit $$status, $$(grep -m 1 -E '^occ: |^OCC FAIL' $$run/occ.log || tail -n 1 $$run/occ.log)"}; \
  elif [ -z "$$captures" ] || [ "$$planted" != "$$captures" ]; then \
    reason=$${reason:-"$${planted:-no} unlisted SCE violations at $(OCC_GATE_PLANTED), not one each of $${captures:-the} captures"}; \
  elif grep '^unlisted at ' $$run/violations.log | grep -q -v '^unlisted at $(OCC_GATE_PLANTED)\$$'; then \
    reason=$${reason:-"unlisted at another register: $$(grep '^unlisted at ' $$run/violations.log | grep -m 1 -v '$(OCC_GATE_PLANTED)')"}; \
  fi; \
  summary="fails as it should, $$(tail -n 1 $$run/violations.log | sed 's/^timing checks: //')";

occ-gate-classes-bad: OCC_GATE_CORNERS = slow:max
occ-gate-classes-bad: $(OCC_GATE_DIR)/slow/rxfe.sdf $(OCC_GATE_NETLIST) $(OCC_GATE_DIR)/occ_gate_leaves.svh scripts/damage_sdf.py
	python3 scripts/damage_sdf.py $(OCC_GATE_DIR)/slow/rxfe.sdf $(OCC_GATE_DIR)/slow/rxfe_planted.sdf \
	  --register $(OCC_GATE_PLANTED) --check setup --pin SCE --limit $(OCC_GATE_PLANTED_SETUP)
	$(call occ_gate_runs,-classes-bad,,$(OCC_GATE_UNLISTED),rxfe_planted.sdf)

# A class with a window must not take a violation of its own kind just
# outside it. At the slow corner one SDF copy raises the removal limit of a
# core register to a whole core period, so that its release as test_mode
# rises fails against the last functional edge ahead of test_mode, and
# another raises the D setup of a FIFO pointer first stage until the
# pointer changes of func mode fail, the last of them just ahead of the
# scan_en rise. Each time the bench must still pass, every unlisted
# violation must be the planted one, and the nearest must lie within two
# core periods of the class's window.
OCC_GATE_RESET_PLANTED = u_sync_ctrl.quiet
OCC_GATE_RESET_REMOVAL = 10.0
OCC_GATE_FIFO_PLANTED  = u_raw_fifo.g_sync[3].u_wr_gray_sync.meta
OCC_GATE_FIFO_SETUP    = 1.8
OCC_GATE_WINDOW_MISS   = 20.0

# $(1) planted register, $(2) its pin and check, $(3) class
define OCC_GATE_OUTSIDE
( $(call OCC_GATE_VIOLATIONS,$$run/violations.txt,$$run/occ.log,$$sdf,$$values,$(OCC_GATE_NETLIST)) ) \
  > $$run/violations.log 2>&1 && reason=$${reason:-"every violation in a listed class"}; \
nearest=$$(grep '^unlisted: ' $$run/violations.log | grep -F ' $(1)$$' | grep -F ' $(2), ' \
  | sed -n 's/.*, \([0-9.]*\) ns \([a-z]*\) the window of $(3)$$/\1 \2/p' | sort -g | head -n 1); \
others=$$(grep '^unlisted at ' $$run/violations.log | grep -v -F 'unlisted at $(1)$$' | head -n 1); \
others=$${others:-$$(grep '^unlisted at ' $$run/violations.log | grep -v -F ' $(2): ' | head -n 1)}; \
if [ $$status -ne 0 ] || ! grep -q '^OCC PASS' $$run/occ.log; then \
  reason=$${reason:-"exit $$status, $$(grep -m 1 -E '^occ: |^OCC FAIL' $$run/occ.log || tail -n 1 $$run/occ.log)"}; \
elif [ -z "$$nearest" ]; then \
  reason=$${reason:-"no unlisted $(2) violation at $(1) outside the window of $(3)"}; \
elif [ -n "$$others" ]; then \
  reason=$${reason:-"unlisted elsewhere: $$others"}; \
elif awk -v ns=$${nearest%% *} 'BEGIN { exit !(ns > $(OCC_GATE_WINDOW_MISS)) }'; then \
  reason=$${reason:-"the nearest $(2) violation at $(1) lies $${nearest%% *} ns $${nearest#* } the window of $(3)"}; \
fi; \
summary="fails as it should, $(2) at $(1) $${nearest%% *} ns $${nearest#* } the window of $(3), $$(tail -n 1 $$run/violations.log | sed 's/^timing checks: //')";
endef

occ-gate-windows-bad: OCC_GATE_CORNERS = slow:max
occ-gate-windows-bad: $(OCC_GATE_DIR)/slow/rxfe.sdf $(OCC_GATE_NETLIST) $(OCC_GATE_DIR)/occ_gate_leaves.svh scripts/damage_sdf.py
	python3 scripts/damage_sdf.py $(OCC_GATE_DIR)/slow/rxfe.sdf $(OCC_GATE_DIR)/slow/rxfe_window_resets.sdf \
	  --register '$(OCC_GATE_RESET_PLANTED)' --check removal --pin RESET_B --limit $(OCC_GATE_RESET_REMOVAL)
	$(call occ_gate_runs,-windows-bad-resets,,$(call OCC_GATE_OUTSIDE,$(OCC_GATE_RESET_PLANTED),RESET_B removal,test_mode_resets),rxfe_window_resets.sdf)
	python3 scripts/damage_sdf.py $(OCC_GATE_DIR)/slow/rxfe.sdf $(OCC_GATE_DIR)/slow/rxfe_window_fifo.sdf \
	  --register '$(OCC_GATE_FIFO_PLANTED)' --check setup --pin D --limit $(OCC_GATE_FIFO_SETUP)
	$(call occ_gate_runs,-windows-bad-fifo,,$(call OCC_GATE_OUTSIDE,$(OCC_GATE_FIFO_PLANTED),D setup,func_scan_fifo),rxfe_window_fifo.sdf)

# ----------------------------------------------------------------------------
# scan_en against the shift protocol
# ----------------------------------------------------------------------------

# Setup at the first shift edge and hold at the last of every scan enable,
# with scan_en changing 10 ns before scan_clk rises, at the slow and fast
# corners. No sign-off mode times these paths, since each holds scan_en
# constant. Sign-off's parasitics are read where SCAN_EN_SIGNOFF holds them,
# and otherwise the layout's own extraction at each corner's scale.
SCAN_EN_STAGE   ?= 12_final
SCAN_EN_SIGNOFF ?= $(SIGNOFF_OUT)/parasitics
SCAN_EN_DIR      = $(FLOW_DIR)/scan_en
SCAN_EN_CORNERS := $(filter slow:% fast:%,$(HANDOFF_CORNERS))
SCAN_EN_RUN      = STAGE=$(SCAN_EN_STAGE) $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/scan_en_timing.tcl)

scan-en-delay: $(FLOW_DIR)/$(SCAN_EN_STAGE).odb scripts/scan_en_timing.tcl
	@mkdir -p $(SCAN_EN_DIR)
	@failed=0; \
	for entry in $(SCAN_EN_CORNERS); do \
	  corner=$${entry%%:*}; spef=$(SCAN_EN_SIGNOFF)/$${entry#*:}.spef; \
	  if [ -z "$(SCAN_EN_SIGNOFF)" ] || [ ! -f $$spef ]; then spef=""; fi; \
	  report=$(SCAN_EN_DIR)/$(SCAN_EN_STAGE)_$$corner.rpt; rm -f $$report; \
	  SPEF=$$spef CORNER=$$corner REPORT=$$report $(SCAN_EN_RUN) > $$report.log 2>&1 || failed=$$((failed + 1)); \
	  grep -h '^scan_en: ' $$report.log; \
	  if [ -f $$report ] && grep -q -E '^(PASS|FAIL)  ' $$report; then grep -E '^(PASS|FAIL)  ' $$report; \
	  else tail -n 5 $$report.log; echo "FAIL  $$corner: no scan_en report, see $$report.log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# The check must fail on a copy of the layout in which 24 delay cells stand
# ahead of the deepest scan enable, at the slow corner for that pin's setup
# alone. The cells are unrouted, so the extraction is told to keep going.
SCAN_EN_BAD_DIR = $(FLOW_DIR)/bad/scan_en_chain

scan-en-delay-bad: $(FLOW_DIR)/$(SCAN_EN_STAGE).odb scripts/scan_en_timing.tcl scripts/damage_stage.tcl
	rm -rf $(SCAN_EN_BAD_DIR) && mkdir -p $(SCAN_EN_BAD_DIR)
	$(call run_logged,FAULT=scan_en_chain STAGE=$(SCAN_EN_STAGE) TARGET=$(SCAN_EN_BAD_DIR)/$(SCAN_EN_STAGE).odb \
	  $(call LAYOUT_RUN,$(LAYOUT_THREADS_LIGHT),scripts/damage_stage.tcl),$(SCAN_EN_BAD_DIR)/damage.log)
	! FLOW_DIR=$(SCAN_EN_BAD_DIR) PLANTED=1 CORNER=slow REPORT=$(SCAN_EN_BAD_DIR)/slow.rpt $(SCAN_EN_RUN) > $(SCAN_EN_BAD_DIR)/slow.log 2>&1
	pin=$$(sed -n 's/^Delay cells ahead of \([^ ]*\), which .*/\1/p' $(SCAN_EN_BAD_DIR)/damage.log); \
	  [ -n "$$pin" ] && grep -q -F "FAIL  slow setup: 1 of " $(SCAN_EN_BAD_DIR)/slow.rpt \
	  && grep '^FAIL  slow setup: ' $(SCAN_EN_BAD_DIR)/slow.rpt | grep -q -F " at $$pin"
	! grep '^FAIL' $(SCAN_EN_BAD_DIR)/slow.rpt | grep -v '^FAIL  slow setup: 1 of '
	@echo "scan_en check rejects the chain: $$(grep -m 1 '^FAIL' $(SCAN_EN_BAD_DIR)/slow.rpt)"

# ----------------------------------------------------------------------------
# Metal-only ECOs, releases 1.4 and 1.5
# ----------------------------------------------------------------------------

# The release 1.3 sources, constraints and flow stay as they are. Each later
# release is a patch of a copy of the sources and a round of spare rewiring
# on the routed database of the release before: the blanking change of 1.4
# on the rebuilt 1.3 database, and the FFT restart of 1.5 on the 1.4 one.
# ECO_FLOW holds the last round, the release layout.
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
ECO_BLANKING := $(ECO_DIR)/blanking
ECO_PATCHES  := eco/blanking.patch eco/fft_restart.patch
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPIED   := $(RTL_FILES) $(wildcard tb/*) $(wildcard tests/cases/*) $(wildcard model/*.py) design.json
ECO_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
ECO_HELD     := Metal5,Via4,TopVia1,TopMetal1

# One layout stage in folder $(1); $(2) settings, $(3) threads, $(4) script
ECO_STAGE = FLOW_DIR=$(1) $(2) $(call LAYOUT_RUN,$(3),$(4))

# The 64x64 stack (three SRAMs at x 1404.8 um, 784.48 um wide, from y 654.44
# to 930.48 um) and its channels, which the new wires keep out of
ECO_KEEP_OUT := 64x64 stack:1404800,654440,2189280,930480

eco-source: $(ECO_SRC)/design.json
eco-synth:  $(ECO_FLOW)/1_synth.v
eco-layout: $(ECO_FLOW)/12_final.gds

# The start of each round must be the database of the release before, byte
# for byte, as its run record gives it
$(ECO_DIR)/start.checked: $(FLOW_DIR)/12_final.odb eco/check_start.py runs/release_1_3.rst
	@mkdir -p $(ECO_DIR)
	python3 eco/check_start.py --record runs/release_1_3.rst --def $(FLOW_DIR)/12_final.def --netlist $(FLOW_DIR)/12_final.v
	@touch $@

$(ECO_DIR)/blanking.checked: $(ECO_BLANKING)/12_final.odb eco/check_start.py runs/release_1_4.rst
	python3 eco/check_start.py --record runs/release_1_4.rst --def $(ECO_BLANKING)/12_final.def --netlist $(ECO_BLANKING)/12_final.v
	@touch $@

eco-start-bad: $(FLOW_DIR)/12_final.odb eco/check_start.py runs/release_1_3.rst
	@mkdir -p $(ECO_DIR)/start_bad
	{ cat $(FLOW_DIR)/12_final.def; echo "# changed"; } > $(ECO_DIR)/start_bad/12_final.def
	! python3 eco/check_start.py --record runs/release_1_3.rst --def $(ECO_DIR)/start_bad/12_final.def \
	  --netlist $(FLOW_DIR)/12_final.v > $(ECO_DIR)/start_bad/check.log 2>&1
	grep -q '^FAIL  DEF ' $(ECO_DIR)/start_bad/check.log
	! grep -q '^FAIL  Netlist ' $(ECO_DIR)/start_bad/check.log
	@echo "start check rejects a changed DEF: $$(grep -m 1 '^FAIL' $(ECO_DIR)/start_bad/check.log | cut -c 1-80)"

# Patched copy; its design.json names the copy's files from the project root
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_COPIED) eco/copy_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/copy_design.py $(ECO_SRC)

$(ECO_RTL): $(ECO_SRC)/design.json

# Synthesis of the patched RTL with the release 1.3 script and settings,
# which sign-off's equivalence check takes as the reference netlist
$(ECO_FLOW)/1_synth.v: $(ECO_SRC)/design.json $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(ECO_FLOW)/synth
	$(call run_logged,$(call SYNTH_RUN,$(ECO_FLOW)/synth,constraints/rxfe_func.sdc,$(ECO_RTL)),$(ECO_FLOW)/1_synth.log)
	@grep -E 'Cell count' $(ECO_FLOW)/1_synth.log
	cp $(ECO_FLOW)/synth/rxfe.v $@

# One round in folder $(1) from the database $(2), checked by $(3), with the
# change $(4): spares wired, the old branches to departed pins taken off,
# the changed nets routed in a scratch session and spliced back, the final
# database and its GDS
define ECO_ROUND
$(1)/eco_start.odb: $(3)
	@mkdir -p $(1)
	cp $(2) $$@

$(1)/eco_patch.odb: $(1)/eco_start.odb eco/patch.tcl $(4) flow/common.tcl flow/settings/scan.tcl
	$$(call run_logged,$$(call ECO_STAGE,$(1),ECO_FROM=eco_start ECO_TO=eco_patch ECO_CHANGE=$(4) ECO_STITCH_LOG=$$(FLOW_DIR)/6_stitch.log,$$(LAYOUT_THREADS_LIGHT),eco/patch.tcl),$(1)/eco_patch.log)
	@grep -E '^ECO patch' $(1)/eco_patch.log
	grep -E '^Chain ' $(1)/eco_patch.log > $(1)/chains.log

$(1)/eco_prune.def: $(1)/eco_patch.odb eco/prune_routes.py
	$$(call run_logged,python3 eco/prune_routes.py --def $(1)/eco_patch.def --departed $(1)/eco_patch.departed \
	  --held $$(ECO_HELD) --out $$@,$(1)/eco_prune.log)

$(1)/eco_route_scratch.def: $(1)/eco_prune.def eco/route.tcl eco/settings.tcl eco/wires.tcl flow/common.tcl flow/settings/route.tcl
	$$(call run_logged,$$(call ECO_STAGE,$(1),ECO_FROM=eco_prune ECO_NETS=$(1)/eco_patch.nets ECO_DEPARTED=$(1)/eco_patch.departed \
	  ECO_TO=eco_route_scratch,$$(LAYOUT_THREADS_PLACE),eco/route.tcl),$(1)/eco_route_scratch.log)
	@grep -E '^ECO route|GRT-0096|^Total  |GRT-0302|ANT-0002' $(1)/eco_route_scratch.log
	@grep 'DRT-0199' $(1)/eco_route_scratch.log | tail -n 1

$(1)/eco_route.odb: $(1)/eco_route_scratch.def eco/splice.tcl eco/wires.tcl eco/compare_def.py
	$$(call run_logged,$$(call ECO_STAGE,$(1),ECO_FROM=eco_patch ECO_TO=eco_route ECO_NETS=$(1)/eco_patch.nets \
	  ECO_ROUTES=$$< ECO_KEPT=$(1)/eco_route_scratch.kept ECO_OLD_ROUTES=$(1)/eco_prune.def,$$(LAYOUT_THREADS_LIGHT),eco/splice.tcl),$(1)/eco_route.log)
	@grep -E '^ECO splice' $(1)/eco_route.log

$(1)/12_final.odb: $(1)/eco_route.odb eco/finish.tcl flow/common.tcl
	$$(call run_logged,$$(call ECO_STAGE,$(1),ECO_FROM=eco_route ECO_TO=12_final,$$(LAYOUT_THREADS_LIGHT),eco/finish.tcl),$(1)/12_final.log)

$(1)/12_final.gds: $(1)/12_final.odb scripts/merge_gds.py
	$$(call run_logged,$$(PYTHON_EXE) scripts/merge_gds.py --def $(1)/12_final.def --tech $$(PLATFORM)/sg13g2.lyt \
	  $$(foreach lef,$$(CELL_LEFS),--lef $$(lef)) $$(foreach gds,$$(CELL_GDS),--gds $$(gds)) --out $$@,$(1)/12_final_gds.log)
	@tail -n 1 $(1)/12_final_gds.log
endef

$(eval $(call ECO_ROUND,$(ECO_BLANKING),$(FLOW_DIR)/12_final.odb,$(ECO_DIR)/start.checked,eco/blanking.tcl))
$(eval $(call ECO_ROUND,$(ECO_FLOW),$(ECO_BLANKING)/12_final.odb,$(ECO_DIR)/blanking.checked,eco/fft_restart.tcl))

# Nets rerouted, the layers where wiring changed and the keep-out of the
# last round, against the release 1.4 database. Held layers that changed are
# reported, and do not stop the target.
eco-compare: $(ECO_FLOW)/12_final.odb eco/compare_def.py
	python3 eco/compare_def.py --start $(ECO_BLANKING)/12_final.def --final $(ECO_FLOW)/12_final.def \
	  --changed $(ECO_FLOW)/eco_patch.nets --routes $(ECO_FLOW)/eco_route_scratch.def --lef $(ECO_TECH_LEF) \
	  --kept $(ECO_FLOW)/eco_route_scratch.kept --kept-from $(ECO_FLOW)/eco_prune.def \
	  --held $(ECO_HELD) --keep-out '$(ECO_KEEP_OUT)' | tee $(ECO_FLOW)/compare.txt

# The region of each round on the release layout, with the spares that the
# round wired in and its changed nets highlighted
eco-picture: doc/eco_region.png

doc/eco_region.png: $(ECO_FLOW)/12_final.odb eco/used_spares.txt scripts/save_image.tcl
	@mkdir -p $(ECO_FLOW)/images
	$(call run_logged,DEF=$(ECO_FLOW)/12_final.def IMAGE=$@ WIDTH=1600 AREA='2600 0 3600 500' \
	  HIGHLIGHT='$(shell grep -v '^#' eco/used_spares.txt)' \
	  HIGHLIGHT_NETS="$$(cat $(ECO_BLANKING)/eco_patch.nets $(ECO_FLOW)/eco_patch.nets)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit scripts/save_image.tcl,$(ECO_FLOW)/images/eco_region.log)

# The project's checks on the ECO layout: the same targets with the ECO's
# folder, its chain list, its used spares, its sign-off views and its own
# hand-off folders, its final files taken as built
ECO_VIEWS := build/signoff/rxfe_eco_views
ECO_CHECK  = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) SCAN_CHAIN_LOG=$(ECO_FLOW)/chains.log \
             SIGNOFF_CONFIG=signoff/rxfe_eco.toml SIGNOFF_OUT=$(ECO_VIEWS) SPARE_USED=eco/used_spares.txt \
             HANDOFF_MODELS=port-wires HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check \
             CHECK_STAGE=12_final SPARE_STAGE=12_final \
             $(foreach file,12_final.odb 12_final.def 12_final.v 12_final.gds,-o $(ECO_FLOW)/$(file))

# ----------------------------------------------------------------------------
# Equivalence of the blanking ECO
# ----------------------------------------------------------------------------

# The ECO netlist against the patched RTL, with the release 1.3 synthesis
# stages as hints, which name every register but the spare flop
ECO_EQUIV_DIR = $(realpath $(ECO_DIR))/equivalence
ECO_BAD_DIR   = $(realpath $(ECO_DIR))/equivalence_bad

# $(1) folder, $(2) netlist
define ECO_EQUIVALENCE
rm -rf $(1) && mkdir -p $(1)/in
python3 scripts/remove_scan_outputs.py $(2) $(1)/in/netlist.v
$(call EQUIV_PREPARE,$(1),$(ECO_RTL),$(SLOW_LIBERTY),$(FLOW_DIR)/synth/stages)
endef

eco-equivalence: $(ECO_FLOW)/12_final.odb $(ECO_SRC)/design.json tools/equiv_job.yaml
	$(call ECO_EQUIVALENCE,$(ECO_EQUIV_DIR),$(ECO_FLOW)/12_final.v)
	cd $(ECO_EQUIV_DIR) && $(call run_logged,$(call EQUIV_RUN,job.yaml),run.log)
	@tail -n 1 $(ECO_EQUIV_DIR)/run.log

# The same proof with the compare gate of the blanking inverted, which lets
# the timeout through while blank_done is low. The first tick comes
# hundreds of core cycles after reset, deeper than the search reaches, so
# the proof cannot end in a difference. It must fail with a verdict after
# reporting a difference.
ECO_BAD_CELL := spare_17_3_nand2

eco-equivalence-bad: $(ECO_FLOW)/12_final.odb $(ECO_SRC)/design.json tools/equiv_job.yaml scripts/damage_netlist.py
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	python3 scripts/damage_netlist.py $(ECO_FLOW)/12_final.v $(ECO_BAD_DIR)/12_final.v invert-cell $(ECO_BAD_CELL)
	$(call ECO_EQUIVALENCE,$(ECO_BAD_DIR)/proof,$(ECO_BAD_DIR)/12_final.v)
	cd $(ECO_BAD_DIR)/proof && $(call EQUIV_RUN_UNPROVED,job.yaml)

# make eco-check-NAME runs the check NAME on the ECO layout
eco-check-%:
	$(ECO_CHECK) $*

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CORES := 8

# Coverage and mutants run in CI since the bench passes; SIGNOFF_MUTANTS=0 leaves them out
SIGNOFF_MUTANTS ?= 1
SIGNOFF_CI_GROUPS := lock,design,bench$(if $(filter 1,$(SIGNOFF_MUTANTS)),$(comma)coverage$(comma)mutants)

signoff-checks:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_CI_GROUPS) --out build/signoff/ci

# Release 1.4 is the blanking ECO on the rebuilt release 1.3 layout. make
# signoff rebuilds 1.3 from synthesis and checks its hashes, makes the ECO,
# and runs the whole sign-off of the ECO layout, which writes its main
# figures into runs/signoff.csv to be committed. Beside that run, a
# sign-off of the timing and layout groups writes the views that the
# project's own checks read, so that they need not wait for the decks.
# Then come the own checks on the ECO layout, its equivalence with the
# patched RTL, the hand-off views and their checks, and each check on its
# planted fault, every one on its own so that one failure does not hide
# the others.
ECO_OWN_CHECKS := capture-slack rail-drop hold-compare parasitics-compare check-floorplan clock-report reset-report occ occ-gate \
                  scan-en-delay scan-shift reset-x wells pin-table-check spare-table-check

# The runs of the same checks on planted faults, each of which must fail.
# The floorplan check's faults are planted in the placed release 1.3
# database, the others in the ECO layout.
ECO_FAULT_CHECKS := clock-report-bad reset-report-bad occ-gate-bad occ-gate-classes-bad occ-gate-windows-bad scan-en-delay-bad \
                    scan-shift-bad reset-x-bad wells-bad pin-table-check-bad spare-table-check-bad spare-table-check-used-bad \
                    handoff-sdc-bad handoff-check-bad parasitics-compare-bad
ECO_PROJECT_CHECKS := eco-start-bad eco-equivalence eco-equivalence-bad eco-mutants eco-mutants-bad check-floorplan-bad

signoff:
	rm -f $(FLOW_DIR)/1_synth.v
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco-layout eco-synth eco-compare
	@mkdir -p build/signoff; failed=0; \
	signoff run signoff/rxfe_eco.toml -j $(SIGNOFF_CORES) --record --out build/signoff/rxfe_eco > build/signoff/rxfe_eco.log 2>&1 & whole=$$!; \
	signoff run signoff/rxfe_eco.toml -j 4 --only timing,layout --out $(ECO_VIEWS) > build/signoff/rxfe_eco_views.log 2>&1; \
	echo "views: $$(tail -n 1 build/signoff/rxfe_eco_views.log)"; \
	for check in $(ECO_PROJECT_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAILED: $$check"; }; \
	done; \
	for check in $(ECO_OWN_CHECKS) handoff handoff-sdc handoff-check $(ECO_FAULT_CHECKS); do \
	  echo "=== $$check"; \
	  $(ECO_CHECK) $$check || { failed=$$((failed + 1)); echo "FAILED: $$check"; }; \
	done; \
	wait $$whole || failed=$$((failed + 1)); \
	echo "=== sign-off of the ECO layout"; tail -n 3 build/signoff/rxfe_eco.log; \
	test $$failed -eq 0

# Mutants of the blanking and FFT restart logic, each in a copy of its
# patched RTL file, run in the simulator until a bench run fails. A mutant
# is caught only by a run that ends in BENCH FAIL; a run that ends in
# neither verdict stops the check. eco-mutants-bad runs a mutant that
# changes nothing, which must survive.
ECO_MUTANTS     ?= eco/mutants.txt
ECO_MUTANTS_DIR ?= $(ECO_DIR)/mutants

eco-mutants: $(ECO_SRC)/design.json eco/mutate.py $(ECO_MUTANTS) scripts/bench_files.py
	rm -rf $(ECO_MUTANTS_DIR) && mkdir -p $(ECO_MUTANTS_DIR)
	@caught=0; survived=0; \
	for name in $$(python3 eco/mutate.py --list $(ECO_MUTANTS)); do \
	  dir=$(ECO_MUTANTS_DIR)/$$name; mkdir -p $$dir; \
	  file=$$(python3 eco/mutate.py --list $(ECO_MUTANTS) --name $$name --root $(ECO_SRC) --out $$dir) || exit 1; \
	  $(MAKE) --no-print-directory bench-sim BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_DIR=$$dir/bench \
	    BENCH_SWAP=$$file=$$dir/$$(basename $$file) BENCH_STOP=1 > $$dir/bench.log 2>&1; \
	  if grep -q '^ERROR ' $$dir/bench.log || ! grep -q '^bench: ' $$dir/bench.log; then \
	    echo "$$name: a run ended in no verdict, or the bench did not start (see $$dir/bench.log)"; exit 1; \
	  elif grep -q '^FAIL ' $$dir/bench.log; then \
	    caught=$$((caught + 1)); echo "$$name: caught by $$(grep -m 1 '^FAIL ' $$dir/bench.log | cut -c 7-)"; \
	  else \
	    survived=$$((survived + 1)); echo "$$name: survived"; \
	  fi; \
	done; \
	echo "ECO mutants: $$caught caught, $$survived survived"; \
	test $$survived -eq 0 && test $$caught -gt 0

eco-mutants-bad: $(ECO_SRC)/design.json eco/mutate.py scripts/bench_files.py
	@mkdir -p $(ECO_DIR)/mutants_bad
	printf 'unchanged\trtl/rxfe_sync_ctrl.sv\tblank_done <= 1\x27b1;\tblank_done <= 1\x27b1;\n' > $(ECO_DIR)/mutants_bad/list.txt
	! $(MAKE) --no-print-directory eco-mutants ECO_MUTANTS=$(ECO_DIR)/mutants_bad/list.txt \
	  ECO_MUTANTS_DIR=$(ECO_DIR)/mutants_bad/run > $(ECO_DIR)/mutants_bad/check.log 2>&1
	grep -q '^unchanged: survived' $(ECO_DIR)/mutants_bad/check.log
	@echo "mutant check rejects a mutant that changes nothing: $$(grep -m 1 '^unchanged' $(ECO_DIR)/mutants_bad/check.log)"

# The bench of the patched copy
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/rxfe_eco.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/eco_bench

# Each check runs on its own, so that one failure does not hide the others
CI_CHECKS := signoff-checks eco-bench check-floorplan check-floorplan-bad check-stages-bad occ \
             scan-shift scan-shift-bad reset-x reset-x-bad equivalence early spare-table-check spare-table-check-bad

# CI builds the layout up to placement, so the netlist benches run there
ci: export SCAN_STAGE  := 7_place
ci: export RESET_STAGE := 7_place
ci: export SPARE_STAGE := 7_place
ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_DIR)
