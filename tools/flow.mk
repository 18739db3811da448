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

# RTL testbench, one run; $(1) file list, $(2) top, $(3) plusargs. The kit's
# cell and SRAM models stand in for the instantiated cells and macros. The
# bench prints BENCH PASS or BENCH FAIL as its last word.
BENCH_SIM = timeout 900 poppy sim -f $(1) $(GATE_SIM_MODELS) --top $(2) --timescale 1ns/1ps +define+FUNCTIONAL \
            -nospecify --threads 4 --build-threads 4 --seed 1 $(3)

# Scan shift through every chain; $(1) netlist, $(2) chain list. The bench
# exits 1 on a failed check.
SCAN_SIM  = $(GATE_SIM) -f tests/scan/scan.f $(1) $(GATE_SIM_MODELS) --top scan_tb +chains=$(2)

# Functional mode from X through reset; $(1) netlist. The bench exits 1 on
# an unknown control output.
RESET_SIM = $(GATE_SIM) -f tests/reset/reset.f $(1) $(GATE_SIM_MODELS) --top reset_tb

# ----------------------------------------------------------------------------
# Gate-level simulation with the layout's delays
# ----------------------------------------------------------------------------

# Clock controllers of the routed netlist with one corner's SDF; $(1) netlist,
# $(2) SDF, $(3) min or max, $(4) timing check report, $(5) plusargs. The cell
# models keep their specify blocks. Notifiers stay at rest, so that the first
# stage of each scan_en synchronizer, which samples an asynchronous pin and
# fails its checks at some phases, settles to one side as the silicon would.
# Every violation is written to the report instead.
OCC_GATE_OPTIONS = +define+FUNCTIONAL --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 +no_notifier
OCC_GATE_SIM     = timeout 600 poppy sim $(OCC_GATE_OPTIONS) -f tests/occ_gate/occ_gate.f $(1) $(GATE_SIM_MODELS) \
                   +incdir+$(OCC_GATE_DIR) --top occ_gate_tb -sdf $(3):occ_gate_tb.dut=$(2) -tchk_report $(4) $(5)

# The annotation line of the log must count as many cells, paths and wires
# as the SDF holds, with every cell matched, every path and check applied and
# nothing skipped or unparsed. Every wire must be applied but those to the
# block's output ports: the simulator leaves a wire to a port of the top
# unless told otherwise, and even then it left 6 of the 86 (each under 1 ps).
# No clock passes them. $(1) log, $(2) SDF
define OCC_GATE_ANNOTATED
annotation=$$(grep -m 1 '^\[sdf\] ' $(1)) || { echo "no SDF annotation in $(1)"; exit 1; }; \
read cells paths wires port_wires < <(awk '$$1 == "(CELLTYPE" { cells++ } $$1 == "(IOPATH" { paths++ } \
  $$1 == "(INTERCONNECT" { wires++; if ($$3 !~ /\./) port_wires++ } END { print cells + 0, paths + 0, wires + 0, port_wires + 0 }' $(2)); \
[ $$cells -gt 0 ] || { echo "no cell in $(2)"; exit 1; }; \
for pattern in "cells $$cells/$$cells matched \\(0 not found, 0 CELLTYPE mismatch\\)" "IOPATH $$paths \\($$paths applied\\)" \
               "INTERCONNECT/PORT $$wires \\($$((wires - port_wires)) applied, 0 unresolved\\)" \
               'TIMINGCHECK ([0-9]+) \(\1 applied\)' 'skipped constructs 0; parse errors 0'; do \
  echo "$$annotation" | grep -qE "$$pattern" || { echo "SDF not fully annotated, no match for: $$pattern"; exit 1; }; \
done; \
echo "$$annotation; $$port_wires wires to output ports left" | sed -E 's/^\[sdf\] [^:]*: //; s/; NTC[^;]*(;[^;]*)*(; [0-9]+ wires)/\2/'
endef

# Timing check violations; $(1) report, $(2) log, $(3) SDF, $(4) min or
# max, $(5) netlist. The report's rows must number what the run's summary
# line counts. They are passed on as plain rows (event and reference time,
# instance under the bench's scope, cell, check, limit and shortfall, in
# ps), and scripts/occ_violations.py sorts them into the classes that
# tests/occ_gate/violation_classes.toml lists. Any other violation fails.
define OCC_GATE_VIOLATIONS
awk -F'\t' 'NR == 1 { found = $$1 == "t" && $$2 == "instance" && $$3 == "cell" && $$4 == "check" \
    && $$5 == "t_ref" && $$6 == "t_event" && $$7 == "limit" && $$8 == "short_by" } END { exit !found }' $(1) \
  || { echo "no timing check report in $(1)"; exit 1; }; \
counted=$$(sed -n -E 's/^\[tchk\] timing checks \(report-only, unit 1ps\): ([0-9]+) violation.*/\1/p' $(2)); \
[ -n "$$counted" ] || { echo "no timing check summary in $(2)"; exit 1; }; \
[ $$(( $$(wc -l < $(1)) - 1 )) -eq $$counted ] || { echo "$(1) holds other than the $$counted violations counted"; exit 1; }; \
awk -F'\t' -v OFS='\t' 'NR > 1 { sub(/^occ_gate_tb\.dut\./, "", $$2); sub(/^\$$/, "", $$4); print $$6, $$5, $$2, $$3, $$4, $$7, $$8 }' \
  $(1) > $(1).rows; \
python3 scripts/occ_violations.py --classes tests/occ_gate/violation_classes.toml --rows $(1).rows --log $(2) \
  --sdf $(3) --values $(4) --netlist $(5)
endef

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

# A run on a planted fault, in the job's folder; $(1) job file, $(2) pattern
# of the first port or register that differs. It passes only where the proof
# ends in that difference (exit 1), so that a run that is refused or left
# undecided fails here too.
define EQUIV_RUN_BAD
eqcheck --config $(1) > run.log 2>&1; status=$$?; \
[ $$status -eq 1 ] || { tail -n 20 run.log; echo "exit $$status where a difference was expected"; exit 1; }; \
grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' run.log || { tail -n 20 run.log; echo "no verdict of a difference"; exit 1; }; \
grep -m 1 -E 'Found difference for .*$(2)' run.log | sed 's/^.*Found/found/' | grep . \
  || { tail -n 20 run.log; echo "the first difference is not at $(2)"; exit 1; }
endef

# A run on a planted fault whose difference lies deeper than the search can
# reach in its budget; $(1) job file. It passes only where the proof does
# not pass and ends in a verdict after reporting a difference, so that a
# proof that passes, a refused job or a crash fails here. The diagnosis
# that follows varies with the search, and is printed only.
define EQUIV_RUN_UNPROVED
eqcheck --config $(1) > run.log 2>&1; status=$$?; \
[ $$status -ne 0 ] || { tail -n 20 run.log; echo "the proof passed on the planted fault"; exit 1; }; \
grep -q 'Found difference' run.log || { tail -n 20 run.log; echo "no difference reported"; exit 1; }; \
grep -q -E 'Verdict: (INCONCLUSIVE|NOT-EQUIVALENT)' run.log || { tail -n 20 run.log; echo "no verdict"; exit 1; }; \
echo "exit $$status, $$(grep -m 1 'Verdict:' run.log | sed 's/^.*Verdict: //' | cut -c 1-60)"; \
grep 'diagnosis: \(suspect\|registers without partner (none\)' run.log | sed 's/^.*diagnosis: //' | cut -c 1-160
endef
