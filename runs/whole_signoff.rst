.. ============================================================================
.. whole_signoff.rst : whole sign-off runs of the frozen outline
.. ============================================================================

Whole sign-off runs
===================

``make signoff`` was run twice from a clean checkout: on the layout
"Outline 3,765 by 941 um" (commit 780900e), and on the layout "Macros on
VDD rails" (commit ce9751d) after the fixes that the first run called for.
Each rebuilt synthesis to GDS in about 6 minutes and took close to two
hours in all, most of it in the DRC's extra rules.

1 Result of commit 780900e
--------------------------

Every check passed but four. Mutants judged the bench of that commit,
before the spectrum run was added (22 of 30, listed as pending then).
Record found no runs/signoff.csv, because no run had been made with
``--record``. DRC failed on two rules::

  fail rule/NW.b1: 32 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1195.12, 698.26) in rxfe ...
  fail rule/NW.f: 1 of 'Min. NWell space to substrate tie in P+Activ not inside ThickGateOx = 0.24' at (1073.06, 741.09) in rxfe

The figures of the run are listed below.

============================  ==============================
Figure                        Value
============================  ==============================
Setup slack, worst            +0.501 ns (func, slow)
Hold slack, worst             +0.062 ns (fast)
Clock pin slew, typical       79.0 ps
Port skew, worst              0.16 ns (shift)
Power, workload               75.0 mW (clock tree 15.7 mW)
Static drop                   0.35% (4.2 mV)
Cells placed                  55,224 (986,299 um2)
Wire length                   3.11 m
============================  ==============================

The project's checks that followed gave the same insertion and skew as the
flow run, passed the clock controller, scan shift and four-state
simulations, and proved the final netlist equal to the RTL. The floorplan
check stopped on the routed layout, because it walked each wire's shapes
through a call that the database does not offer, and its scan tracer read
every chain as empty, because it passed only buffers and hold repair had
put delay cells and inverter pairs into the scan paths. Both were mended.
The hand-off views were all written.

2 NW.f below the 512x32
-----------------------

The marker runs along the whole bottom edge of the 512x32. The SRAM's NWell
reaches 0.225 um below its outline, and the macro sat 0.5 um above a row
boundary with a VSS rail, whose substrate ties stood 0.125 um from that
NWell. The other five macro rows sat above boundaries with a VDD rail,
whose cell NWell merges with the SRAM's. The macro floor now takes the next
boundary with a VDD rail, which lowered the 512x32 by one row and the
256x32 by two.

3 NW.b1 at the lower SRAMs
--------------------------

The DRC table of NWell rules flagged 678 places in the checked GDS, 646 of
them inside the three lower SRAMs of the two stacks (which the check does
not count) and 32 in the channel just above the 256x32. Each lies in the
top 19 um of a lower SRAM, between thin NWell strips 1.66 um apart, one
every 2.8 um across the macro. Windows of the GDS were run through the
kit's deck to find the cause:

=========================================================  ==============
Window, table of NWell rules                               NW.b1 markers
=========================================================  ==============
Kit 64x64 SRAM alone                                       0
Checked GDS, 64x64 stack                                   516
Checked GDS, 64x64 stack, Metal5 and above removed         516
Final GDS with the SRAMs' full layouts, 64x64 stack        0
Final GDS with the SRAMs' full layouts, 256x32 stack       0
=========================================================  ==============

The checked GDS holds no active area or contact inside the lower 64x64
SRAM, where the final GDS holds about 367,000 active shapes, but it holds
the SRAM's thin NWell strips at its top edge, which lies 2.79 um below the
NWell of the flipped row above it. The strips then have no tie, so each is
a net of its own and every gap between two of them breaks the rule for
wells of different nets. The upper SRAMs of each stack have no row above
them, and the checked GDS holds none of their strips. The layout itself has no such marker, and
``make wells``, which runs the kit's NWell rules round each stack on the
final GDS with the full SRAMs, stands in for the sign-off check there. The
rule is listed in the pending list as a fault of the command.

4 Result of commit ce9751d
--------------------------

The second run ended SIGNOFF OPEN, with 28 checks passed and the DRC open
on rule NW.b1 alone, which the pending list names as a fault of the
command. NW.f is gone. The record check wrote its 16 main figures to
runs/signoff.csv::

  OPEN  drc          3 of 4 items passed, 7497 s
          fail rule/NW.b1: 32 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1195.12, 690.70) in rxfe ...
  SIGNOFF OPEN rxfe (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The figures of the two runs are listed below.

============================  ==============================  ==============================
Figure                        780900e                         ce9751d
============================  ==============================  ==============================
Setup slack, worst            +0.501 ns (func, slow)          +0.435 ns (func, slow)
Hold slack, worst             +0.062 ns (fast)                +0.006 ns (fast)
Clock pin slew, typical       79.0 ps                         78.6 ps
Port skew, worst              0.16 ns (shift)                 0.16 ns (shift)
Power, workload               75.0 mW                         74.7 mW
Static drop                   0.35% (4.2 mV)                  0.35% (4.2 mV)
Cells placed                  55,224 (986,299 um2)            55,783 (990,964 um2)
DRC rules failed              NW.b1 (32), NW.f (1)            NW.b1 (32)
Mutants caught                22 of 30 (older bench)          29 of 30
Record                        error, no runs/signoff.csv      written
============================  ==============================  ==============================

The worst hold path of the second run is the scan input of an FFT register
fed from the correlator's SRAM read register, met by 6 ps at the fast
corner. Every check of the project that ``make signoff`` runs after
sign-off passed on its layout: the floorplan and scan check, skew and
insertion, the clock controller simulation, equivalence of the final
netlist (EQUIVALENT), the scan shift and four-state simulations and the
NWell check at both stacks. The hand-off views were all written, and the
whole make signoff took 139 minutes.
