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

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Proof of $(1)/in/netlist.v against the RTL in functional mode (scan_en held
# at 0, every clock listed, the resets asserted at the start). The reference
# leaves out the scan outputs, which the netlist copy lacks as well. Where the
# reference's findings show an x of the RTL (a read past the end of a table),
# the netlist may take any value there.
# $(1) folder, $(2) sources, $(3) Liberty files, $(4) synthesis stages
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

define EQUIV_PREPARE
gatesyn ref --top rxfe --remove-port scan_out --threads 4 $(foreach lib,$(3),--lib $(lib)) \
  --findings $(1)/in/reference.v.findings -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 \
  || { tail -n 20 $(1)/reference.log; exit 1; }
cp -r $(4) $(1)/in/stages
golden_x=free; \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.v.findings; then golden_x=dont_care; fi; \
sed -e "s|@LIBERTY@|$(call EQUIV_LIBERTY,$(3))|" -e "s|@GOLDEN_X@|$$golden_x|" tools/equiv_job.yaml > $(1)/job.yaml
endef

# $(1) job file; the tool refuses paths through links and inputs beside the
# job, so it runs in the real folder with its inputs one folder below
EQUIV_RUN = eqcheck --config $(1)
