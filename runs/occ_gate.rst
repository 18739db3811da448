.. ============================================================================
.. occ_gate.rst : clock controllers of the final netlist with delays
.. ============================================================================

Clock Controllers with Delays
=============================

Both clock controllers and the cfg mux of the final netlist of commit
ce9751d were simulated with the layout's delays at the slow and the fast
corner (``make occ-gate``). Each controller gave exactly its programmed one
or two pulses at every phase of the ``scan_en`` fall, no pulse was short at
either level of the trees, and the cfg capture pulse followed the at-speed
pulses by about 40 ns. Both corners pass.

1 Set-up
--------

The SDF of each corner is written in a layout session of its own from
sign-off's extraction of that corner (slow_1p08V_125C at maximum RC,
fast_1p32V_m40C at minimum RC), with the drivers and loads of the capture
mode and its case analysis taken off. The whole netlist runs with the kit's
cell models and their specify blocks, from power-up through reset in func
mode, ten shift pulses and 320 captures. The captures sweep the fall of
``scan_en`` over one adc period in steps of 0.25 ns for each of the four
settings of ``occ_core_double`` and ``occ_adc_double``, with ``scan_en`` low
for its minimum of 160 ns.

The clocks are observed at each controller's output, at the cfg mux output
and at the clock pin of one register per domain after its tree. Each of
these is the latest ungated sink of its domain in capture at the slow
corner, as listed below.

======  ======================================  ================
Domain  Register                                Arrival (ns)
======  ======================================  ================
core    ``u_sync_ctrl.retune``                  2.640
adc     ``u_delay.filled``                      1.627
cfg     ``u_regs.band_hi[41]``                  2.332
======  ======================================  ================

The FFT domain is left out, because its gate follows a functional enable
that holds no loaded value in this run.

The trees pass rising and falling edges with slightly different delays, so
the functional clocks themselves reach the core register with a low time of
4.843 ns at the slow corner. Widths are therefore judged against the half
period less 0.25 ns. A pulse cut by the scan mux would be shortened by an
arbitrary part of its width, and the 0.25 ns steps of the sweep would show
such cuts well below that limit.

The first stage of each ``scan_en`` synchronizer samples an asynchronous
pin and fails its setup check at some phases. Notifiers are kept at rest,
so that the stage settles to one side instead of going unknown, and every
violation is listed. In this run a width violation at any register, or any
violation at a controller cell other than those first stages, failed it.
Since release 1.0 every violation must fall in a listed class instead
(section 3).

2 Results
---------

The narrowest high and low times in capture are listed below for each
point, in ns, with the shift times for the cfg domain, whose capture pulse
follows a long low time.

===========  ================  ================  ======
Point        Slow              Fast              Limit
===========  ================  ================  ======
core output  5.068 / 4.932     5.032 / 4.968     4.75
core leaf    5.168 / 4.832     5.069 / 4.931     4.75
adc output   10.063 / 9.937    10.028 / 9.972    9.75
adc leaf     10.072 / 9.928    10.035 / 9.965    9.75
cfg output   20.136 / 19.864   20.050 / 19.950   19.75
cfg leaf     20.129 / 19.871   20.049 / 19.951   19.75
===========  ================  ================  ======

The run figures of each corner are listed below.

=====================================  ================  ================
Figure                                 Slow              Fast
=====================================  ================  ================
Simulation time (4 threads)            21 to 29 s        18 to 28 s
SDF session                            3 to 4 s          3 to 4 s
Cells annotated                        54,521 of 54,521  54,521 of 54,521
Paths (IOPATH) applied                 212,074           212,074
Wires applied                          142,839 of        142,839 of
                                       142,925           142,925
Timing checks applied                  150,998           150,998
Cfg pulse after the last fast pulse    39.80 ns          39.98 ns
Violations, synchronizer first stages  32                0
Violations, other                      20                0
=====================================  ================  ================

The 86 wires left are those to the block's output ports, which no clock
passes. The 20 other violations at the slow corner lie at the first stages
of the two handshake acknowledges during reset and at 18 FFT registers when
``scan_en`` rises in func mode, ahead of the switch to test mode. The SDF
of a corner is the same to the byte when it is written again.

The run with ``scan_en`` low for 100 ns (``make occ-gate-bad``) fails at
both corners for the order of the pulses alone. The cfg capture pulse then
rises 70 ns after the fall, while the second adc pulse can end about 90 ns
after it::

  occ: cfg capture pulse at the leaves rises -0.20 ns after the last at-speed pulse, below 10.0 ns (scan_en fall at 2992.50 ns)
  OCC FAIL (488 errors)

3 Violation Classes
-------------------

On the layout of release 1.0 (commit 650cb36, whose layout is that of
bb844c2) the run passes at both corners with 3,587 timing check violations
at the slow corner and 23 at the fast corner. Each was traced to its cause
with the waveforms of its pins, the SDF delays along the ``scan_en`` tree
and the static timing of the same paths on sign-off's parasitics, one
corner a session (``make scan-en-delay``). They fall in the five classes
below, which the list of violation classes beside the bench now holds with
the reason for each. The check counts the violations of each class, and
any other violation fails the run (``make occ-gate-classes-bad``).

============  ===================  ================================================  =====  ====
Class         Cause                Pins and time                                     Slow   Fast
============  ===================  ================================================  =====  ====
power_up      unknown propagation  SCE of any scan flop, before the first value of   220    0
                                   ``scan_en`` has reached it
reset_entry   unknown propagation  D of synchronizer first stages and held words,    5      0
                                   before the resets are released
func_scan_en  mode change          SCE of any scan flop, as the ``scan_en`` rise in  146    15
                                   func mode reaches it
shift_entry   real timing path     SCE in FFT stages 3 and 4, as the ``scan_en``     3,200  0
                                   rise after a capture reaches it
scan_en_sync  asynchronous pin     D of the controllers' ``scan_en`` synchronizers,  16     8
                                   as a ``scan_en`` edge reaches it
Total                                                                                3,587  23
============  ===================  ================================================  =====  ====

A class with an edge takes a violation only at the time at which that edge
of ``scan_en`` reaches the pin. That time is the bench's mark of the pin
change plus the delay that the SDF gives along the tree of the netlist,
which came within 3 ps of the simulator's times. The pin of a violation is
the one whose limit in the SDF is the one reported.

The bench drives ``scan_en`` low from time zero, and every net of the tree
stays unknown until that value has passed. At the slow corner it reaches
the scan enable of ``u_fir1.out_q[1]`` at 6.741 ns, 0.308 ns before the
first ``core_clk`` edge at its clock pin, against a setup time of 0.400 ns.
Every register is then unknown and in reset.

The reset synchronizers assert each domain on its second clock edge. At the
slow corner the adc domain's reset reaches ``u_bb_fifo.wr_gray[2]`` at
36.437 ns, and that pointer bit reaches the first stage of its core
synchronizer at 36.845 ns, 0.252 ns before the core edge. The held words of
``u_retune_sync`` resolve the same way after the cfg domain's reset at
28.071 ns.

``scan_en`` rises in func mode at 1,411.0 ns, asynchronous to the
functional clocks. The tree delays a rise by 2.17 to 16.23 ns at the slow
corner, so the scan enables see it over 14 ns, and those that see it
within a setup time of a functional edge are reported. The scan enable of
``u_fir1.ring[10][31]`` rises at 1,416.769 ns and its clock at 1,417.080 ns.
The shift that follows loads every chain, so no value taken then is used.

The first stage of each ``scan_en`` synchronizer samples the pin. The core
one fails its setup at the slow corner in one capture of every 20 (its D
rises at 5,505.376 ns and its clock at 5,505.568 ns), and the adc one fails
at the fast corner in one of every 40.

After each capture the bench raises ``scan_en`` 10 ns before the first shift
pulse, which the Protocol section of the Sheetflood-RXFE Integration Notes
allows. At the slow corner the scan enable of ``u_fft.u_stage_3.out_q[6]``
sees that rise 11.826 ns after the pin, 0.380 ns before the shift edge at
its clock pin, against a setup time of 0.404 ns. Ten such registers are
reported at every capture. Registers that see the rise still later are not
reported at all. The scan enable of ``u_fft.u_stage_3.g_sram.sram_wdata[3]``
rises 4.031 ns after the shift edge at its clock pin, so that register takes
its functional data on the pulse. The static timing of ``scan_en`` changing
10 ns before ``scan_clk`` rises is listed below for the shift mode's
constraints with ``scan_en`` left free. The worst endpoint is
``u_fft.u_stage_3.g_sram.sram_wdata[3]`` at both corners.

======  ==============================  ==============================
Corner  Bare, as simulated              With the mode's uncertainty
                                        and derates
======  ==============================  ==============================
slow    278 enables late, -4.426 ns     1,022 enables late, -6.547 ns
fast    none late, +5.124 ns            none late, +3.587 ns
======  ==============================  ==============================

This path is real and open. No mode of the constraints times it, because
each holds ``scan_en`` constant. The layout's own constraints let
``scan_en`` change up to 16 ns after a ``scan_clk`` edge, which leaves it
24 ns of the 40 ns period against the 10 ns that the bench leaves. The
bench does not compare shifted data, so it passes.

On the layout of ce9751d the slow corner gave 20 such violations: two at
handshake synchronizers during reset (reset_entry) and 18 at FFT registers
as ``scan_en`` rose in func mode (func_scan_en). The bench has changed
since only in the names of its leaf registers. The layouts differ in the
``scan_en`` tree. The layout of ce9751d was built again from that commit
(its netlist holds the same 54,521 timed cells as the one that the earlier
run annotated), and both trees are compared below, timed with the layout's
own extraction at the slow corner.

===========  ==========  =========  =============  ================
Layout       Tree cells  Inverters  Deepest path   Delay to the
                                    (cells)        enables (ns)
===========  ==========  =========  =============  ================
ce9751d      1,910       0          14             1.23 to 6.12
release 1.0  1,980       398        35             2.05 to 15.24
===========  ==========  =========  =============  ================

The clock tree stage's setup repair rebuilt the tree on the release layout,
from 1,323 cells and 11 deep to 1,744 cells and 33 deep. Its buffering pass
was kept there (919 buffers removed and 1,519 inserted over the block),
while on ce9751d the same pass was taken back and the tree stayed 12 deep in
that stage. Between the two commits the layout's wire model took each via at
the technology LEF's resistance, and the reset bypass cell and the keep-outs
above the SRAMs changed the netlist and the floorplan. Which of these tipped
the repair was not isolated. A tree 2.5 times slower spreads the func-mode
rise over more functional edges, moves the power-up settling past the first
clock edge and carries the rise after a capture past the first shift edge.

4 Release 1.1
-------------

On the release 1.1 layout (commit 9aa1433), with the parasitics of its
sign-off run, the slow corner counts 31 violations and the fast corner
none. The SDF now leaves out the wires to the three antenna diodes that
repair placed, which the simulated netlist does not hold, since the
simulator had reported them as unresolved. The planned ``scan_en`` tree
reaches every scan enable within 2.3 ns at the slow corner, so the class
shift_entry matched nothing and was taken out, and a return of that path
now fails the run. Two classes of mode changes were added, both between the
func-mode rise of ``scan_en`` and the first capture. Their counts at the
slow corner are listed below.

==================  =====  =====================================================
Class               Count  Pins
==================  =====  =====================================================
reset_entry         2      D of synchronizer first stages before reset release
func_scan_fifo      2      D of the FIFO pointer synchronizer first stages, as
                           the pointers shift scan data at their own clocks
test_mode_resets    27     RESET_B of core registers as test_mode rises, after
                           the reset synchronizers shifted scan data
==================  =====  =====================================================

With the faster tree the planted fault of occ-gate-classes-bad, an SCE
setup of 9 ns, no longer trips at the first shift edge, so it is now
13 ns, above the protocol's 10 ns lead plus the scan clock's insertion. The
check then fails with 320 unlisted violations at that one pin, one per
capture, as it must.

5 Class Windows
---------------

The two mode-change classes of release 1.1 took a violation anywhere in
their window, which for test_mode_resets ran 680 ns from the func-mode
rise of ``scan_en`` to the first capture, over the whole shift. The
waveforms of the slow corner show that both act only in the few cycles
around the test_mode rise at 1,451.0 ns. The reset synchronizers shift scan
data while ``scan_en`` is high in func mode. The adc link reset falls at
1,435.97 ns and clears the FIFO write pointers, which reach two core first
stages 0.28 and 0.33 ns ahead of a core edge. These are the two
func_scan_fifo violations, and the same two stages fail the same way at
power-up, where reset_entry takes them. The core reset falls at
1,427.62 ns and rises again when test_mode reaches its bypass mux at
1,455.56 ns. Since test_mode reaches the core mode mux only at
1,456.78 ns, the ``core_clk`` edge of 1,455 ns still passes, cut short,
and meets the releases at 27 core registers 6.0 to 6.2 ns after
test_mode.

Each class now has a window that runs from one mark to another, each
moved by an offset, and takes a violation only if both its event time and
its reference time lie in it. The windows are listed below, and the reason
for each bound is written beside the class.

================  =================================  ==================================
Class             Before                             After
================  =================================  ==================================
func_scan_fifo    ``scan_en`` rise in func mode to   ``scan_en`` rise in func mode to
                  test_mode rise                     10 ns after test_mode rise
test_mode_resets  ``scan_en`` rise in func mode to   test_mode rise to 10 ns after it
                  the first capture
================  =================================  ==================================

The end of func_scan_fifo moved out by one core period, because the mode
muxes pass functional edges, and so the pointers can still change, for up
to 5.8 ns after test_mode rises. Both corners pass as before (slow 31
violations, reset_entry 2, func_scan_fifo 2, test_mode_resets 27, fast
none)::

  PASS  occ-gate slow in 17 s: 320 captures, scan_en low 160.0 ns, sweep step 0.25 ns, timing checks: 31 violations, none unlisted (power_up 0, reset_entry 2, func_scan_en 0, scan_en_sync 0, func_scan_fifo 2, test_mode_resets 27)
  PASS  occ-gate fast in 21 s: 320 captures, scan_en low 160.0 ns, sweep step 0.25 ns, timing checks: 0 violations, none unlisted (power_up 0, reset_entry 0, func_scan_en 0, scan_en_sync 0, func_scan_fifo 0, test_mode_resets 0)

``make occ-gate-windows-bad`` plants one violation of each class just
outside its window, in an SDF copy of the slow corner. The removal limit of
``u_sync_ctrl.quiet`` is raised to 10 ns, a core period, so that its
release as test_mode rises fails against the last functional edge ahead of
test_mode. The D setup of the first stage
``u_raw_fifo.g_sync[3].u_wr_gray_sync.meta`` is raised to 1.8 ns, so that
the write pointer changes of func mode fail at it. The bench passes both
times, and the check fails at the planted pin alone::

  unlisted: 1447.086 ns u_sync_ctrl.quiet$_DFF_PN0_ RESET_B removal, limit 10000 ps, short by 234 ps, 3.914 ns before the window of test_mode_resets
  PASS  occ-gate-windows-bad-resets slow in 26 s: fails as it should, RESET_B removal at u_sync_ctrl.quiet 3.914 ns before the window of test_mode_resets, 33 violations, 2 unlisted at 1 pin (power_up 0, reset_entry 2, func_scan_en 0, scan_en_sync 0, func_scan_fifo 2, test_mode_resets 27)
  unlisted: 1395.307 ns u_raw_fifo.g_sync[3].u_wr_gray_sync.meta$_DFF_PN0_ D setup, limit 1800 ps, short by 58 ps, 15.693 ns before the window of func_scan_fifo
  PASS  occ-gate-windows-bad-fifo slow in 22 s: fails as it should, D setup at u_raw_fifo.g_sync[3].u_wr_gray_sync.meta 15.693 ns before the window of func_scan_fifo, 38 violations, 6 unlisted at 1 pin (power_up 0, reset_entry 3, func_scan_en 0, scan_en_sync 0, func_scan_fifo 2, test_mode_resets 27)

The raised removal limit also fails the release of the same register at
power-up, and the raised setup fails five earlier pointer changes of func
mode, all further from the windows. The target requires the nearest within
20 ns of the window. With the release 1.1 classes the removal violation at
1,447.086 ns fell inside the window of test_mode_resets and was taken. With
that window widened again to run from the ``scan_en`` rise over the
shift, the target itself fails, as it must::

  FAIL  occ-gate-windows-bad-resets slow in 17 s: the nearest RESET_B removal violation at u_sync_ctrl.quiet lies 993.914 ns before the window of test_mode_resets (see build/flow/gatesim/12_final/occ/slow-windows-bad-resets/occ.log)

6 Unchecked
-----------

The timer writes no delay for the set and reset arcs of the flops (8,480
rows) or for arcs from tied pins, so these run with zero delay. The reset
pins are held high in test mode, so no clock path uses them. A first stage
that resolves late is not modelled, although the sweep moves the fall of
``scan_en`` across each sampling edge, which gives the same pulse latency
one edge later. The SDF of each corner holds equal early and late values,
because sign-off's derates are not written into it.

The classes name their pins by the limit that the SDF gives, so a
violation at a pin whose limit equals that of a listed pin of the same
register would be taken for the listed one. The check was seen to fail on
a raised limit at one register, and not on a stimulus moved. Waveforms
were taken at the slow corner only, and the fast corner's violations were
sorted by the same classes. The layout of ce9751d was compared with the
layout's own extraction alone, since sign-off's parasitics of it were not
kept.

The window bounds rest on the delays of the slow corner, and the planted
faults of the windows run at that corner alone. No fault was planted after
the end of either window, because no clock edge reaches the registers from
6.3 ns after test_mode until the first shift pulse, 90 ns after it. Each
corner's SDF was the one written for the release 1.1 run above, because
sign-off's parasitics were not at hand to write it again.
