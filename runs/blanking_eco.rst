.. ============================================================================
.. blanking_eco.rst : ECO runs of the blanking rule, release 1.4
.. ============================================================================

Blanking ECO
============

Release 1.4 wires the blanking rule into twelve spares of groups 17_2 and
17_3 of the routed release 1.3 database, as the specification plans in
section Release 1.4. The start is the rebuilt 1.3 database, whose DEF and
netlist match the SHA-256 in the run record Release 1.3 (make
eco-start-bad fails on a DEF with one line added). The stages run from the
checked start to the GDS in 45 s at eight threads.

1 Patch
-------

The patch wires the twelve spares, moves three loads and finds every net
by name with its driver. It changes 33 nets: the 12 new nets, the 14
existing nets that gain or lose a pin and 7 tie nets. No tie net loses all
of its loads. The chain of ``since[7]`` (chain 2) grows to 1,082 flops,
and the patch writes the traced chains to build/eco/flow/chains.log, which
the scan checks read in place of the stitch log.

::

  ECO patch: 12 spares wired, 12 new nets, 3 loads moved, 33 nets changed, 10 of them lost pins, 0 tie nets without loads
  ECO patch: cells 185435 at the start and 185435 now, none moved or resized

2 Routing with Held Wires
-------------------------

Three methods were tried. In each, every net but the 33 is held in a
scratch session read from the patched DEF, with its wire made into special
wiring of the same shapes. The router routes only the changed nets and
cannot move the held ones, and the changed nets' wires are then written
into the patched database by script (eco/splice.tcl). A run takes 10 to
25 s.

The results are listed below. Layers changed are those where wiring of a
changed net was added or taken off, against the start DEF.

===================================  ======  =========  ==========  =============================
Method                               DRC     Antennas   Overflow    Layers changed
===================================  ======  =========  ==========  =============================
Changed nets ripped up, top Metal4   0       0          0           Metal1 to Metal5, Via4
                                                                    (Metal5 taken off 3 nets)
Old wires kept, Metal5 held as the   13      0          0           Metal1 to Metal4, but the
net's own special wiring, top                                       Metal5 pieces of 3 nets left
Metal4                                                              unconnected
Old wires kept and pruned, top       0       0          0           Metal1 to Metal4, and 2
Metal5 (kept)                                                       new Via4 with Metal5
===================================  ======  =========  ==========  =============================

With a top layer of Metal4, the router routes a net anew when it has wire
above it, so net1739, net1797 and ``test_tree_scan_en_9_1_2_net`` lost
their Metal5 runs. Held as special wiring of its own net, the Metal5 was
kept but the router treated it as an obstacle, moved the lower wires off
its vias and left 13 Metal4 minimum-area markers at isolated Via4 pads.
Blocking Metal5 in tiles outside the changed nets' own wires gave 45,374
markers where the blockages met held special wiring, and was dropped.

The kept method leaves each changed net's old wire in place and routes
only the new branches. Where a pin left a net, eco/prune_routes.py first
takes off the old branch that reached it, up to a junction, a kept pin or
a Metal5 wire. On net1797 this leaves the Metal5 run towards ``_36655_``
in place as a stub of the net. The router keeps all old Metal5 wire, but
it extended that stub to the new and2 by one Via4 and 44 um of Metal5, and
took one Metal5 jog for ``blank_hold``. The global route of the changed
nets, with every held wire as a blockage, has no overflow (1.3: 687
tracks, from the spare tie nets in the 64x64 stack channels). The changed
wires lie between x 2,611.8 and 3,581.8 um, 422.5 um east of the stack.

::

  Total          1652486           119            0.01%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  ECO splice: 33 of 33 changed nets given their routes (826 paths)

3 Sign-off
----------

``signoff run signoff/rxfe_eco.toml -j 8 --only logic,timing,layout --out
build/signoff/eco_try1`` timed the ECO layout. The figures are listed
below beside release 1.3.

==============================  ===================  ===================
Figure                          Release 1.3          ECO
==============================  ===================  ===================
Setup, slow, func and capture   +0.619 ns            +0.619 ns
Hold, fast, func and capture    +0.094 ns            +0.094 ns
Hold, fast, shift               n/a                  +0.107 ns
Setup at ``blank_done`` D       n/a                  +1.391 ns, slow
Hold of the new scan link       n/a                  +0.194 ns, fast
Core sink of the spare flop     n/a                  2.022 ns func, 2.356
                                                     ns capture, slow
==============================  ===================  ===================

Slack, electrical (slew, capacitance and fanout), corners, parasitics,
clocks, constrained, exceptions, sdc, routing, antenna, grid, placement,
structure and crossings passed. Power and static drop could not be
measured, because the workload run of the release 1.3 bench fails on the
ECO netlist: the patch is still the RTL alone, and the bench and model of
1.3 expect the timeout grid without blanking.

::

  ERROR power        0 of 1 items passed, 585 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: 2 misses, after: 213660.0 ns: timeout grid: output 303 + 25 core cycles, every 24 outputs

The new scan
link meets hold by 0.194 ns, so ``spare_17_2_delay`` stays unused. The
frozen check failed on the two Via4 and their Metal5 above, which are the
open item of this stage:

::

  FAIL  frozen       7 of 9 items passed, 269 s
          fail layer/Metal5: 2 changes: blank_hold (Via4_YX new at 3461.28 436.38), net1797 (Via4_YX new at 3441.12 417.48)
          fail layer/Via4: 2 changes: blank_hold (Via4_YX new at 3461.28 436.38), net1797 (Via4_YX new at 3441.12 417.48)

The equivalence and rtl checks had not ended when this record was
written. The DRC and LVS decks, the bench, coverage and mutants were not
run, and make clock-report was not run on the ECO folder.

4 Second Round: Metal5 and Via4 Held
------------------------------------

The kept method of the first round raised the router's top layer to Metal5
for every changed net, because net1739 and ``test_tree_scan_en_9_1_2_net``
keep Metal5 in their old wire and the router routes a net anew where it has
wire above its top layer. With Metal5 open, the router drew the two new
Via4. Since the hit gate moved to ``spare_17_3_and2`` on net12696, net1797
is no longer changed, and the two nets above are the only changed nets with
Metal5. Both only gain pins (``spare_17_3_xnor2``/B and
``spare_17_2_flop_core``/SCE).

Each such net is now held in the scratch session like every unchanged net,
and each new pin is routed as a branch net of its own to a pin laid on the
held wire, so the top layer is Metal4 for every net that is routed. The
top layer is the router's only hard bound on layers, which is why a second
pass with Metal5 open for the two nets was not tried. The splice gives the
net its old paths and the branch's wire. The branch pin was formed in three
ways, each judged at the scratch route, as listed below.

==============================================  ===========  ==================================================
Branch pin                                      Scratch DRC  Markers
==============================================  ===========  ==================================================
The nearest Metal2 to Metal4 wire piece, cut    9            4 shorts and 2 spacing markers between each net
from the held wire                                           and its own branch at the piece's end vias, 3
                                                             minimum-area markers at the via pads left held
The island of that shape on its layer, via      5            LEF58 enclosure at the held cuts whose enclosure
enclosures included, and the vias that touch                 on the island's layer had become the pin
it held as their other shapes
The island, with those cuts held as cut         0            none
blockages (kept)
==============================================  ===========  ==================================================

Every marker of the first two forms lay where a net met its own branch, so
none would have stood in the spliced layout, but the kept form leaves the
scratch route clean. The router lays patches over the island, which are
old wire of the net, and the wiring check of the spliced layout read one of
them as a loose patch. The splice now leaves out each branch patch that
lies within an old shape of its net, and eco/compare_def.py accepts exactly
those as missing (it fails on a kept list that omits the branches). The
lines below are from ``make eco-layout eco-compare`` at commit 0c862b0.

::

  ECO route: 54334 nets held as 941141 special shapes, 33 nets to route
  ECO route: spare_17_3_xnor2/B leaves net1739 for net1739_branch_1, which ends on Metal3 of the held wire, 138.3 um away
  ECO route: spare_17_2_flop_core/SCE leaves test_tree_scan_en_9_1_2_net for test_tree_scan_en_9_1_2_net_branch_1, which ends on Metal2 of the held wire, 66.1 um away
  ECO route: top layer Metal4 for the changed nets
  Total          1652493           165            0.01%             0 /  0 /  0
  [WARNING DRT-9989] 1 net(s) keep patches (RECT) of over 512 squares of the narrowest wire, or over 32 away from vias, which sign-off can refuse (net1739_branch_1 has 53, 53 of them away from vias).
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  ECO splice: 33 of 33 changed nets given their routes (802 paths)
  ECO splice: 7 branch patches left out, each within old wire of its net
  [INFO ANT-0002] Found 0 net violations.

The global route of the changed nets has no overflow (release 1.3: 5 / 2 /
687 in the Total line of its global route, from the spare tie nets in the
64x64 stack channels). The router's own rule check over the changed area
(x 2,600 to 3,600 um, y 0 to 500 um) of the final database finds 0
violations, and its wiring check finds one fault, a Metal1 loop on the
untouched ``spare_18_3_tie_1_net`` that the start has too.

The wiring that changed is listed below by layer, from make eco-compare at
commit 0c862b0, as paths added and taken off against the start DEF. Paths
taken off include old paths that the router wrote anew.

==========  =====  =======  ============================================================
Layer       Added  Removed  Nets
==========  =====  =======  ============================================================
Metal1      58     59       all 33 changed nets
Via1        53     36       all 33
Metal2      207    152      all 33
Via2        72     43       all but ``band_differs_01``
Metal3      247    75       all but ``band_differs_01``
Via3        72     0        27 nets, all but ``band_change``, ``band_differs_01``,
                            ``band_differs_2``, ``clknet_leaf_8_clock_branch_core_6_2_net``,
                            ``spare_17_2_tie_1_net`` and ``spare_17_3_tie_0_net``
Metal4      126    0        the same 27
Via4        0      0        none
Metal5      0      0        none
TopVia1     0      0        none
TopMetal1   0      0        none
==========  =====  =======  ============================================================

::

  PASS  64x64 stack: 0 changed wire points inside, the nearest changed wire 449.8 um east of it
  Nets rerouted: 33 of 54367, all of them changed by the patch
  Layers where wiring was added or taken off: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
  PASS  0 faults

5 Sign-off of the Second Round
------------------------------

``signoff run signoff/rxfe_eco.toml -j 4 --only timing,layout,frozen,goals
--out build/signoff/eco_tl`` judged the layout of commit 0c862b0. The
frozen check, with Metal5 and Via4 held, now passes.

::

  PASS  frozen       9 of 9 items passed, 208 s
          note: clock_tree: frozen.except allows 1 changes
  PASS  routing      6 of 6 items passed, 583 s
  PASS  antenna      1 of 1 items passed, 130 s
  PASS  slack        63 of 63 items passed, 791 s
  PASS  electrical   28 of 28 items passed, 787 s
  PASS  clocks       27 of 27 items passed, 1099 s
  SIGNOFF FAIL rxfe_eco (not signed off): 14 passed; failed: power, ir, goals; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, drc, lvs, rebuilt, levels, faults, record

Placement, macros, grid, parasitics, corners, constrained, exceptions and
sdc passed as well. The frozen items base_layers, pins, outline,
clock_tree and the layers TopMetal1, TopVia1, Metal5 and Via4 read 0
changes. The goals cells_added, cells_removed, cells_moved and
cells_resized are 0, and nets_rerouted is 33 (at most 45).

The figures are listed below against release 1.3 (its record, commit
6c9d504, and ``make clock-report`` on the rebuilt start at commit 7575bcd)
and the first round. The ECO's clock figures come from ``make
eco-check-clock-report`` at commit 7575bcd on the layout of 0c862b0.

==============================  ==================  ==================  ===================================
Figure                          Release 1.3         First round         Second round
==============================  ==================  ==================  ===================================
Setup, slow, func and capture   +0.619 ns           +0.619 ns           +0.619 ns,
                                                                        ``u_fft.u_stage_3.second_half`` to
                                                                        ``u_fft.u_stage_3.g_sram.g_packed.held[11]``/D
Hold, fast, func and capture    +0.094 ns           +0.094 ns           +0.094 ns, ``s_axi_araddr[5]`` to
                                                                        ``u_regs.read_index[3]``/D
Hold, fast, shift               not recorded        +0.107 ns           +0.107 ns, ``u_delay.sram_write``
                                                                        to the 1024x64 SRAM's A_WEN
Core skew, slow                 0.416 ns            not run             0.416 ns (adc 0.352, cfg 0.200)
Core capture insertion, slow    2.637 ns            not run             2.637 ns
Clock pin slew, typical         97.8 ps             not recorded        97.8 ps
Frozen                          n/a                 7 of 9, Metal5 and  9 of 9
                                                    Via4 changed
Nets rerouted                   n/a                 33                  33
Global route overflow           5 / 2 / 687         0 / 0 / 0           0 / 0 / 0
Scratch DRC, antennas           n/a                 0, 0                0, 0
==============================  ==================  ==================  ===================================

The worst paths of the block are those of release 1.3, and hold meets at
every mode and corner, so ``spare_17_2_delay`` stays unused and the stage
has no hold step.

6 Open Items
------------

Power and static drop still fail to run, for the cause given in section 3,
and so the goals power_mw, bench_baseband_msps, bench_fft_msps and
bench_retune_adc_cycles measured nothing:

::

  ERROR power        0 of 1 items passed, 631 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: 2 misses, after: 213660.0 ns: timeout grid: output 303 + 25 core cycles, every 24 outputs

The logic group (equiv, rtl, structure, crossings), the DRC and LVS decks,
the bench, coverage, mutants and gatesim were not run on this layout, nor
were the project's own checks other than clock-report.
