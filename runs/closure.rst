.. ============================================================================
.. closure.rst : closure of the frozen outline to release
.. ============================================================================

Closure to Release
==================

The whole sign-off run of commit ce9751d ended SIGNOFF OPEN on one DRC
rule, with setup met by +0.435 ns and hold by +0.006 ns. Five findings of
its review were worked at their cause, each judged on the layout and then
with ``signoff run --only`` in a folder of its own before the whole run.
The layouts are listed in the run table as "Keep-out, narrow stacks, LEF
vias" (commit 177a6c7) and "Routed margins" (commit bce8f48).

1 Die area goal
---------------

The specification's limits now carry the outline of the RTL freeze as a
goal, die_area_um2 at most 3,558,164 um2. The block is 3,764.64 by
941.22 um, or 3,543,371 um2.

2 NW.b1 at the stacked SRAMs
----------------------------

Sign-off's checked GDS held the thin NWell strips along the north edge of
each lower SRAM of a stack wherever a cell row stood 2.79 um above it,
without the SRAMs' active areas, so each strip floated. Rows now stop
20 um short of the north edge of every lower SRAM, across the macro and
its side halos. That is the clearance that the macros' sides and the upper
SRAMs' north edges already had, where the check kept no strip, and it is
well beyond the 1.8 um of NW.b1 from the SRAM's own NWell, which reaches
its north edge. The upper SRAM's read registers keep their two rows at its
pin edge, and about five rows of the 41 um channel stay for its drivers.
The floorplan cut 15 rows over the three lower SRAMs.

Sign-off's DRC with its main rules (extra rules off for this trial) on the
layout of commit 177a6c7 passed::

  PASS  drc          3 of 3 items passed, 2361 s
          note: nothing fails under the pending row rxfe:drc:rule/NW.b1 in signoff 1.6d: remove the row if its fault is mended

The pending row was dropped (commit bb844c2). ``make wells`` still runs
the kit's NWell rules round both stacks with the SRAMs' full layouts.

3 Rails under the SRAM pin edges
--------------------------------

The grid stage used to remove every via stack under an SRAM's pin edge
across the whole macro, so the rail below the 1024x64 reached the straps
at one place. Every bottom-edge pin of every SRAM is connected, and at
each of the 264 crossings a pin lies within a micron of the stack, so no
stack could simply stay. Via1 to Via4 of each stack are now redrawn as
three- or four-cut arrays in the gaps between the pins, 0.3 um from each
pin, and TopVia1 stays whole. Two cuts broke Metal2 and Metal3 minimum
area (555 router markers), and centres off the 10 nm grid broke the
manufacturing grid (456 markers); both were fixed before the layout was
judged.

Rows shorter than two strap pitches and a strap (154.2 um) are dropped, which takes
out the 84 um strip between the FFT columns. The grid stage now stops on a
rail piece that reaches the straps at fewer than two places. The results
are listed below.

===========================================  ===============  ===============
Figure                                       ce9751d          bb844c2
===========================================  ===============  ===============
Via arrays under SRAM pin edges              264 removed      184 narrow
Rail pieces tied at fewer than two places    not checked      0 of 350
VDD rails tied once, strip between columns   27               none
===========================================  ===============  ===============

The worst static drop in the read-register rows (two rows under each
SRAM's pin edge, ``make rail-drop``) was 4.22 mV (0.352%) under the
correlator's SRAM in the run of ce9751d, the worst of the die.

4 Hold margin
-------------

``make hold-compare`` times the 200 worst hold endpoints at sign-off's
fast corner three ways: as the ECO does (both corners, the flow's
extraction), at the fast corner alone, and with sign-off's SPEF. On the
layout of ce9751d the flow read up to 0.198 ns more slack than sign-off,
alike with one corner or two. The flow's extraction priced each via cut at
the platform's 2 ohm, where sign-off and the technology LEF use 20 ohm,
and the gated FFT clock branch carries the most vias (62 cuts on one net,
535 ohm in the flow against 1,658 ohm at sign-off). Every stage now sets
the via resistances from the technology LEF. The differences are listed
below (ns, func mode).

=========================  ======  ======  ======  ======
Layout                     max     p99     p95     median
=========================  ======  ======  ======  ======
ce9751d, platform vias     0.198   0.197   0.087   0.021
177a6c7, LEF vias          0.030   0.026   0.012   0.002
=========================  ======  ======  ======  ======

The routed repair keeps its hold margin of 0.10 ns, which covers the
largest difference left by 0.07 ns. Shift mode's output ports read up to
0.048 ns apart, because sign-off counts their budgets from a mean clock
arrival that the comparison does not.

5 Setup margin
--------------

The layout of 177a6c7 failed setup at sign-off by 0.317 ns on 12 write
paths of FFT stage 3, whose long wires (120 to 140 fF on nand2_1 and
nor2_1 drivers) run from the logic band through the stack's channel. The
flow read the same paths at +0.116 ns. Over the 1,000 worst endpoints,
sign-off's maximum RC read setup up to 0.563 ns worse than the flow's
single nominal model (p99 0.506, p95 0.347, median 0.106 ns). The ECO now
repairs to a setup margin of 0.60 ns, where it stopped at 0 before. The
results are listed below.

=============================  =========================  ==================
Sign-off check                 177a6c7                    bce8f48
=============================  =========================  ==================
Setup, slow                    -0.317 ns (12 endpoints)   +0.206 ns
Hold, fast                     +0.091 ns                  +0.091 ns
Electrical                     cfg_rst_n without buffer   pass
Clocks                         pass                       pass
=============================  =========================  ==================

Hold repair had left cfg_rst_n driving its reset bypass mux directly,
behind no buffer. An ECO round now puts a buffer back behind any input
port that drives anything but buffers and delay cells. The deeper scan_en
tree that repair built (34 cells to some enables) stopped the floorplan
check's trace at 32; its bound is now 128.

6 Equivalence with unknowns free
--------------------------------

The equivalence reference reports x constants in rxfe_fir_decim and
rxfe_halfband, the defaults of the priority selects that an if and
else-if chain leaves. The job now runs with the RTL's x free, so the
netlist must match for every value. The routed netlist of ce9751d was
proved EQUIVALENT so in 109 s, as was that of bce8f48, which shows that no
x reaches an output or a compared register.

7 Reset bypass
--------------

Each reset synchronizer's test-mode bypass is now one instantiated
sg13g2_mux2_2 (u_bypass), as the clock muxes are. Synthesis no longer
warns about it, and the netlist holds five such cells.
