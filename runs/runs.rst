.. ============================================================================
.. runs.rst : table of flow runs and their results
.. ============================================================================

Runs
====

Every run below was made at the slow corner (slow_1p08V_125C, 5% derates),
with placement parasitics and ideal clocks up to placement, and with the
flow's extraction and propagated clocks once routed. WNS and TNS are for
core_clk in the func mode, and hold is the worst in any mode. Area counts
standard cells and utilization counts cells and macros over the core.
Overflow is given as a share of the placer's bins before routing and in
global routing tracks (t) after. Hold for the first routed layout is
sign-off's (output hold in shift). From the run "Keep-out, LEF vias" on,
the flow prices each via at the technology LEF's resistance, so its
routed slacks lie closer to sign-off's. From the run "Planned scan_en
tree" on, the ECO reads its extraction at each corner's capacitance scale. The
run "Release 1.1 layout" is the layout of commit 9aa1433, with the 116
clock gates of release 1.1. The two band mask runs are the ECO of release
1.2 on that layout, which reroutes only the nets whose pins changed, so
they have no overflow or area of their own. The last four runs are the
relayout of release 1.3 from the folded RTL, whose record is Spare Cells and
Clock Sinks, and the last of them, "First routed layout with spares", is
the release 1.3 layout. The runs "Blanking ECO, first" and "Blanking ECO,
Metal5 held" are the metal-only ECO of release 1.4 on that layout, timed
by sign-off, whose overflow is that of the changed nets alone. The second
is the release 1.4 layout. The run "FFT restart ECO" is the second ECO
round, of release 1.5, on that layout, also timed by sign-off. The runs
are listed in the order they were made.

===============================  =======  =======  =====  ======  ========  ====  =========  ===========
Run                              Stage    WNS ns   TNS    Hold    Overflow  DRC   Cells um2  Utilization
===============================  =======  =======  =====  ======  ========  ====  =========  ===========
Width sweep, W = 12/11/10        synth    +0.16    n/a    n/a     n/a       n/a   757,844    n/a
FFT_WIDTH 10, first row          place    +0.854   0.000  -0.734  0.0998    n/a   925,290    48.5%
Spread columns, regions          place    +1.088   0.000  -0.735  0.0989    n/a   927,262    48.6%
First routed layout              ECO      +0.315   0.000  -0.399  2,188 t   0     n/a        n/a
First full pass                  ECO      +0.931   0.000  +0.067  200 t     0     972,999    51.0%
Fixes, 20% limit margin          ECO      +0.781   0.000  +0.113  241 t     0     968,961    50.9%
Regions, gated root              ECO      +0.515   0.000  +0.111  383 t     0     990,570    50.4%
Outline 3,780 by 945 um          grid     n/a      n/a    n/a     n/a       n/a   n/a        n/a
Outline 3,765 by 941 um          ECO      +0.521   0.000  +0.093  146 t     0     986,299    52.1%
Macros on VDD rails              ECO      +0.516   0.000  +0.077  164 t     0     990,964    52.2%
Keep-out, LEF vias               ECO      +0.114   0.000  +0.104  106 t     0     n/a        52.8%
Routed margins                   ECO      +0.601   0.000  +0.103  106 t     0     n/a        52.8%
Planned reset trees              ECO      +0.607   0.000  +0.109  102 t     0     n/a        n/a
Planned scan_en tree             ECO      +0.143   0.000  +0.081  124 t     0     n/a        53.6%
Release 1.1 layout               ECO      +0.069   0.000  +0.087  61 t      0     995,857    52.4%
Band mask ECO, first             ECO      +0.069   0.000  +0.087  n/a       0     n/a        n/a
Band mask ECO                    ECO      +0.064   0.000  +0.086  n/a       0     n/a        n/a
Spares legalized                 ECO      -0.468   n/a    +0.087  n/a       n/a   n/a        n/a
Spares in free sites             ECO      +0.441   0.000  +0.079  n/a       0     n/a        n/a
No spares in the stack channels  ECO      +0.437   0.000  +0.076  56 t      0     n/a        n/a
First routed layout with spares  ECO      +0.571   0.000  +0.078  687 t     0     n/a        53.1%
Blanking ECO, first              ECO      +0.619   0.000  +0.094  0 t       0     n/a        53.1%
Blanking ECO, Metal5 held        ECO      +0.619   0.000  +0.094  0 t       0     n/a        53.1%
FFT restart ECO                  ECO      +0.556   0.000  +0.094  0 t       0     n/a        53.1%
===============================  =======  =======  =====  ======  ========  ====  =========  ===========

The record of each run that decided something is listed below.

=============================  =================================================
Record                         Decision
=============================  =================================================
place_spread_columns.rst       macro columns spread over the strip, adc and
                               register file regions, outline kept
first_full_pass.rst            clock trunks and balance, adc logic in its
                               region, SRAM pin access, an ECO pass per mode
clock_regions.rst              tree and repair buffers kept in their regions,
                               the FFT and detector gate ahead of the root
                               buffer, trunks as long as each band needs; the
                               outline of 52% at 4:1, a failed trial and the
                               outline taken
whole_signoff.rst              whole sign-off of the frozen outline: NW.f
                               below the 512x32 mended, NW.b1 at the lower
                               SRAMs found to come from the checked GDS
closure.rst                    no rows above the lower SRAMs (NW.b1 gone),
                               narrow rail stacks under the SRAM pin edges,
                               vias at the LEF's resistance, routed repair to
                               margins measured against sign-off
release.rst                    whole sign-off run of the release layout
                               (SIGNOFF PASS), its own checks, the controller
                               bench's fix, and the release runs
repair_parasitics.rst          routed repair on the flow's extraction at
                               sign-off's corner capacitance, calibrated on
                               the release layout, with margins of 0.06 ns
                               setup and 0.08 ns hold from the residual
reset_trees.rst                planned reset trees along the strip, clock
                               gates found by pattern beside their
                               controllers, the balance 0.1 ns short of the
                               latest tap
scan_en_tree.rst               planned scan_en tree with the gates' test
                               enables among its loads, scan_en timed against
                               the shift protocol in the layout and by
                               make scan-en-delay
occ_gate.rst                   the clock controllers of the final netlist pass
                               with sign-off's delays at the slow and fast
                               corners, at every phase of the scan_en fall;
                               its timing check violations sorted into five
                               classes, one of them a real scan_en path
timing_models.rst              a timing model of every mode at every corner,
                               the shift model with a clock per pin, and the
                               check over nine slews and loads (shift at the
                               slow corner 1.5 ps over its tolerance,
                               then listed at 25 ps with its reason)
timing_models_reset.rst        the reset pins' setup in the shift models,
                               short by the growth of their port nets' delay
                               with slew; two ways of stating the checks,
                               both within 4.5 ps, and their listed bounds
                               removed
power_release_1_0.rst          power of release 1.0 by unit, class and bank,
                               which picked the banks of release 1.1
power_release_1_1.rst          power of release 1.1 (41.17 mW, goal 59.0)
                               against release 1.0 (73.74 mW)
release_1_1.rst                whole sign-off run and release run of the
                               release 1.1 commit (both SIGNOFF PASS), its
                               own checks and their planted faults
band_mask_eco.rst              the band mask patch by hand against a cone
                               copy, the first routed ECO and its three
                               faults, the review's change and the timing of
                               the new arg max, the repair by delay cells
release_1_2.rst                whole sign-off run and release run of release
                               1.2 (commit 048e1e0) on the ECO layout, its
                               own checks and their planted faults
spare_cells.rst                spare groups in free sites at the end of
                               detailed placement, the stack channels kept,
                               clock sinks behind a macro moved to a leaf on
                               their side
release_1_3.rst                whole sign-off run and release run of release
                               1.3 (commit 6c9d504), the fold proof, its own
                               checks and their planted faults, and the two
                               own-check faults mended before the run
blanking_eco.rst               the blanking rule in twelve 1.3 spares, three
                               ways of routing with held wires, the first
                               sign-off, which fails frozen on two new Via4
                               with Metal5, and the second round, which
                               routes new pins of nets with Metal5 as
                               branches to the held wire and holds Metal5
                               and Via4
blanking_bench.rst             the bench runs of the blanking rule, each
                               failing on the 1.3 sync control and passing
                               on 1.4, the 1.3 bench lines the rule changes,
                               and mutants of the new logic
release_1_4.rst                whole sign-off run and release run of release
                               1.4 on the ECO layout, its own checks and
                               their planted faults, and the findings of the
                               release 1.3 review closed
release_1_5.rst                the FFT restart and its bench run, the second
                               ECO round on the release 1.4 layout, the whole
                               sign-off run and release run of release 1.5,
                               its own checks and their planted faults
=============================  =================================================
