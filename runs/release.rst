.. ============================================================================
.. release.rst : whole sign-off and release runs of release 1.0
.. ============================================================================

Release 1.0
===========

Release 1.0 is the layout of commit bb844c2, built again unchanged by the
release commit 650cb36. The release commit adds the record of
the whole run, the documents and the fix of the controller bench below, and
its flow gave the same DEF and netlist as that of bb844c2, compared byte
for byte apart from the header.

1 Whole sign-off run
--------------------

``make signoff`` from a clean checkout of commit bb844c2 took 145 minutes,
of which the DRC with the kit's extra rules took 118. Sign-off passed::

  PASS  drc          3 of 3 items passed, 7050 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=9.9424e+05 wire_length_um=3.316e+06 power_mw=73.741 period_ns=10 setup_slack_ns=0.2056 hold_slack_ns=0.091462 ...
  SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that followed on the final layout are listed below.

=====================  ========================================================
Check                  Result
=====================  ========================================================
capture-slack          core_clk setup +0.206 ns slow, hold +0.113 ns fast;
                       adc_clk setup +9.09 ns slow, hold +0.091 ns fast
rail-drop              read-register rows 0.53 mV VDD, 0.45 mV VSS (0.044%)
hold-compare           flow against sign-off at most 0.030 ns on registers
check-floorplan        all passed: 52.3%, 4.00:1, chains, scan_en tree
clock-report           slow skew core 0.238, adc 0.186, cfg 0.117 ns;
                       insertion func 2.271, shift 2.398, capture 2.600 ns
occ                    pass, and fails with scan_en low too short
occ-gate               failed to compile, see below
equivalence            EQUIVALENT, unknowns of the RTL free
scan-shift             pass, 1146 x 5, 1147, 992, 603
reset-x                pass, 10 outputs known for 6,547 core cycles
wells                  no marker at either stack
pin-table-check        doc/pins.rst matches the layout
handoff                every view written
handoff-sdc            func, shift and capture read alone, every object matched
handoff-check          608 arcs a corner, worst 3.4 ps slow, 2.8 fast, 2.9 typ
=====================  ========================================================

Each check but occ-gate was then seen to fail on its planted fault
(check-floorplan-bad, clock-report-bad, scan-shift-bad, reset-x-bad,
wells-bad, pin-table-check-bad, handoff-sdc-bad, handoff-check-bad).

The controller bench with delays named its three leaf registers with the
flop suffix of the layout of ce9751d. The reset bypass cell made those
flops' resets active low, the suffixes changed, and the bench did not
compile, so occ-gate and occ-gate-bad failed. scripts/occ_leaves.py now
writes the probe lines from the netlist under test (commit 3fa5bb5), and
both were run again on the same build::

  PASS  occ-gate slow in 31 s: 320 captures, scan_en low 160.0 ns, sweep step 0.25 ns, timing checks: 3587 violations, 16 at the scan_en synchronizers' first stages, 0 width, 0 at other controller cells
  PASS  occ-gate fast in 32 s: 320 captures, scan_en low 160.0 ns, sweep step 0.25 ns, timing checks: 23 violations, 8 at the scan_en synchronizers' first stages, 0 width, 0 at other controller cells
  PASS  occ-gate-bad slow in 30 s: fails as it should, cfg capture pulse at the leaves rises -1.68 ns after the last at-speed pulse, below 10.0 ns (scan_en fall at 2091.00 ns)
  PASS  occ-gate-bad fast in 22 s: fails as it should, cfg capture pulse at the leaves rises -0.52 ns after the last at-speed pulse, below 10.0 ns (scan_en fall at 2992.50 ns)

The narrowest capture pulse at a leaf is 4.88 ns low at the core leaf at
the slow corner, against a limit of 4.75 ns. The 3,571 setup violations
outside the controllers at the slow corner (3,315 of them at FFT flops)
were not studied.

2 Release run of commit bb844c2
-------------------------------

``signoff run --release`` of bb844c2, made beside the whole run on the
same build, failed on the record check alone, because runs/signoff.csv
then held the figures of ce9751d::

  fail setup_slack_ns: 0.2056, recorded as 0.43474 (within 0.2)
  fail wire_length_um: 3.316e+06, recorded as 3.134e+06 (within 6.27e+04)
  SIGNOFF FAIL rxfe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

That run's mutation draw left two survivors (28 of 30): the raw FIFO's
read-pointer synchronizer bit, and the sync control's search condition at
the end of a window, which the README explains. The whole run's draw left
only the first (29 of 30).

3 Release run of the release commit
-----------------------------------

The release commit 650cb36 was checked out clean, its flow rebuilt the
layout (``make gds timing``, a DEF and netlist byte-identical to those of
bb844c2 apart from the header), and ``signoff run --release`` judged it in
57 minutes. It passed, the record check included::

  PASS  drc          3 of 3 items passed, 3079 s
  PASS  mutants      2 of 2 items passed, 3118 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release leaves out the kit's extra DRC rules, which a design of over
10,000 cells skips at release; the whole run above passed them. Its
mutation draw left the same two survivors as the release run of bb844c2
(28 of 30, 93.3%, control 20 of 20). ``make occ-gate``, run on the same
checkout with the release run's parasitics, passed at both corners.
