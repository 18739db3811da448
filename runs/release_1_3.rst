.. ============================================================================
.. release_1_3.rst : sign-off runs of the release 1.3 commit
.. ============================================================================

Release 1.3
===========

Release 1.3 is the block laid out again from RTL, with the band mask of
release 1.2 folded in and 115 groups of spare cells. Its sign-off runs were
made from one clean clone of commit 6c9d504, whose build folder started
empty. ``make signoff`` built every stage from synthesis to GDS, ran the
whole sign-off of signoff/rxfe.toml with ``--record``, then every own check
on the final layout and each check on its planted fault, and built and
checked the hand-off views. Its record wrote the rxfe rows of
runs/signoff.csv, which commit 113471e adds, and ``signoff run
signoff/rxfe.toml --release`` then ran on the same checkout at that
commit. Commit 113471e differs from 6c9d504 in documents and
runs/signoff.csv only.

A first ``make signoff`` of commit 0dcc1dd was stopped during its flow,
because the own checks on the same layout, run beside it from a
development build, had found two faults (section 3). Its stopped
processes still wrote a partial record into the new clone's
runs/signoff.csv, which was restored from the commit before the new run
reached its sign-off.

1 Folding
---------

The folded RTL, testbench, cases, model and design description equal the
release 1.2 patched copy file for file. Before any other change, ``make
fold-equivalence`` proved the synthesized netlist of the folded RTL
equal to the patched RTL that the release 1.2 commit's patch gives on that
commit's own sources:

::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...

and the bench passed all 18 items of its twelve runs, the runs of release
1.1 and of the patch with their checks unchanged, in 56 s. No RTL file
changed after the fold.

2 Whole Run
-----------

The whole sign-off ended SIGNOFF PASS, the kit's extra DRC rules included
(7,692 s). Its last lines are listed below.

::

  PASS  mutants      2 of 2 items passed, 3134 s
  PASS  drc          3 of 3 items passed, 7692 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of the run are listed below beside those of the whole run
of release 1.2 (commit 048e1e0).

==================================  ==========================  ==========================
Figure                              Release 1.2, 048e1e0        Release 1.3, 6c9d504
==================================  ==========================  ==========================
Power at the workload               41.33 mW                    41.15 mW
Setup, slow                         +0.0861 ns                  +0.6189 ns
Hold, every mode and corner         +0.0694 ns                  +0.0941 ns
Output setup, func, slow            +2.759 ns                   +3.305 ns
Clock pin slew, typical             114.3 ps                    97.8 ps
Static drop, VDD / VSS              0.0545% / 0.0507%           0.0618% / 0.0742%
DRC, with the extra rules           0 markers, 862 rules        0 markers, 862 rules
LVS                                 185,235 instances, 54,048   185,435 instances, 55,878
                                    nets                        nets
Cells after synthesis               43,269                      43,269
Placed cells                        53,552                      55,270, 1,866 of them spares
Utilization                         52.5%                       53.1%, 52.3% without spares
Bench runs                          12 and 7 chained, every     12 and 8 chained, every
                                    run passes                  run passes, 71 s
Coverage, lines / branches          98.79% / 98.40%             98.79% / 98.40%
Mutants, all / control              27 of 30 / 20 of 20         27 of 30 / 20 of 20
Throughput, baseband / FFT          1.5625 / 25.0 MS/s          1.5625 / 25.0 MS/s
Retune                              7 adc cycles                7 adc cycles
==================================  ==========================  ==========================

The worst paths of the two runs are listed below.

=================  ===================================================  ===================================================
Check              Release 1.2                                          Release 1.3
=================  ===================================================  ===================================================
Setup, slow        u_fft.u_stage_3.g_sram.even to out_q[10], +0.0861    u_fft.u_stage_3.second_half to g_packed.held[11],
                                                                        +0.6189
Hold, fast         u_regs.band_mask[7] to u_detector.u_bands.           s_axi_araddr[5] to u_regs.read_index[3] in func
                   mask_taken[7] D in shift, +0.0694                    and capture, +0.0941
Output setup       u_sync_ctrl.band[0] to demod_band[0], +2.759         the same path, +3.305
=================  ===================================================  ===================================================

The worst setup is now another path of FFT stage 3, and the path that
limited releases 1.1 and 1.2 (to ``u_fft.u_stage_3.out_q[10]``) has
+0.885 ns. The mask path in shift is no longer the worst hold. Output
setup at demod_band gains 0.55 ns. The ECO of release 1.2 had added three
loads to the band register's net, and the new layout places them with the
register. Static drop rises a little with the spares and the new placement
and stays under 0.08% against the 3% limit. The sign-off rtl check proved every compare point
of the final netlist against the RTL but 330 of 26,121, which rest on
64 random runs of 20,000 cycles. The project's equivalence run is a
proof. The three mutant survivors are those of release 1.2.

3 Closure Steps
---------------

The own checks of a development build of the same layout, run beside the
first ``make signoff``, found two faults, which were mended before the
run of 6c9d504:

* make occ-gate failed at slow on three setup checks at
  ``u_raw_fifo.rd_data[5]`` and ``[7]``, missed by 3 to 4 ps, at 56.5 ns
  while every reset is held and at 1,436.6 ns when the adc link reset
  clears the raw FIFO's pointers in the scan_en window. Both have the
  causes of the classes reset_entry and func_scan_fifo, which now take the
  raw FIFO's read register too. make occ-gate-classes-bad still fails on
  its planted register alone. The baseband FIFO's read register, first
  entered beside it, was taken out after the release run, because no run
  showed a violation there. make occ-gate, occ-gate-classes-bad and
  occ-gate-windows-bad then ran again on the release layout with the same
  results.
* make handoff-check failed in shift at slow and typical: the models give
  core_rst_n and adc_rst_n a setup to scan_clk up to 25.7 ps shorter than
  the block's at 0.5 ns of input slew, the model writer's slope that
  occ_core_double already shows. They are listed at 30 ps with the block's
  17.9 ns of recovery margin in shift, and the integration notes tell the
  chip to add 26 ps.

The layout runs that placed the spares and moved clock sinks off leaves
behind a macro are recorded in the run record Spare Cells and Clock Sinks.

4 Own Checks
------------

Every own check that ``make signoff`` ran after sign-off passed, and every
check on its planted fault failed as it must. make ended without an error
162 minutes after it started (``make exit 0 after 9720 s``). The results
are listed below.

========================  ===============================================================
Check                     Result
========================  ===============================================================
capture-slack             core setup +0.619 slow, +4.803 fast; hold +0.365 slow, +0.115
                          fast. adc setup +9.582 slow, hold +0.106 fast
rail-drop                 0.53 mV VDD, 0.40 mV VSS in the read-register rows
hold-compare              the routed repair's reading within 0.032 ns of sign-off's hold
                          in func and capture and 0.060 ns in shift at the fast corner
parasitics-compare        every mode within the routed margins
check-floorplan           all passed, utilization 53.1%, chains of 1081 x 5, 1082, 992
                          and 611 flops, 8,090 scan flops on a chain, 128 unused spare
                          flops off the chains with every input tied
spare-table-check         the 1,866 spares match doc/spare_cells.csv, 115 groups, 2.29%
                          of the placed cells, every kind within 174.9 um
clock-report              skew 0.42 core, 0.35 adc, 0.20 cfg (slow); core insertion 2.29
                          func, 2.47 shift, 2.64 capture; 114 gate enables timed
reset-report              every tree at most six deep; cfg 609 pins, 94 buffers
occ, occ-gate             exact pulses; 32 violations at slow (reset_entry 9,
                          scan_en_sync 20, func_scan_fifo 3), none at fast
scan-en-delay             setup +7.675 ns slow, +8.218 ns fast, 8,204 scan enables
equivalence               EQUIVALENT with the RTL, unknowns of the RTL free
scan-shift, reset-x       8 chains pass at their lengths; 10 control outputs known for
                          6,547 core cycles
wells                     no NWell marker in either stack
pin-table-check           doc/pins.rst matches the layout, as it matched release 1.2
handoff, handoff-sdc,     nine models and three SDC; every arc within 4.0 ps but the
handoff-check             reset pins' setup in shift, 25.7 ps within its listed 30 ps
each -bad target          fails on its planted fault, for its reason
========================  ===============================================================

The planted faults gave these lines, among others:

::

  check_floorplan rejects the damaged layout
  clock_report rejects an untimed gate enable: FAIL  func gates: 1 of 114 enables untimed, the first u_fft_gate.u_cell/GATE
  reset_report rejects the chain: FAIL  func u_core_rst: 18 buffers deep at u_detector.u_bands.head\[1\]$_DFF_PN0_/RESET_B, over 9
  PASS  occ-gate-classes-bad slow in 13 s: fails as it should, 354 violations, 320 unlisted at 1 pin
  scan shift rejects a bypassed flop: scan: chain 3: measured length 1080, expected 1081
  spare check rejects the removed spare: FAIL  group 09_2: no xnor2
  parasitics check rejects the unscaled extraction: FAIL  func: setup: flow reads up to 0.566 ns more slack than sign-off, over the margin of 0.06 ns

The DEF and netlist of this run equal those of the development build from
which doc/layout.png and doc/spare_groups.png were drawn. Their SHA-256 are
listed below. The metal-only ECO of release 1.4 starts only from a database
whose DEF and netlist have exactly these values.

::

  DEF      SHA-256 9744f6e07ca40ef20eb8de41304611453cc25facebab733aea2f6f6da2bf08d8
  Netlist  SHA-256 1154c5b90be9e15809713af896af847e99f09bef6d38a49b03674da2333e1176

5 Release Run
-------------

``signoff run signoff/rxfe.toml --release -j 8 --out
build/signoff/release`` ran on the same checkout at commit 113471e, with
the record rows committed, and ended SIGNOFF PASS in 53 minutes. It started
while the own checks of ``make signoff`` still ran. Its last lines are
listed below.

::

  PASS  drc          3 of 3 items passed, 3088 s
  PASS  mutants      2 of 2 items passed, 3185 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its lock check compared the locked limits, which were unchanged. Its
figures equal the recorded ones, and its goals, coverage and mutants gave
the same results as the whole run.

6 CI
----

``.ci/run`` from a clean clone with an empty HOME ran ``make ci`` on
commit f9532aa (13 passed, none failed, 1,043 s) and on the record commit
113471e (13 passed, none failed, 864 s), and after the review of the
final change on commit d24c68a (13 passed, none failed, 891 s). Its checks are sign-off's lock,
design, bench, coverage and mutants, the flow through placement with the
floorplan, stage, scan shift, four-state, equivalence and spare table
checks and their planted faults, the controller simulation and the early
sign-off of the placed layout.
