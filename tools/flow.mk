# ============================================================================
# flow.mk : tool command lines for synthesis, layout, simulation and proof
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) output folder, $(2) SDC, $(3) sources; four threads are set in the script
SYNTH_RUN = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) threads, $(2) stage script; the stage reads and writes FLOW_DIR
LAYOUT_RUN = laypnr -no_splash -threads $(1) -exit $(2)

LAYOUT_THREADS_LIGHT := 4
LAYOUT_THREADS_PLACE := 8

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Clock controller bench; it exits 1 on a failed check
OCC_SIM               = poppy sim -f tests/occ/occ.f --top occ_tb
OCC_SIM_SHORT_SCAN_EN = $(OCC_SIM) +scan_en_low_ns=100

# Gate-level netlists: the kit's cell models without their specify blocks,
# and the kit's SRAM models in their functional form. Every flop starts at
# X. Four threads at most, and a run that has not ended in ten minutes fails.
GATE_SIM_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_SIM_SRAMS   = 1024x64 1024x32 512x32 256x32 64x64
GATE_SIM_MODELS  = -v $(GATE_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   -v $(GATE_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   -v $(GATE_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(foreach kind,$(GATE_SIM_SRAMS),-v $(GATE_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(kind)_c2_bm_bist.v)
GATE_SIM_OPTIONS = -nospecify +define+FUNCTIONAL --threads 4 --build-threads 4 --seed 1
GATE_SIM         = timeout 600 poppy sim $(GATE_SIM_OPTIONS)

# Scan shift through every chain; $(1) netlist, $(2) chain list. The bench
# exits 1 on a failed check.
SCAN_SIM  = $(GATE_SIM) -f tests/scan/scan.f $(1) $(GATE_SIM_MODELS) --top scan_tb +chains=$(2)

# Functional mode from X through reset; $(1) netlist. The bench exits 1 on
# an unknown control output.
RESET_SIM = $(GATE_SIM) -f tests/reset/reset.f $(1) $(GATE_SIM_MODELS) --top reset_tb

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Proof of $(1)/in/netlist.v against the RTL in functional mode (scan_en held
# at 0, every clock listed, the resets asserted at the start). The reference
# leaves out the scan outputs, which the netlist copy lacks as well. An x of
# the RTL stays free (golden_x free): the netlist must match it for every
# value, so the proof also shows that no x of the reference reaches an output
# or a register that matters. The x that the reference reports stem from the
# defaults of priority selects in rxfe_fir_decim and rxfe_halfband, and are
# listed in the findings file.
# $(1) folder, $(2) sources, $(3) Liberty files, $(4) synthesis stages
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

define EQUIV_PREPARE
gatesyn ref --top rxfe --remove-port scan_out --threads 4 $(foreach lib,$(3),--lib $(lib)) \
  --findings $(1)/in/reference.v.findings -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 \
  || { tail -n 20 $(1)/reference.log; exit 1; }
cp -r $(4) $(1)/in/stages
grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.v.findings || true
sed -e "s|@LIBERTY@|$(call EQUIV_LIBERTY,$(3))|" tools/equiv_job.yaml > $(1)/job.yaml
endef

# $(1) job file; the tool refuses paths through links and inputs beside the
# job, so it runs in the real folder with its inputs one folder below
EQUIV_RUN = eqcheck --config $(1)
