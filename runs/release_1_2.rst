.. ============================================================================
.. release_1_2.rst : sign-off runs of the release 1.2 commit
.. ============================================================================

Release 1.2
===========

Release 1.2 is the band mask ECO on the routed release 1.1 database. Its
sign-off runs were made from one clean clone of commit 048e1e0, whose build
folder started empty. ``make signoff`` rebuilt release 1.1, applied the
patch and the ECO, ran the whole sign-off of signoff/rxfe_eco.toml with
``--record``, then every own check on the ECO layout and each check on its
planted fault, and built and checked the hand-off views. Its record wrote
the rxfe_eco rows of runs/signoff.csv, which commit f1b99e9 adds, and
``signoff run signoff/rxfe_eco.toml --release`` then ran on the same
checkout at that commit. Commit f1b99e9 differs from 048e1e0 only in
runs/signoff.csv.

An earlier ``make signoff`` on commit e1bfe2a was stopped once its
sign-off had begun, because the bench run mask_held was then finished and
the release had to carry it. Its flow had already given the recorded
SHA-256 of the release 1.1 DEF and netlist.

1 Rebuilt Start
---------------

The flow of release 1.1 gave the DEF and netlist of the run record Release
1.1 byte for byte, and make went on to the ECO only after these lines:

::

  PASS  DEF build/flow/12_final.def: SHA-256 79860796b2c45e7a0997730a0fc32ad72629fd707a432b611aa0fa79a0932ca4 as recorded
  PASS  Netlist build/flow/12_final.v: SHA-256 bdfa9bf6d539a992af33a6dc0fbcd988e28fdfefc379119529826b0db3614c9c as recorded

The ECO's stages gave the same patch as the run record Band Mask ECO: 17
flops and 290 gates added, 53 pins moved, 235 cells swept, and after the
routed repair 352 cells added in all.

2 Whole Run
-----------

The whole sign-off of the ECO layout ended SIGNOFF PASS in 120 minutes,
the kit's extra DRC rules included (7,249 s). Its last lines are listed
below.

::

  PASS  mutants      2 of 2 items passed, 2982 s
  PASS  drc          3 of 3 items passed, 7249 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rxfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check and the goals gave these lines:

::

  PASS  frozen       7 of 7 items passed, 368 s
          note: placement: frozen.except allows 235 changes
          note: clock_tree: frozen.except allows 17 changes
  cells_moved      0 (at most 0)
  cells_added      352 (at most 400)
  cells_removed    235 (at most 260)
  nets_rerouted    989 (at most 1078)
  power_mw         41.326 (at most 59)

The main figures of the run are listed below beside those of the whole run
of release 1.1 (commit a65c684).

==================================  ==========================  ==========================
Figure                              Release 1.1, a65c684        Release 1.2, 048e1e0
==================================  ==========================  ==========================
Power at the workload               41.17 mW                    41.33 mW
Setup, slow                         +0.0877 ns                  +0.0861 ns
Hold, every mode and corner         +0.0886 ns                  +0.0694 ns
Output setup, func, slow            +3.248 ns                   +2.759 ns
Recovery, func, slow                +6.99 ns                    +6.99 ns
Static drop, VDD / VSS              0.0545% / 0.0506%           0.0545% / 0.0507%
Clock pin slew, typical             79.3 ps                     114.3 ps
DRC, with the extra rules           0 markers, 862 rules        0 markers, 862 rules
LVS                                 185,410 instances, 53,915   185,235 instances, 54,048
                                    nets                        nets
Cells after synthesis               43,124                      43,269
Bench runs                          12, every run passes        12 and 7 chained, every run
                                                                passes
Coverage, lines / branches          98.78% / 98.39%             98.79% / 98.40%
Mutants, all / control              27 of 30 / 19 of 20         27 of 30 / 20 of 20
Throughput, baseband / FFT          1.5625 / 25.0 MS/s          1.5625 / 25.0 MS/s
Retune                              7 adc cycles                7 adc cycles
==================================  ==========================  ==========================

The worst paths before and after the ECO are listed below, from the same
two runs.

=================  ===================================================  ===================================================
Check              Release 1.1                                          Release 1.2
=================  ===================================================  ===================================================
Setup, slow        u_fft.u_stage_3.g_sram.even to out_q[10], +0.0877    the same path, +0.0861
Hold, fast         1024x64 SRAM data input, +0.0886                     u_regs.band_mask[7] to u_detector.u_bands.
                                                                        mask_taken[7] D in shift, +0.0694
Output setup       u_sync_ctrl.band[0] to demod_band[0], +3.248         the same path, +2.759
=================  ===================================================  ===================================================

The output setup of demod_band falls by 0.49 ns because the ECO adds three
loads to the net of the band register, which now also selects the band's
enable bit for the coarse hit. The
worst hold is the new cfg-to-core path of the mask in shift, where both
trees take scan_clk. Mutants: the FIR2 survivor of release 1.1 (``phase ==
WORDS - 1`` inverted) is now caught by the bench run fir_timing. The three
survivors in the whole draw are a raw FIFO read-pointer synchronizer bit
stuck at 1, the adc controller's scan clock input stuck at 0 and the
half-band even line without its reset, the kinds that survived in release
1.1 for the reasons that the README gives.

3 Own Checks
------------

Every own check that ``make signoff`` ran after sign-off passed, and every
check on its planted fault failed as it must; make ended without an error
155 minutes after it started. The results are listed below.

========================  ===============================================================
Check                     Result
========================  ===============================================================
capture-slack             core setup +0.086 slow, hold +0.085 fast; adc setup +9.77 slow,
                          hold +0.089 fast
rail-drop                 0.59 mV VDD, 0.42 mV VSS in the read-register rows
hold-compare              the ECO's reading within 0.021 ns of sign-off's hold in every
                          mode
parasitics-compare        every mode within the routed margins
check-floorplan           all passed, chains 1080, 1081, 1081, 1082, 1082, 1081, 992 and
                          611, core chains balanced, 8,090 scan flops on a chain
clock-report              skew 0.30 core, 0.34 adc, 0.22 cfg (slow); core insertion 2.27
                          func, 2.47 shift, 2.63 capture, adc 2.49 in shift; 114 gate
                          enables timed
reset-report              every tree at most six deep; cfg 609 pins, 92 buffers, depth
                          5, removal +0.319 ns at fast in capture
occ, occ-gate             exact pulses; 22 violations at slow (reset_entry 2,
                          func_scan_fifo 2, test_mode_resets 18), none at fast
scan-en-delay             setup +8.128 ns slow, +8.491 ns fast, 8,204 scan enables
eco-equivalence           EQUIVALENT with the patched RTL, unknowns of the RTL free
eco-equivalence-release   EQUIVALENT with release 1.1 at BAND_MASK 0xFF, and the
                          invariant proof PASS
scan-shift, reset-x       8 chains pass at their lengths; 10 control outputs known
wells                     no NWell marker in either stack
pin-table-check           doc/pins.rst matches the ECO layout
handoff, handoff-sdc,     nine models and three SDC; every arc within 10.0 ps at nine
handoff-check             points (capture slow, demod_band[0])
each -bad target          fails on its planted fault, for its reason
========================  ===============================================================

The planted faults gave these lines, among others:

::

  clock_report rejects an untimed gate enable: FAIL  func gates: 1 of 114 enables untimed
  reset_report rejects the chain: FAIL  func u_core_rst: 18 buffers deep ..., over 9
  PASS  occ-gate-windows-bad-resets slow: fails as it should, RESET_B removal at u_sync_ctrl.quiet 3.914 ns before the window of test_mode_resets
  PASS  occ-gate-windows-bad-fifo slow: fails as it should, D setup at u_raw_fifo.g_sync[3].u_wr_gray_sync.meta 15.693 ns before the window of func_scan_fifo
  scan shift rejects a bypassed flop: scan: chain 3: measured length 1081, expected 1082
  eco-equivalence-bad: found difference for PO: s_axi_rdata[3]
  eco-equivalence-release-bad: failed assertion ... band_mask_invariants.sv:111 step 1
  start check rejects a changed DEF
  patch check rejects the damaged patch: FAIL  rdata[3] next: 512 of 512 patterns differ

The layout picture that ``make picture`` draws from this ECO layout equals
the committed doc/layout.png byte for byte.

4 Release Run
-------------

``signoff run signoff/rxfe_eco.toml --release -j 4 --out
build/signoff/release`` ran on the same checkout at commit f1b99e9, with
the record rows committed, and ended SIGNOFF PASS in 75 minutes. Its last
lines are listed below.

::

  PASS  mutants      2 of 2 items passed, 4503 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rxfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Its lock check compared the 61 locked files (limits, testbench, cases, the
release 1.1 RTL and constraints): none was missing or changed. Its figures
equal the recorded ones, and its frozen check, goals, coverage and mutants
gave the same results as the whole run.

A first release run had been started on the checkout of 048e1e0 beside the
whole run, before the rxfe_eco rows existed. It passed every other check
and failed the record check, as it must without the rows:

::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rxfe_eco: run once with --record, and commit it
  SIGNOFF FAIL rxfe_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The CI run of ``.ci/run`` from a clean clone of commit 048e1e0 with an
empty HOME passed 12 checks and failed none in 16 minutes, the patched
copy's design and bench among them. The same run on commit 8700b36, which
adds this record, passed 12 and failed none in 14 minutes.

5 Not Checked
-------------

The release run leaves out the kit's extra DRC rules, which the whole run
ran. Metal density and fill were not checked, and the SRAMs are black
boxes for DRC and LVS. The bench's runs took 51 s in all against the 40 s
that the design description states, which sign-off notes as slowing gate
simulation and mutants, and does not fail.
