.. ============================================================================
.. blanking_bench.rst : bench runs of the blanking rule, release 1.4
.. ============================================================================

Blanking Bench
==============

Release 1.4 blanks coarse hits and timeouts for 80 ticks after a band
change (specification, section Release 1.4). Its testbench runs, the
bench's sync model, the model's trace of the rule and the design
description are carried with the RTL by ``eco/blanking.patch``, which
``make eco-source`` applies to a copy in build/eco/src. The sources of
release 1.3 stay as they are. Sign-off takes twelve runs, so each new run
follows a release 1.3 run in the same simulation. Every figure below comes
from the patch of commit 87818a2 unless a row names another commit.

1 Runs
------

The runs that the patch adds or changes are listed below.

================  ==============  ==============================================================
Run               After           Checks
================  ==============  ==============================================================
blank_peaks0      retune_cfg      HOLD.PEAKS 0, TIMEOUT 96: three copies at band 5 across the
                                  timeout that tunes band 6, the second copy's aligned window
                                  ending on tick 4 after the change, so that its samples were
                                  mixed on band 5. No demod_sync on band 6, SEARCH throughout,
                                  and the hit that the model blanks must exist.
blank_peaks2      blank_peaks0    the same stimulus with HOLD.PEAKS 2: HOLD never entered
blank_reset       rst_adc         a core reset in mid-search with RUN set and THRESHOLD 0: the
                                  model opens its first search on r(80), the 17 hits of r(63)
                                  to r(79) are blanked, the first demod_sync lies in r(80) to
                                  r(88), and band 0's new word is placed at the NCO
blank_cases       rst_cfg         the cases below against blank_cases_expected.txt, which
                                  ``python3 -m model.cases`` writes from blank_cases.txt
mask_held         quiet           as in 1.3, then BAND_MASK written on the cfg edge one core
                                  cycle before and one after the tick of a hit at THRESHOLD 0,
                                  judged by the window on which the model opens its search and
                                  by the tick on which the port enters HOLD
mask_core_reset   rst_core        as in 1.3, with the wait after band 3 is tuned 80 ticks longer
================  ==============  ==============================================================

The cases of blank_cases are listed below with the first hit taken and
the band change before it, in ticks after the reference, as the model
gives them and release 1.4 matches them. Each event is written in the
middle of the slot before its tick. THRESHOLD 0 gives a hit on every
window and 0xFFFF on none, and BAND_MASK picks the decision, because the
ranges of bands 2, 5 and 6 all hold the DC bin.

=============  ===========================================================  =========  ===========
Case           Reference and events                                         First hit  Band change
=============  ===========================================================  =========  ===========
change         change to band 3, TIMEOUT 24, band 5 decided                 none       81
timeout_hit    change to band 5, band 2 decided, hits from tick 41          81         none
sync_return    return from SYNC, hits until tick 1                          1          none
run_toggle     change to band 2, RUN low on ticks 30 to 39, hits from 50    120        none
mask_write     change to band 6, BAND_MASK 0xC0 on tick 30, hits from 40    81         none
kept_word      change to band 1, the only band enabled, new words sent at   154        none
               the kept timeouts on ticks 105, 129 and 153, hits from 154
kept_disabled  kept timeout of band 1 with band 5 decided and disabled,     2          none
               hits from tick 2
hold_return    return from HOLD (HOLD.PEAKS 1), hits from tick 2            2          none
peak_end       change to band 6, TIMEOUT 96, preamble at band 6 with its    142        none
               aligned windows on ticks 78 (blanked) and 142
=============  ===========================================================  =========  ===========

2 Release 1.3 and 1.4
---------------------

The new runs were simulated alone in the simulator (seed 1) on the
patched copy and on the same copy with rxfe_sync_ctrl.sv of release 1.3,
the RTL before commit 0d00451. Each fails on 1.3 and passes on 1.4.

=============  ======================  ===========
Run            Release 1.3             Release 1.4
=============  ======================  ===========
blank_peaks0   BENCH FAIL, 3 misses    BENCH PASS
blank_peaks2   BENCH FAIL, 1 miss      BENCH PASS
blank_reset    BENCH FAIL, 4 misses    BENCH PASS
blank_cases    BENCH FAIL, 19 misses   BENCH PASS
=============  ======================  ===========

Release 1.3 takes the hit of the mixed window and synchronizes on band 6,
or enters HOLD, and opens a search on r(63) after a core reset::

  MISS 639225.0 ns: demod_sync 1 on output 771, model 0
  MISS 639225.0 ns: blank_peaks0: 1 demod_sync on band 6 after the band change
  MISS 639225.0 ns: blank_peaks0: state left SEARCH after the band change
  MISS 639225.0 ns: blank_peaks2: HOLD entered after the band change
  MISS 327065.0 ns: blank_reset: first demod_sync after the core reset on r(71), outside r(80) to r(88)
  MISS 327065.0 ns: blank_reset: state left SEARCH before the search on r(80) ended
  MISS 1402425.0 ns: blank_cases: change: first hit taken 89 ticks and band change 48 ticks after the reference, model -1 and 81
  MISS 1402425.0 ns: blank_cases: timeout_hit: first hit taken 41 ticks and band change -1 ticks after the reference, model 81 and -1
  MISS 1402425.0 ns: blank_cases: mask_write: first hit taken 40 ticks and band change -1 ticks after the reference, model 81 and -1
  MISS 2041645.0 ns: demod_sync 1 on output 845, model 0

Release 1.4 gives::

  639225.0 ns: blank_peaks0: band 6 tuned at 498365 ns, 1 hits blanked on band 6, 0 strobes, 0 HOLD and 0 SYNC entries after BAND_MASK 0x40
  639225.0 ns: blank_peaks2: band 6 tuned at 498365 ns, 1 hits blanked on band 6, 0 strobes, 0 HOLD and 0 SYNC entries after BAND_MASK 0x40
  317465.0 ns: blank_reset: 17 hits blanked after the core reset, first search on r(80), first demod_sync on r(86)
  1422905.0 ns: blank_cases: timeout_hit: first hit taken 81 ticks after the reference (model 81), band change before it -1 (model -1), first demod_sync on the sample 144 after it
  2062125.0 ns: blank_cases: peak_end: blanked hit on tick 78, search opened on tick 142, first demod_sync on output 909

The whole bench on the patched copy passes in Verilator and in the
simulator:

======================================================================  ===========================
Command                                                                 Result
======================================================================  ===========================
``signoff run signoff/rxfe_eco.toml --only design,bench``               PASS, 18 of 18 runs, 150 s
                                                                        (runs 67 s)
The same on the patch of commit aa8ffb8                                 PASS, 18 of 18 runs, 139 s
                                                                        (runs 75 s)
``make bench-sim BENCH_DESIGN=build/eco/src/design.json``               12 passed, 0 failed
======================================================================  ===========================

The first command needs no file of the layout. On release 1.3 (the same
command with ``-D eco=`` a copy holding the 1.3 sync control, patch of
commit aa8ffb8) the bench fails 11 of its 18 runs, because the bench's
sync model follows the rule.

3 Release 1.3 Runs that the Rule Changes
----------------------------------------

No expected file of a release 1.3 case changes: ``python3 -m
model.cases`` writes each of them again unchanged, and adds
blank_cases_expected.txt. The 1.3 bench on the patched RTL (a copy with
only rxfe_sync_ctrl.sv of 1.4) fails 9 of its 18 runs, for example::

  MISS 679336.0 ns: 5 timeouts off the grid of 24 outputs
  MISS 705375.0 ns: DELAY write landed -99 core cycles before the timeout, not 1 or 2
  MISS 912345.0 ns: demod_sync 0 on output 525, model 1
  MISS 1239785.0 ns: band change to 1 at 258365 ns is on no modelled timeout

The lines of the bench that the rule changes are listed below.

=====================  ===========================================  ==============================================
File                   Line                                         Reason
=====================  ===========================================  ==============================================
rxfe_tb_sync.svh       run_sync_model: a hit is taken and a         the rule: the first 80 ticks with RUN set
                       timeout made only while blank_done is set,   after a core reset, and 80 after each change,
                       which a band change at a timeout clears and  take no hit and make no timeout (after_reset,
                       waited reaching 80 sets                      frames, bands and every run with the model)
rxfe_tb_common.svh     on_grid, next_timeout_output: the first      a TIMEOUT below 81 times out on tick 81
                       timeout after a change comes after           after a change (workload, retune_cfg)
                       max(TIMEOUT, 81) ticks
rxfe_tb_runs.svh       check_grid: each change is judged on the     the grid restarts at every change
                       grid that the change before it starts
rxfe_tb_mask.svh       mask_core_reset: wait after band 3 is        the search on band 3 opens 81 ticks after its
                       tuned, 60 us to 60 us and 80 ticks           change, beyond the end of the 1.3 wait
rxfe_tb_mask.svh       mask_held: budget 1,500 to 2,800 us, and     the writes around hits enable band 6 again
                       the checks of no strobe and of hits at band
                       6 with no band enabled taken before the
                       added writes
design.json            plusargs of retune_cfg, rst_adc and          the new runs follow them; the 18 runs take
                       rst_cfg, seconds 67 to 78                    78 s in Verilator
=====================  ===========================================  ==============================================

4 Coverage and Mutants
----------------------

Coverage and mutants come from ``signoff run signoff/rxfe_eco.toml --only
design,bench,coverage,mutants --out build/signoff/eco_mutants -j 8``, on
the patch of commit aa8ffb8 and again on that of commit 87818a2. Both
draws are the same.

===========================  ========================  ========================  ==========
Figure                       Commit aa8ffb8            Commit 87818a2            Bar
===========================  ========================  ========================  ==========
Lines                        98.96%                    98.96%                    90%
Branches                     98.51%                    98.51%                    90%
Mutants, all                 27 of 30                  27 of 30                  26 of 30
Mutants, control logic       20 of 20                  20 of 20                  14 of 20
Mutants check                PASS, 775 s               PASS, 688 s
===========================  ========================  ========================  ==========

The draw holds no mutant of the new logic. Its sync control mutants are
the band register's enable, the state machine, the window flags, the FFT
gate and one that changes no output. The blanking logic is therefore
mutated by ``make eco-mutants``, which writes each mutant of
eco/blank_mutants.txt into a copy of the patched sync control and runs
the bench in the simulator until a run fails. All nine were caught on the
patch of commit 87818a2:

=========================  =================================================  ==================
Mutant                     Change                                             Caught by
=========================  =================================================  ==================
hit_not_blanked            hit term without blank_done                        blank_peaks0
timeout_not_blanked        timeout compare without blank_done                 workload
change_on_kept_band        band change without chosen != band                 workload
change_to_disabled_band    band change without band_mask[chosen]              blank_cases
end_at_64                  blanking ends on waited[6]                         workload
end_at_16                  blanking ends on waited[4]                         workload
done_at_reset              blank_done set by the core reset                   bands
change_not_cleared         band change leaves blank_done set                  workload
never_done                 blank_done never set                               workload
=========================  =================================================  ==================

change_to_disabled_band first survived. The case kept_disabled was added
to blank_cases for it, and catches it with::

  MISS 1605305.0 ns: blank_cases: kept_disabled: SEARCH left at 1292825 ns at the port, at 1242115 ns in the model

The band change without its decided term is not in the list, because it
changes no output: decided is low only from a core reset to the first
accepted decision, while band and chosen both hold 0.

The three survivors of sign-off's draw are those of release 1.3. The raw
FIFO read-pointer synchronizer bit stuck at 1 changes only the full flag,
which the specified rates never reach. The adc controller's scan clock
input stuck at 0 changes only shift. The half-band even line without its
reset changes only the first outputs after a core reset, and these fall
in the FFT's first window after the reset, which the FFT marks for
discard and the detector leaves out, so no port shows them.

5 Checks Not Made
-----------------

* rst_core keeps its release 1.3 checks. The first outputs after a core
  reset, which read the half-band's reset zeros, reach only the FFT's
  discarded first window, so no check at the ports can see them, and the
  half-band line survivor stays.
* The word sent at each timeout on a kept band is placed at the NCO in
  blank_cases (kept_word: three words at three kept timeouts, each placed
  7 adc cycles after its timeout), not in mask_held. With the chain check
  added to mask_held, no retune of that run was placed (the 1.3 run never
  ran that check), and the cause was not found.
* The writes around a hit in mask_held fail the run when the model reads
  BAND_MASK one core edge early (``+mask_read_shift=-1``, 6 misses), but
  not one edge late, because a write one cycle after the tick reaches
  neither read.
* ``python3 -m model.blanking`` was run short (``--trials 10 --arrivals 1
  --taint 20``) on main and on this branch, with the same output. Its full
  sweep was not run.
