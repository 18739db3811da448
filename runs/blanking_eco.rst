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
