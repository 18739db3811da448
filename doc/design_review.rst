.. ============================================================================
.. design_review.rst : architecture review findings and their cover
.. ============================================================================

=============================
Sheetflood-RXFE Design Review
=============================

.. sectnum::

Review
======

The architecture of the block was reviewed against the requirements before
design work. The review worked concrete cases through the architecture step
by step, recomputed its budgets across boundaries and corners, and reported
only faults that could be shown with a failing case. A second review of the
architecture added three cases (S1 to S3). Each fault was then fixed in the
architecture, or kept with its reason, and the specification describes the
design with these fixes.

The review also recomputed the following and found them sound: the macro
row and the outline, the pin counts per edge, the SRAM read margin, the
delay buffer size, the memory slots, the correlator's 64-cycle slot, the
word widths at ``FFT_WIDTH`` 10 and 14, the port budgets, the adc and cfg
clock insertion, and the paths between cfg and core with hold padding. Their
derivations are given in the specification.

Later work that changes the architecture is reviewed in the same way before
it is made.

Findings
========

The findings are listed below. A case is serious when it breaks a function
or a limit of the specification, and minor when it degrades one or leaves a
rule unstated. The last column names the run that covers the case, which is
a bench run from the verification plan, the clock controller simulation, or
a check of the flow or of sign-off.

====  ============================================  ========  ====================================================  ==================================
Case  Failing case                                  Severity  Fix, or reason for none                               Covered by
====  ============================================  ========  ====================================================  ==================================
R1    A glitch-free capture mux enabled on falling  serious   A latch-based gate on the free-running functional     clock controller simulation
      edges gets no falling scan_clk edge after               clock opens for one or two cycles after the
      the last shift, so neither domain receives              synchronized fall of scan_en. A plain mux on scan_en
      an at-speed pulse and the next slow scan_clk            picks scan_clk or the gated clock, test_mode picks
      pulse clocks every flop.                                the functional clock, and the tester holds scan_clk
                                                              low while scan_en changes.
R2    A 0 shifted into the second stage of a reset  serious   In test_mode each domain reset and each synchronized  scan shift simulation through
      synchronizer resets its domain during shift,            copy come from the reset pin through a mux after the  every chain on the routed netlist
      and the loaded pattern is lost.                         synchronizer.                                         (first full pass)
R3    With one shared core-to-adc handshake, a      serious   The NCO word has a handshake of its own and is the    bench run test=retune_cfg, and the
      timeout that waits behind a DELAY transfer              only path to the NCO. The delay setting uses a        worst retune in bench run
      takes 13 to 14 adc cycles to reach the                  second one.                                           test=workload
      mixer.
R4    Toggles cleared by one side's reset lose or   serious   Both ends of every FIFO and handshake are cleared by  bench runs test=rst_adc and
      replay the last transfer, so the delay and              either reset, and the core resends the delay and the  test=rst_core
      NCO word after an adc or core reset depend              current NCO word once both sides are out of reset.
      on history.
R5    A window ending just after demod_quiet rises  serious   A window is quiet when demod_quiet is high at its     bench run test=quiet
      holds 35 us of a frame, and a 250 us quiet              first and last sample. Quiet windows are summed in
      slot with m = 3 leaves partial sums in the              the power table, and the noise table is rewritten
      table that is read as reciprocals.                      with a complete reciprocal set only after quiet ends
                                                              or 2^m windows.
R6    A frozen band-5 average needs seven clean     serious   The FFT window counter restarts at every reset and    bench runs test=frames and
      windows to fall below a band-2 preamble at              clock restart, the first output window is discarded,  test=after_reset
      10 dB, so the chain reaches band 2 after the            the first used window writes S = P, and in sync the
      preamble has ended. After power-up, random              FFT restarts three windows before the frame time
      SRAM contents decide the band for up to 8               expires.
      ms.
R7    FIR1 with one real multiplier cannot produce  serious   One I and one Q multiplier share the coefficient.     bench run test=workload
      48 products every 32 core cycles.                                                                             (baseband_msps)
R8    A Metal3 core clock trunk reaches the far     serious   The trunks run on Metal5 with non-default rules, the  clock tree check of insertion and
      east tables at about 2.79 ns, over the 2.7              controller has one gate and one mux, and the FFT      skew per domain and mode, and
      ns insertion limit.                                     gate sits at the root of its branch. The estimate is  sign-off clocks check after
                                                              about 2.35 ns.                                        routing (first full pass)
R9    A coarse hit at count 129 to 135 of N_c =     minor     The timeout counter holds while a fine search runs.   bench run test=timeout_hit
      136 is still in its fine search when the
      timeout fires.
R10   demod_sync lands 0 to 16 samples away from    minor     The baseband output is delayed by a fixed 2L samples  bench run test=timeout_hit (strobe
      its peak.                                               plus the search pipeline, and demod_sync marks the    position)
                                                              peak sample.
R11   An asynchronous cfg reset reaches core flops  minor     The cfg reset is asserted and released synchronously  bench run test=rst_cfg, and
      through timed paths.                                    to cfg_clk.                                           sign-off crossings check
R12   A route of 500 to 570 um from an upper        minor     The read registers are placed by script in a row      sign-off timing and electrical
      stacked 64x64 to the logic band exceeds the             along each pin edge that faces a channel.             checks after routing (first full
      0.064 pF limit of the read-data pins.                                                                         pass)
R13   The block takes the whole 3% static drop      minor     No change. The 3% is the block's own limit from its   sign-off ir check after routing
      limit and leaves none for the chip grid.                TopMetal1 pins, its drop is expected well under 1%,   (first full pass)
                                                              and the integration notes give the measured figure
                                                              for the chip's budget.
R14   The SRAMs have no view at the fast corner's   minor     The fast corner uses the SRAMs' fast_1p32V_m55C view  sign-off corners and slack checks
      -40 C.                                                  in the flow and in sign-off, and the documents say
                                                              so.
S1    An asynchronous core reset reaches running    serious   Every domain reset is asserted and released           bench run test=rst_core, and
      cfg and demodulator flops at an arbitrary               synchronously to its own clock.                       sign-off crossings and slack
      time.                                                                                                         checks
S2    scan_en raised too early cuts the at-speed    serious   A minimum scan_en low time is set, and the cfg        clock controller simulation, swept
      pulses, and no minimum capture time is                  capture pulse is placed after the at-speed pulses.    over all phases
      given.                                                  Both are given in the clocking section.
S3    A quiet slot longer than 2^m windows          serious   The noise table is written once per quiet slot.       bench run test=quiet
      replaces the noise average with a single                Later quiet windows are ignored, and no decision is
      window.                                                 reported until demod_quiet has fallen.
====  ============================================  ========  ====================================================  ==================================

The run records give the result of each covering run, and a case stays open
until its run has passed on the complete design.

Review of Release 1.1
=====================

The clock gating plan of release 1.1 (specification, section Clock
Gating) was reviewed against the requirements before the RTL was changed,
in ordinary operation, in mode changes and in its budgets. The findings are
listed below, with the change or reason and the run that covers each.

====  ============================================  ========  ====================================================  ==================================
Case  Failing case                                  Severity  Fix, or reason for none                               Covered by
====  ============================================  ========  ====================================================  ==================================
G1    The band sums and other detector banks take   serious   Every gate of the FFT and the detector folds the FFT  bench runs test=frames and
      the root clock, so with enables frozen                  gate's enable into its own, so none opens while the   test=workload, which hold a band,
      behind the shut FFT gate they would add the             FFT gate is shut. The SRAMs of both units stay        and equivalence of the routed
      same bin on every edge of a hold.                       behind the FFT gate.                                  netlist with the RTL
G2    One more gate level and the gates' load at    serious   Every gate stands beside its controller. The FFT and  make clock-report at both corners
      the controller leave no room under the                  detector gate stays on the controller's output, the   in every mode (limit 2.7 ns)
      2.7 ns insertion limit in capture, which                others hang two feed buffers below it, and the
      had 0.12 ns left.                                       branches are balanced to the latest tap.
G3    An FFT line that loads only on the butterfly  serious   The line loads on the stage's butterfly cycle, which  bench runs test=spectrum and
      half of a block misaligns the window.                   is one core cycle in four in both halves of a block:  test=bands, which judge every
                                                              the input sample in the first half and the            window's band decision
                                                              difference in the second.
G4    The power goal rests on no derivation, and    serious   The power of release 1.0 was tabled by bank before    sign-off power check with the goal
      a trunk per gate across the strip may cost              the change (run record "Power of Release 1.0"). A     of at most 59.0 mW
      more than it saves.                                     gate's trunk toggles only while the gate is open.
G5    A gate's clock arrives early at the           minor     No change. Every enable comes from a register of its  make clock-report, which times
      controller while its enable comes from up to            domain and is timed as a gating check in every mode.  every gate's enable in every mode
      2 mm away, which takes about 2.6 ns of the
      period.
G6    Scan chains and short paths join gated and    minor     Hold is repaired in every mode on the routed layout.  sign-off slack check in shift and
      ungated registers whose clocks part at the                                                                    capture at the fast corner, and
      controller, so hold sees the whole branch                                                                     make scan-shift
      offset.
G7    No mode times the fall and rise of scan_en    minor     scan_en is built as a planned tree, and its delay to  make scan-en-delay at the slow and
      at the gates' test enables and the scan                 every scan and gate test enable is checked against    fast corners
      enables around a capture.                               the protocol's 10 ns ahead of a scan_clk edge.
G8    Banks without a reset keep old words over a   minor     No change for the FIR words and FFT lines, which had  make reset-x, and bench runs
      reset, and a gate's latch is unknown until              no reset in release 1.0 either. The gates of banks    test=rst_core and test=rst_adc
      its clock runs.                                         with an asynchronous reset also open while the reset
                                                              is low.
G9    cfg and adc insertion are not shown.          minor     The clock report lists every domain in every mode.    make clock-report
G10   An SRAM selected only on an access must hold  minor     No change. The SRAM selects are those of release      bench runs, and equivalence of the
      its read data while deselected.                         1.0, cycle for cycle.                                 routed netlist with the RTL
G11   The first window after the FFT gate reopens   minor     No change. The lines hold their words over a hold as  bench runs test=frames and
      joins samples from before and after a hold.             they did in release 1.0, and the sync control         test=timeout_hit
                                                              restarts the FFT three windows before it needs it.
G12   A FIR insert could overwrite a word that the  minor     The insert waits for the multiply to end and for the  bench run test=workload
      multiply still reads.                                   insert phase, as in release 1.0.                      (baseband_msps) and every bench run
====  ============================================  ========  ====================================================  ==================================

Review of Release 1.2
=====================

The plan of release 1.2 (specification, section Band Mask ECO, with the
register in the register map, the detector and the sync control, and the
interface's Band Mask Writes) was reviewed against the requirements after
the first ECO run and before the testbench runs for the register were
written, in ordinary operation, in mode changes and in its budgets. The
findings are listed below, with the change or reason and the run that
covers each.

====  ============================================  ========  ====================================================  ==================================
Case  Failing case                                  Severity  Fix, or reason for none                               Covered by
====  ============================================  ========  ====================================================  ==================================
B1    A band disabled during SYNC is never left     serious   In search a coarse hit on a disabled band starts no   bench run mask_held, the patch
      while its frames keep coming, because each              fine search, so the search times out and retunes to   check of every sync control
      preamble gives a hit before the timeout.                an enabled band. RTL and patch changed.               register, and make eco-equivalence
B2    With no band enabled, or after a core         serious   With B1 the block searches on such a band without     bench run mask_held with no band
      reset onto a disabled band 0, the block can             taking a hit. The interface now states what a         enabled; a core reset onto a
      synchronize on a disabled band, against the             timeout does on a disabled band.                      disabled band 0 has no bench run
      interface's wording.                                                                                          (open)
B3    A window whose FFT clock stops between its    serious   One rule: the mask is taken on the ninth running      bench run mask_edge, and the
      last bin and its take edge has two masks in             edge after the last bin, with BAND_MASK as it is on   specification's detector section
      the documents.                                          that edge, and a restart neither loads nor clears
                                                              the taken mask.
B4    No testbench run writes BAND_MASK, and the    serious   New runs from the interface, for each of the six      bench runs mask_* on the
      locked axi run probes 0x028 as unmapped.                cases, and the locked axi run's unmapped probe moves  patched RTL and the ECO netlist
                                                              to 0x02C to 0x038 in the patch.
B5    The cfg reset sentence on a decision in       minor     Restated by the take edge of each window.             bench run mask_cfg_reset
      flight holds for only part of its edges.
B6    At 0xFF the block differs from release 1.1    minor     The interface limits the claim to operation without   bench run mask_access, and
      at 0x028, and ID does not tell them apart.              accesses to 0x028 and says how to tell the releases   the proof of the ECO netlist
                                                              apart. ID is kept.                                    against release 1.1
B7    The capture constraint could miss the new     minor     The new flops carry synthesis's names, which the      sign-off sdc and exceptions checks
      flops without an error.                                 pattern matches. Both new paths are timed in          in capture
                                                              capture.
B8    The new cfg-to-core paths and the changed     minor     Their slacks from the routed ECO are given in the     sign-off slack check
      arg max have no budget.                                 specification.
B9    The detector's new cells seem to stand in     minor     The regions are inclusive, and the east region        make check-floorplan on the ECO
      the register file's exclusive region.                   starts at x = 3,561 um. The text said exclusive.      layout
B10   All eight chains cannot be balanced, and the  minor     The rule is per domain (core within two flops). The   make scan-shift, and sign-off
      links out of the new flops hold nothing.                links out are timed in shift.                         slack in shift at the fast corner
B11   Room on the joined trees and the level of     minor     Free places per tree and the new reset leaf's level   make clock-report and make
      the new reset leaf are not shown.                       and depth are listed.                                 reset-report on the ECO layout
B12   The frozen table lists only the swept cells.  minor     The frozen check keeps placement and clock trees;     sign-off frozen check and goals,
                                                              pins and wires change by design and are bounded by    and make eco-equivalence
                                                              the goals and proved by equivalence.
====  ============================================  ========  ====================================================  ==================================

Review of Release 1.3
=====================

The plan of release 1.3 (specification, section Release 1.3: folding,
spare cells, flow changes and margins) was reviewed against the
requirements before any RTL or flow change of the release, in ordinary
operation, in shift and capture with the spare flops, in the own checks
that walk flops and enables, and in its budgets. One three-cell timing run
with the kit's slow Liberty backed case S1. The findings are listed below.

====  ============================================  ========  ====================================================  ==================================
Case  Failing case                                  Severity  Fix, or reason for none                               Covered by
====  ============================================  ========  ====================================================  ==================================
S1    A spare flop with its clock tied low is an    serious   Sign-off's constrained check passes the tied pins     sign-off early run on the placed
      unclocked register, so the flow's                       (26 of 26 on the first placed layout with spares),    layout, make timing, make
      constraint check stops make timing, and the             so the clocks stay tied and the trees keep their      clock-report
      clock report finds a clock pin that traces              insertion. The flow's check takes a pin on a tie
      to no controller. Sign-off was expected to              cell's net as constant, and the clock report leaves
      fail in the same way.                                   out unused spares.
S2    Exempting spares by name would hide a spare   minor     A spare counts as unused only while every input is    make check-floorplan-bad, which
      that a later change has wired in, in the                on a tie cell's net; otherwise every check takes it   plants a spare flop wired to
      chain, scan enable and clock checks, and the            as any other cell. The integration notes ask that a   scan_en, and the clock and
      capture pattern would miss a used spare.                spare taken into use is renamed to the register or    scan_en checks on the final
                                                              gate that it becomes.                                 layout
S3    The 200 um reach is measured straight         minor     Kept: the reach is Manhattan, as specified. Cells in  spare table check; listed as a
      across the stacked 64x64 macros, whose                  the stack's channels have groups in the same          weakness in the run record
      channels need a longer wire, and groups land            channels, and the setup of the stage 3 read path is
      among the stage 3 SRAM drivers.                         judged at every run.
S4    Logic near the north edge stands up to 197    minor     The grid is 19 by 7 cells over the core (about 198    spare table check on the final
      um from its node at 200 by 150 um, and a                by 132 um), so a cell's corner is 165 um from its     layout
      group laid in one row can stand 30 um off               node and 35 um are left for the snap and the group's
      it.                                                     length.
S5    Three of the margin aims name a means that    minor     The aims are restated against the limiting paths:     run record Release 1.3
      does not act on the limiting path (the stage            stage 3's read path for setup, the mask path in
      3 read path for setup, the mask path already            shift for hold, and 1.1's tree for insertion.
      in the east region, 1.1's own 2.63 ns).
S6    The group count, tie cells and area are       minor     Restated from the spare stage's own report.           spare table check
      understated (about 99 groups, 4 to 5 tie
      cells each, about 25,800 um^2).
====  ============================================  ========  ====================================================  ==================================

Review of Release 1.4
=====================

The plan of release 1.4 (specification, section Release 1.4: the blanking
rule and its derivation, the cases, the logic in spare cells and the ECO's
targets) was reviewed against the requirements before any patch or ECO
script was written. The review worked the cases through the RTL and the
routed release 1.3 netlist, evaluated the timeout compare's cone on 20,000
vectors, and timed a scratch copy of the ECO on the placed wires. It
found no fault in the tick indexing, in the band change taken from the
band register's D and Q pins, in the polarities of the compare and the hit,
in reach, fanout and the 64x64 stack channels, or in the RUN, BAND_MASK,
timeout-edge and HOLD cases. The findings are listed below.

====  ============================================  ========  ====================================================  ==================================
Case  Failing case                                  Severity  Fix, or reason for none                               Covered by
====  ============================================  ========  ====================================================  ==================================
T1    The spare table check fails every group       serious   The ECO's spare check takes the list of the twelve    make spare-table-check on the ECO
      whose spare is wired in, so groups 17_2 and             used spares, accepts exactly those, fails any other   layout, and its planted fault
      17_3 fail it on the ECO layout.                         spare that is not tied, and reports the reach left.
T2    The new flop makes chain 2 1,082 flops        serious   The ECO writes its own chain list, and the scan       make scan-shift and
      long, and the scan shift run compares each              shift run and floorplan check read it on the ECO      check-floorplan on the ECO layout
      chain with the stitch log's 1,081.                      layout.
T3    A write of NCO_WORD for the current band      minor     Stated as a case that is not blanked, with the rule   blank_cases (new word of the
      goes out at the next kept timeout with no               for software (write a band's word only while it is    current band at a kept timeout)
      band change, so no blanking follows, and a              not the current band). Detecting a changed word
      configuration reset does the same.                      would take a 32-bit compare, beyond the spares.
T4    The core reset case assumed RUN low after     minor     Restated: RUN holds through a core reset and the NCO  blank_reset
      the reset and an NCO that keeps its word.               is reset with it, so the windows ending at r(0) to
      RUN is a configuration register and holds,              r(79) are blanked, 17 beyond the correlator's own
      and the NCO is reset by the core reset.                 first window.
T5    A clean peak at r(j0 + 76) to r(j0 + 79)      minor     Stated as a case, with the model's cost of the rule   blank_cases (peak at the end of
      is blanked, and a search can start on the               for a new-band preamble that arrives before the new   the blanking)
      falling side of the peak, marking a sample              word.
      up to four samples late.
T6    The longest new path is about 36 cells        minor     Restated with the path and its estimate (about        sign-off timing of the ECO layout
      (waited, compare, hold buffers, timeout                 1.3 ns at the slow corner).                           in every mode and corner
      term, band multiplexer, four new gates),
      not four.
T7    The arrival after the newest product is 560   note      Restated. The bound of 48 adc cycles and K stand.     none needed
      to 720 ns, not 550 to 700.
====  ============================================  ========  ====================================================  ==================================
