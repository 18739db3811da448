# ============================================================================
# band_mask_invariants.sby : invariant proof of the ECO netlist
# ============================================================================

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
# Cells and SRAMs
read_liberty -ignore_miss_func @CELLS@
read_liberty -lib @MACROS@
read_verilog @DIR@/clock_gate_cell.v

# Netlist with probes, and the checks
read_verilog @NETLIST@
read_verilog -formal -sv @DIR@/band_mask_invariants.sv
hierarchy -top band_mask_invariants

# The SRAMs and every flop outside the mask logic, the step and best key
# enable registers, the address registers and the reset synchronizers are
# cut, so that their outputs take any value in any step
cutpoint -blackbox
cd rxfe
select -set flops t:sg13g2_*dfrbp*
select -set kept c:u_regs.write_index* c:u_regs.read_index* %u c:u_regs.band_mask* %u c:u_detector.u_bands.mask_taken* %u c:u_detector.u_bands.max_step* %u c:u_detector.u_bands.best_key?35?* %u c:u_core_rst.* %u c:u_cfg_rst.* %u @flops %i
select -assert-count 45 @kept
select -set cut @flops @kept %d
cutpoint @cut
cd ..

flatten
prep -top band_mask_invariants
