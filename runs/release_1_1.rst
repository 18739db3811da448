.. ============================================================================
.. release_1_1.rst : sign-off runs of the release 1.1 commit
.. ============================================================================

Release 1.1
===========

Release 1.1 is commit a65c684. Its layout is that of commit 9aa1433: the
later commits change documents, the controller bench's violation classes,
the SDF writer's filter for antenna diodes and one capture constraint, and
the flow of a clean checkout of a65c684 gave a DEF and netlist with the same
SHA-256 as the sign-off runs of the layout of 9aa1433 (DEF 79860796b2c45e7a,
netlist bdfa9bf6d539a992). ``make signoff`` and ``signoff run --release``
both ran from one clean checkout of a65c684, whose build folder started
empty, the release run beside the whole run once the flow had built the
GDS.

The ECO of release 1.2 starts from this database, and make checks the
rebuilt DEF and netlist against these SHA-256 values before it patches
anything.

::

  DEF      SHA-256 79860796b2c45e7a0997730a0fc32ad72629fd707a432b611aa0fa79a0932ca4
  Netlist  SHA-256 bdfa9bf6d539a992af33a6dc0fbcd988e28fdfefc379119529826b0db3614c9c

1 Release Run
-------------

``signoff run signoff/rxfe.toml --release -j 4 --out build/signoff/release``
ended SIGNOFF PASS in 89 minutes, with the record check included. Its last
lines are listed below.

::

  PASS  mutants      2 of 2 items passed, 5346 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release leaves out the kit's extra DRC rules for a design of over
10,000 cells, and its lock check compared the locked limits, testbench and
cases: 3 of 3 items passed. Its figures equal the recorded ones: power
41.17 mW, setup +0.0877 ns, hold +0.0886 ns, 43,124 cells after synthesis.
Mutants: 27 of 30 caught and 19 of 20 in control logic, with the same
survivors as the README lists. Coverage: 98.78% of lines, 98.39% of
branches.

2 Whole Run
-----------

``make signoff`` rebuilt every stage from synthesis to the GDS (six
minutes), ran the whole sign-off with ``--record`` and then every own check
and each check on its planted fault. Sign-off ended SIGNOFF PASS after
about two hours, the kit's extra DRC rules included, and its record wrote
runs/signoff.csv equal to the committed file. Its summary and the main
figures are listed below.

::

  PASS  drc          3 of 3 items passed, 7438 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ==========================================================
Figure                              Whole run of a65c684
==================================  ==========================================================
Power at the workload               41.17 mW (goal 59.0 mW)
Setup, slow                         +0.0877 ns, u_fft.u_stage_3.g_sram.even to out_q[10]
Hold, fast                          +0.0886 ns
Output setup, slow                  +3.248 ns, u_sync_ctrl.band[0] to demod_band[0]
Recovery, slow                      +6.99 ns, u_core_rst.sync to u_halfband.odd_line
Static drop                         0.0545% VDD, 0.0506% VSS
DRC                                 0 markers, 862 rules with the extra rules
LVS                                 match
Coverage, lines / branches          98.78% / 98.39%
Mutants                             27 of 30, control 19 of 20
==================================  ==========================================================

Every own check that ``make signoff`` ran after sign-off passed, and every
check on its planted fault failed as it must; make ended without an error
after 158 minutes in all. The results are listed below.

========================  ===============================================================
Check                     Result
========================  ===============================================================
capture-slack             core setup +0.088 slow, hold +0.111 fast; adc setup +9.77 slow
rail-drop                 0.59 mV VDD, 0.42 mV VSS in the read-register rows
hold-compare              flow within the margin of sign-off's parasitics in every mode
parasitics-compare        every mode within the routed margins
check-floorplan           all passed, 8,073 scan and 114 gate enables from scan_en
clock-report              every domain within 0.6 ns skew and 2.7 ns insertion
reset-report              every tree at most nine deep, recovery and removal met
occ, occ-gate             exact pulses; 31 violations at slow, all in listed classes, none
                          at fast
scan-en-delay             setup +8.128 ns slow, +8.491 ns fast
equivalence               EQUIVALENT, unknowns of the RTL free
scan-shift, reset-x       8 chains pass; 10 control outputs known
wells                     no NWell marker in either stack
pin-table-check           doc/pins.rst matches the layout
handoff, handoff-sdc,     nine models and three SDC; every arc within 3.8 ps at nine
handoff-check             points
each -bad target          fails on its planted fault, for its reason
========================  ===============================================================

3 Not Checked
-------------

The kit's extra DRC rules ran in the whole run only, as the release leaves
them out. Metal density and fill were not checked, and the SRAMs are black
boxes for DRC and LVS. The CI run of ``make ci`` from a clean clone with an
empty HOME was made on commit a361c6c, which differs from the release
commit only in documents and in tools/README.rst: 11 checks passed, none
failed, in 14 minutes.
