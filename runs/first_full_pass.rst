.. ============================================================================
.. first_full_pass.rst : first routed layout and whole sign-off
.. ============================================================================

First full pass
===============

The layout was taken from placement through the clock tree, routing, an ECO
and the GDS for the first time, in two flow runs, and the second was signed
off as a whole with ``make signoff``. FFT_WIDTH stays at 10 and the outline
at 3,840 by 960 um.

1 Clock tree
------------

Each controller is placed at the centroid of the clock pins behind it (core
at 2,007 by 397 um, adc at 471 by 310 um, the cfg mux at 3,653 by 408 um).
Trunks of sg13g2_buf_16 at 1,250 um steps run on Metal4 and Metal5 at twice
the width and spacing from each clock pin to its controller, and from each
controller and the FFT and detector gate to taps at the centroids of 400 um
bands of sinks. The tree builder builds the leaves under each tap. The taps
are then balanced on global routes by more trunk buffers at the early ones.

Three faults of the first tree were found in its reports. Neither the
estimate nor the tree builder priced the trunks on Metal5: placement
parasitics gave 0.42 ns for a 1,000 um step that global routes gave as
0.15 ns, so trunks are judged on global routes. The tree builder gave the
SRAMs a shallow tree of their own, 0.7 ns ahead of their registers, so each
SRAM clock pin is moved onto a leaf of its branch. With ten bands a root
drove eleven loads, and repair put an sg13g2_buf_2 into the trunk, which
added 0.64 ns with a slew of 0.97 ns::

  4    0.314    0.969    0.643    2.152 ^ fanout11341/X (sg13g2_buf_2)

Roots now drive their branches through one more trunk level where they have
more than eight, and every trunk net is dont_touch.

2 Routing
---------

The first global route left 2,188 tracks of overflow along the east edge of
the adc region (136% at 835 by 446 um). The region held the adc registers
but not their logic, which the placer drew east of the edge, so the wires
crossed it back and forth on Metal3. The fan-in logic of the adc registers
now joins the region, and 200 tracks are left, in the channel of the 64x64
stack (126% at 1,411 by 734 um). Detailed routing first stopped on 73 SRAM
pins without access (DRT-0073): where a TopMetal1 strap crosses the rail
under a macro's pin edge, its via stack stood 0.3 um below the Metal2 pins.
The grid stage now clears those stacks within 2 um of every SRAM pin edge,
and detailed routing ends with no violation.

3 Sign-off on the first layout
------------------------------

``signoff run --only slack,electrical`` on the first layout found three
faults::

  fail output_hold/shift/slow_1p08V_125C: -0.39864 ns (at least 0), u_regs.s_axi_wready$_DFF_PP0_/Q to s_axi_wready; 41 of 86 endpoints miss
  fail slew/func/slow_1p08V_125C: 2 pins over; worst _50619_/A1 2.527 ns (at most 2.507)
  fail port_buffers: 107 ports meet logic with no buffer or pad between

In shift mode every output is timed against the mean scan_clk arrival of all
registers, and the cfg domain is clocked 1.1 ns before that mean. The layout
stages time func and shift together and did not see it, so the ECO now runs
a pass for each mode with that mode's constraints alone, and the shift pass
pads those outputs. The slew miss came from sign-off's maximum RC, 11% over
the flow's extraction, so every repair keeps 10% of each slew and load limit
in hand. Detailed placement now puts a buffer on every port.

4 Results
---------

The figures of the two flow runs are listed below, at the slow corner unless
stated otherwise.

====================================  ==================  ==================
Figure                                First run           Second run
====================================  ==================  ==================
Global route overflow (tracks)        2,188               200
Detailed route violations             0                   0
Setup WNS, func, routed               +0.315 ns           +0.931 ns
Hold WNS after the ECO, all modes     +0.104 ns (func)    +0.067 ns
Sign-off setup slack                  +0.164 ns           passed (63 items)
Sign-off hold slack                   -0.399 ns           passed
Skew core / adc / cfg                 0.41 / 0.28 / 0.04  0.37 / 0.23 / 0.04
Insertion core, func                  2.50 ns             2.44 ns
Insertion core, shift                 2.66 ns             2.65 ns
Insertion core, capture               2.82 ns             2.76 ns
Utilization                           not recorded        51.0%
====================================  ==================  ==================

5 Whole sign-off
----------------

``make signoff`` rebuilt the second run from synthesis in 4 min 20 s and ran
the whole sign-off on it. The checks that ended are listed below.

==================  =======  ==================================================
Check               Result   Figure or cause
==================  =======  ==================================================
slack               pass     63 of 63 items, every mode and corner
electrical          pass     28 of 28 items, ports buffered
equiv               pass     6 of 6 items against the synthesized netlist
crossings           pass     14 of 14 items
routing             pass     router's checker, opens, shorts, inside the die
lvs                 pass     GDS against the database
rtl                 pass     final netlist against the RTL
structure, size     pass     7 and 2 items
placement, macros   pass     3 and 23 items
grid, antenna       pass     7 and 1 items
parasitics          pass     3 of 3 items
corners, sdc        pass     15 items, sdc
exceptions          pass     3 of 3 items
constrained         pass     26 of 26 items
clocks              fail     22 of 27 items, see below
design              fail     model/rxfe_model.py missing, no bench in design.json
bench, gatesim      error    no bench top and files in design.json
coverage, mutants   error    no bench top and files in design.json
power, ir           error    no workload without the bench
==================  =======  ==================================================

The clocks check failed on two counts::

  fail slew/func/typ_1p20V_25C: 215.9 ps (at most 150), u_raw_fifo.store[6][8]$_DFFE_PP_/CLK; 144 of 8480 pins over
  fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.1589 ns (at most 1.2), u_occ_adc.pulses_left[0]$_DFFE_PN0P_/CLK at 0.2577, mean 2.417; 606 of 2203 port registers over

Every slow clock pin is in the adc domain, behind sg13g2_buf_4 leaves of five
to eight loads, because the tree builder aims at a slower edge on the 20 ns
clock. In shift the cfg domain, whose controller stands next to the scan_clk
pin, is clocked 1.27 ns before the mean of all port registers, and the
controllers' own flops, clocked from the clock pins, 2.16 ns before it.

6 Fixes after the sign-off
--------------------------

The controllers' own flops are now listed under ``[[timing.offset]]``, and
the ECO's shift pass measures each domain's mean scan_clk arrival and puts
trunk buffers at the scan inputs of the early controllers (13 at the cfg mux
and 6 at the adc controller). The leaves are built with ``-max_slew 0.12``
(ns, slow corner). Runs of ``signoff run --only`` on the rebuilt layout gave
the results below.

==================================  ======================================
Check                               Result on the rebuilt layout
==================================  ======================================
clocks, port_skew                   pass in every mode and corner
clocks, slew at typical             fail, 221 ps on 112 adc clock pins
slack                               pass, 63 of 63 items
electrical, slew                    fail on 2 pins, 2.516 against 2.507 ns
==================================  ======================================

The clock pins that stay slow are all behind sg13g2_buf_4 leaves of seven to
eight loads in the adc region, which is full since its logic joined it: the
tree builder aims at 120 ps only "where the rows have room". The slew miss
of the electrical check comes from sign-off's extraction at maximum RC,
which reads about 11% above the flow's own, so every repair now keeps 20% of
each limit in hand. On a third layout, built with that margin as well, the
ECO passes then start from every slew and load within 20% of its limit, and
``--only slack,electrical`` passed both (63 and 28 items, setup +0.652 ns,
hold +0.113 ns). The deeper leaves and the scan balance cost insertion, as
listed below.

===================================  ==================  ==================
Insertion, slow corner               Whole sign-off      Third layout
===================================  ==================  ==================
core, func                           2.44 ns             2.55 ns
core, shift                          2.65 ns             2.72 ns
core, capture                        2.76 ns             2.88 ns
adc, shift                           2.09 ns             2.79 ns
Skew core / adc / cfg                0.37 / 0.23 / 0.04  0.38 / 0.29 / 0.10
===================================  ==================  ==================

7 Open items
------------

The insertion target is missed in capture (2.76 ns in the whole sign-off)
and, on the third layout, also in shift, where the scan balance raises the
adc domain to the core's mean. The gate and scan mux of the core
controller add 0.32 ns in capture, and the latest sinks are in the 64x64
stack, whose channel registers are reached round the macros. A tap in the
stack channels was tried and was slower, because its tree has to cross the
lower macros too. Fewer trunk levels and a shallower leaf tree at the stack
are the next steps. The slow adc clock pins need larger leaf buffers, sized
up after the tree, or room for them in the adc region.

The drc check and the checks after it (levels, goals, faults, record) had
not ended when this record was written. The bench, coverage, mutants, power
and IR-drop checks could not run without a bench in design.json. The SPEF
files of the hand-off come from the flow's one set of extraction rules, so
the slow and fast files hold the same parasitics.

8 Checks run apart
------------------

The whole run ended in its drc check when the session that started it
stopped, and no verdict was written. Once design.json named the bench,
the checks that need it were run apart with ``signoff run --only`` on the
same layout and RTL. Their results are listed below.

==================  =======  ==================================================
Check               Result   Figure or cause
==================  =======  ==================================================
design, bench       pass     11 runs, baseband_msps 1.5625, fft_msps 25,
                             retune_adc_cycles 7
coverage            pass     lines and branches at the bars
gatesim             pass     every run on both netlists, after the axi run
                             stopped judging the AXI rules in test mode
power               pass     78.7 mW from the workload run
ir                  pass     0.40% (4.8 mV) static drop on each rail
mutants             fail     22 of 30 caught over all modules (at least 26);
                             control bar met
drc                 open     rerun on its own, no result when this was written
==================  =======  ==================================================

The mutant check fails on bits of the spectrum path (FFT twiddle product
and ROM, half-band lines and output, detector reciprocal table and quiet
count) and on the raw FIFO's read-pointer synchronizer. The bench judges
band decisions, sync strobes and baseband samples but no spectrum value,
and one LSB in a bin changes no decision::

  fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent, 1 set aside)
  note: survivor 5 (all): rtl/rxfe_halfband.sv:252: u_halfband.out_q[2] stuck at 0
