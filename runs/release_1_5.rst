.. ============================================================================
.. release_1_5.rst : sign-off runs of the release 1.5 commit
.. ============================================================================

Release 1.5
===========

Release 1.5 holds the FFT and the band detector in restart while the adc
side is in reset (specification, section Release 1.5), made as a second
metal-only ECO round on the routed release 1.4 layout. Its sign-off runs
were made from one clean clone of commit 497d9a4, whose build folder
started empty. ``make signoff`` rebuilt release 1.3 from synthesis and
checked its DEF and netlist against the SHA-256 of the run record Release
1.3, applied eco/blanking.patch and eco/fft_restart.patch to a copy of the
sources, ran the blanking round and checked its result against the SHA-256
of the run record Release 1.4, ran the FFT restart round, and ran the whole
sign-off of signoff/rxfe_eco.toml with ``--record`` beside a timing and
layout run whose views the own checks read. It then proved the ECO netlist
against the patched RTL, ran the mutants of the patched logic, every own
check on the ECO layout and each check on its planted fault, and built and
checked the hand-off views. Its record wrote the rxfe_eco rows of
runs/signoff.csv, which commit aa080f4 holds, and ``signoff run
signoff/rxfe_eco.toml --release`` ran on the same checkout at that commit.
Commit aa080f4 differs from 497d9a4 in runs/signoff.csv only.

1 Change and Bench
------------------

The bench run rst_adc_band, chained after rst_adc and blank_reset, tunes
band 5 with a 600 LSB tone over 40 LSB rms of noise, holds ``adc_rst_n``
low for 205 us from 291.4 us, and follows the block over two timeouts
after samples flow again. On release 1.4's logic it fails. There the FFT
took the core reset alone: its slot grid ran on while the adc side was in
reset and took 0 in every slot without a sample, so it formed a window of
zeros every 4,096 core cycles. The band sums of such a window are equal
and empty, which decides the lowest enabled band, and the first timeout
after samples flowed again tuned the block away from band 5. The mutant
restart_without_link of ``make eco-mutants``, which takes the link term
out of ``fft_hold`` and so gives the restart of release 1.4, is caught by
it, and a scratch copy of the RTL in which the FFT was left on the core
reset alone failed it with 15 misses. In that copy decisions during the
reset named band 0, ``demod_band`` went from 5 to 0 at the first timeout
after the rise and back to 5 at the next. Among the misses:

::

  MISS 659785.0 ns: rst_adc_band: demod_band moved to 0 at 566445 ns
  MISS 659785.0 ns: rst_adc_band: demod_band moved to 5 at 653485 ns
  MISS 659785.0 ns: rst_adc_band: decision 5 at 410566 ns names band 0
  MISS 659785.0 ns: rst_adc_band: DECISION_SEQ toggled at 369606 ns, 78.2 us after the fall, with no window of samples due
  BENCH FAIL rst_adc_band: 15 misses

On the patched RTL of release 1.5 it passes, with no decision after the
fall and the first decision, on band 5, 123.53 us after the rise, against
the bound of 123.39 us that the specification gives:

::

  1271425.0 ns: rst_adc_band: first decision after the reset, band 5, seen 123.53 us after the rise
  1271425.0 ns: rst_adc_band: band 5 tuned at 879605 ns, 0 decisions within the late bound, timeouts on outputs 526 and 662
  BENCH PASS

The run covers one reset length and one phase of the fall. Its bound on
the decisions just after the fall allows two, from windows complete
before it, while release 1.5 gives none, and it compares no NCO word at
the mixer after the reset, so the retune is judged at ``demod_band`` and
STATUS alone. At ``FFT_WIDTH`` 14, set by a scratch parameter override
for one trial each, it passed on the patched RTL of release 1.5 and failed
with the same misses on the scratch copy with the FFT on the core reset
alone. The bench of the design description runs at ``FFT_WIDTH`` 10 only.

2 ECO Rounds
------------

The blanking round, run from its change file on the checked 1.3 database,
gave the DEF and netlist of release 1.4 byte for byte:

::

  PASS  DEF build/eco/blanking/12_final.def: SHA-256 f5349eecc0822c9147732b5f482f512ac0bef1c21d9bcd26a25dcb011961f226 as recorded
  PASS  Netlist build/eco/blanking/12_final.v: SHA-256 7ebebdd3d36ef2220d2db631f03e1552d060ae791d0c6b6fa1564f85a224bb66 as recorded

The FFT restart round then wired two spares of group 16_3 and routed the
five changed nets with every other wire held:

::

  ECO patch: 2 spares wired, 2 new nets, 1 loads moved, 5 nets changed, 2 of them lost pins, 0 tie nets without loads
  ECO patch: cells 185435 at the start and 185435 now, none moved or resized
  ECO route: 54364 nets held as 941841 special shapes, 5 nets to route
  ECO route: spare_16_3_nand2/A leaves reset_tree_core_link_3_0_2_net for reset_tree_core_link_3_0_2_net_branch_1, which ends on Metal2 of the held wire, 322.1 um away
  Total          1652238            58            0.00%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  ECO splice: 5 of 5 changed nets given their routes (159 paths)
  PASS  64x64 stack: 0 changed wire points inside, the nearest changed wire 606.7 um east of it
  Nets rerouted: 5 of 54369, all of them changed by the patch
  Layers where wiring was added or taken off: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
  Cell count: 43279 cells, 8099 flops, 8 macros

The last line is the synthesis of the patched RTL, which sign-off takes
as the reference netlist. Against release 1.3 the two rounds rerouted 38
nets, within the bound of 45.

3 Whole Run
-----------

The whole sign-off ended SIGNOFF OPEN, with every check passed but equiv,
which signoff/pending holds as a tool row (section 5), the kit's extra DRC
rules included (5,813 s). Its last lines are listed below.

::

  PASS  frozen       9 of 9 items passed, 335 s
  PASS  rtl          7 of 7 items passed, 1916 s
  PASS  lvs          14 of 14 items passed, 2534 s
  OPEN  equiv        5 of 6 items passed, 2611 s
  PASS  gatesim      24 of 24 items passed, 3170 s
  PASS  mutants      2 of 2 items passed, 3783 s
  PASS  drc          3 of 3 items passed, 5813 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rxfe_eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

The record wrote runs/signoff.csv of the checkout, which then equalled the
file of commit aa080f4 byte for byte (``git status`` clean), so the rows
committed from the development build are this run's rows. ``make
signoff`` ended without an error after 101 minutes. The main figures are
listed below beside those of the whole run of release 1.4.

==================================  ==========================  ==========================
Figure                              Release 1.4, 3b540c5        Release 1.5, 497d9a4
==================================  ==========================  ==========================
Power at the workload               41.17 mW                    41.17 mW
Setup, slow                         +0.6189 ns                  +0.5562 ns
Setup, shift, slow                  +16.15 ns                   +11.51 ns
Hold, every mode and corner         +0.0941 ns                  +0.0941 ns
Output setup, func, slow            +3.227 ns                   +3.227 ns
Clock pin slew, typical             97.8 ps                     97.8 ps
Static drop, VDD / VSS              0.0618% / 0.0742%           0.0618% / 0.0742%
DRC, with the extra rules           0 markers, 862 rules        0 markers, 862 rules
LVS                                 185,435 instances, 55,878   185,435 instances, 55,878
                                    nets                        nets
Cells after synthesis               43,138 (patched RTL)        43,279 (patched RTL)
Frozen and ECO goals                9 of 9 kept; 0 cells        9 of 9 kept; 0 cells
                                    added, removed, moved or    added, removed, moved or
                                    resized; 33 nets rerouted   resized; 38 nets rerouted
Equiv, undecided next states        14 of 8,102                 47 of 8,102
Bench runs                          12 and 6 chained, 69 s      12 and 7 chained, 53 s
Coverage, lines / branches          98.96% / 98.51%             98.96% / 98.51%
Mutants, all / control              27 of 30 / 20 of 20         27 of 30 / 20 of 20
Throughput, baseband / FFT          1.5625 / 25.0 MS/s          1.5625 / 25.0 MS/s
Retune                              7 adc cycles                7 adc cycles
==================================  ==========================  ==========================

The worst setup path in func at the slow corner now runs from the core
reset synchronizer through the link reset's AND gate, its tree and the
new nand2 into the restart logic of the FFT (``u_fft.u_twiddle_2.turn[6]``),
and in shift from ``adc_rst_n`` along the same path. Both are met with
margin. Every other timing figure is that of release 1.4. The three
mutant survivors are those of release 1.4, and sign-off's draw of mutants
holds none of the new logic, which ``make eco-mutants`` covers.

4 Own Checks
------------

Every own check that ``make signoff`` ran on the ECO layout passed, and
every check on its planted fault failed as it must. Their results are
those of release 1.4 but where listed below.

========================  ===============================================================
Check                     Result
========================  ===============================================================
eco-equivalence           EQUIVALENT with the patched RTL, unknowns of the RTL free
eco-mutants               10 of 10 mutants caught by a bench run, the nine of the blanking
                          logic and restart_without_link by rst_adc_band
spare-table-check         the 14 listed spares wired and every other spare tied and open;
                          inv reaches up to 230.8 um and nand2 up to 227.3 um after the
                          change (release 1.4: 222.2 and 225.7 um)
clock-report              skew 0.416 core, 0.352 adc, 0.200 cfg (slow), 114 gate enables
                          timed, the worst setup +3.264 ns at the detector's tag gate
                          (release 1.4: +3.392 ns)
reset-report              every tree at most six deep; the link tree's leaf
                          reset_tree_core_link_3_0_2 drives one more load, the spare nand2
occ, occ-gate             exact pulses; 32 violations at slow (reset_entry 9,
                          scan_en_sync 20, func_scan_fifo 3), none at fast
scan-shift, reset-x       8 chains pass at 1081, 1081, 1082, 1081, 1081, 1082, 992 and 611
                          flops; 10 control outputs known for 6,547 core cycles
handoff-check             every arc within 4.5 ps, as in release 1.4
every other check         as in release 1.4 (run record Release 1.4, section 4)
each -bad target          fails on its planted fault, for its reason
========================  ===============================================================

The planted faults gave these lines, among others:

::

  start check rejects a changed DEF: FAIL  DEF build/eco/start_bad/12_final.def: SHA-256 adf0dbca857c71b77ee8393f2de4...
  exit 2, INCONCLUSIVE (exit 2): budget-exhausted the search for a rel...
  mutant check rejects a mutant that changes nothing: unchanged: survived
  spare check rejects the unlisted spare in use: FAIL  group 17_2: spare_17_2_and2/A not tied low by the group
  scan shift rejects a bypassed flop: scan: chain 3: measured length 1080, expected 1081
  reset check rejects a flop without reset: reset: demod_band unknown in 6547 samples, first at 100.0 ns
  parasitics check rejects the unscaled extraction: FAIL  func: setup: flow reads up to 0.566 ns more slack than sign-off, over the margin of 0.06 ns

After these runs, commit f2d790c made ``make eco-mutants`` run each mutant
through ``make bench-sim``, which takes the mutated file in place of its
source and stops at the first run that does not pass, in place of a loop
of its own. On the development build it caught the same ten mutants by
the same runs, eco-mutants-bad still failed as it must, and bench-sim
passed all twelve runs of the patched copy.

The own checks ran first on a development build of the same layout, whose
ECO DEF and netlist equal those of the release run:

::

  DEF      SHA-256 4eb21556b2cbb6405575ffa9478b9edd1a4191b87e442d8a06547114de3eb326
  Netlist  SHA-256 9620632264b96a0eafec0e02e8f800473c49a8ef7f74ef4702e046f0d69a1415

5 Release Run
-------------

``signoff run signoff/rxfe_eco.toml --release -j 8 --out
build/signoff/release`` ran on the same checkout at commit aa080f4 beside
the whole run, after the own checks, and ended SIGNOFF FAIL in 58 minutes,
on the equiv check alone. Its record check found all 16 rows of commit
aa080f4 within their bounds. Its last lines are listed below.

::

  PASS  drc          3 of 3 items passed, 2658 s
  ERROR equiv        5 of 6 items passed, 3128 s
          error registers: 47 of 8102 registers' next states are undecided: u_fft.u_twiddle_1.product[10], u_fft.u_twiddle_1.product[11], ...
  PASS  lvs          14 of 14 items passed, 3251 s
  PASS  gatesim      24 of 24 items passed, 3321 s
  PASS  mutants      2 of 2 items passed, 3451 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL rxfe_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

The equiv check compares the ECO netlist with the resynthesis of the
patched RTL, register by register. Every output, clock, reset and macro
input was proved equal, and 8,055 of the 8,102 next states. The 47 that
stay undecided are fed by multiplier products, which the ECO netlist keeps
from the release 1.3 synthesis while the resynthesis builds them anew:
``u_mixer.out_q`` (16 bits), ``u_fft.u_twiddle_1.product`` (19) and
``u_halfband.product_b`` (12). Release 1.4 left the 14 low bits of the
mixer's output undecided against its own resynthesis. The check was tried
again on release 1.4 with signoff 1.6d (``--only equiv``, 664 s), which
left the same 14. On the check's remaining miter of that run, ABC with ten
times its conflict limits (``&fraig -x -C 500000; &sat -a -z -C 5000000``)
did not finish in 15 minutes, so a longer patience does not decide these
points. The rtl check of the same netlist against the patched RTL passed,
with 330 of 26,124 compare points on random cycles, and ``make
eco-equivalence`` proved the ECO netlist EQUIVALENT to the patched RTL.
signoff/pending holds the equiv item as a tool row; its text named the
mixer alone when the runs were made, and now names all 47 registers.

6 CI
----

``.ci/run`` from a clean clone with an empty HOME ran ``make ci`` on the
record commit aa080f4 (14 passed, none failed, 921 s) and on commit
cb4b33e, which adds this record (14 passed, none failed, 793 s), on
commit 9f4ad07, after the mutant check's loop was replaced by bench-sim
(14 passed, none failed, 787 s), and on commit 16a2176, which changes
documents only (14 passed, none failed, 1,021 s). Its checks include the
bench of the patched copy, with rst_adc_band.

7 Not Run or Not Met
--------------------

The following were not run, or not met:

* SIGNOFF PASS. The whole run ends SIGNOFF OPEN and the release run
  SIGNOFF FAIL, on the equiv check alone, as section 5 gives.
* R21: no check of the half-band line's reset zeros was added, and the
  mutant survives (survivor 32, with 17 and 22 as in release 1.4).
* rst_adc_band covers one reset length (205 us) and one phase of the fall,
  allows two decisions from windows complete before the fall where the
  design gives none, and judges the retune at ``demod_band`` and STATUS,
  not at the NCO word.
* The rows of runs/signoff.csv were committed from the timing and layout
  run and the bench of the development build before the whole run ended,
  so that the release run could start beside it.
* Metal density and fill, the inside of the SRAMs, dynamic drop and test
  patterns, as in release 1.3.
