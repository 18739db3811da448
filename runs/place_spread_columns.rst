.. ============================================================================
.. place_spread_columns.rst : placement with spread macro columns
.. ============================================================================

Placement with spread macro columns
===================================

With FFT_WIDTH at 10, synthesis gives 45,188 standard cells (8,480 flops) and
the eight macros. The first placement kept the macro row of the plan, which
ends at x = 2,990 um, and left the 840 um east of the noise table empty. The
placer spread the logic into that space along the west-to-east pull of the
AXI4-Lite pins, so the NCO stood at x = 2,572 um and the retune handshake at
x = 3,436 um, far from the ADC pins and the adc clock controller. The adc
clock tree would then have spanned the whole strip.

The columns now stand at 0, 860, 1,400, 2,660 and 3,120 um from the core's
west edge, above the logic of their units. The gap between the 64x64 stack
and the power table takes FFT stages 5 to 10, whose delay lines are flops,
and the strip east of the noise table holds the register file. Two inclusive
regions keep the adc domain (traced from its clock controller) west of the
second column and the register file east of the last one. Rows and hard
blockages keep 20 um clear along every column side, so every channel between
columns is at least 40 um wide.

The results before and after are listed below.

==============================  ================  ==================
Figure                          First row         Spread columns
==============================  ================  ==================
Setup WNS, core_clk, func       +0.854 ns         +1.088 ns
Setup WNS, shift                +15.972 ns        +15.420 ns
Hold WNS, every mode            -0.734 ns         -0.735 ns
Hold TNS, func                  -200.7 ns         -166.4 ns
Global placement overflow       0.0998            0.0989
Utilization                     48.5%             48.6%
NCO centroid, x                 2,572 um          766 um
Register file centroid, x       3,368 um          3,640 um
==============================  ================  ==================

The worst setup paths now end at the correlator's multiplier product and at
its 38-bit window energy, each with 1.09 ns to spare::

  u_correlator.product[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.33    8.25    1.09 (MET)
  u_correlator.energy[37]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    9.33    8.25    1.09 (MET)

Every hold miss is at an SRAM data input, whose hold time at the slow corner
is about 1 ns, and is left to hold repair after the clock tree::

  u_fft.u_stage_4.g_sram.u_sram.g_64x64.u_macro/A_DIN[57] (RM_IHPSG13_1P_64x64_c2_bm_bist)    1.01    0.28   -0.73 (VIOLATED)

The outline stays at 3,840 by 960 um. A trial clock tree with hold repair at
both corners and a 0.1 ns margin, run on the placed database outside the
flow, added 37,400 um2 of cells (4.0%), which moves utilization from 48.6%
to 49.6%. With repair after global routing the routed design is expected
near 51%, under the 52% target, so the outline needs no change.

The new supply check of the stages found 2,426 supply pins of the scan_en
tree buffers on no net, because the stitch adds them after the grid. The
stitch now connects them, and the grid check of sign-off passes.

Not checked in this run: routing, the clock tree as planned, and the routes
out of the channels inside the 64x64 stack, whose logic must leave round the
784 um wide macros (placement parasitics do not see that detour).
