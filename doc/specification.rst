.. ============================================================================
.. specification.rst : receive front end block specification
.. ============================================================================

=============================
Sheetflood-RXFE Specification
=============================

.. sectnum::
   :depth: 3

Design
======

Sheetflood-RXFE is the receive synchronization front end of a multi-band
power-line carrier modem. It takes 12-bit real samples at 50 MS/s, finds
which of eight 1.25 MHz bands carries a preamble, tunes one receive chain to
that band and delivers complex baseband at 1.5625 MS/s to the OFDM
demodulator, together with the band index and a symbol sync strobe.

Three parts of the function follow "Implementation of a Multi-frequency
Synchronization System Based on Dynamic Band Detection": the band-detection
statistic (section 3.2), the normalized preamble metric (section 3.1.2) and
the search, hold and sync state machine (section 3.3).

The block is hardened flat as one level in IHP SG13G2 and is handed to chip
integration as a hard macro. It contains about 43,000 standard-cell
instances at ``FFT_WIDTH`` = 10 (45,188 after synthesis in the run "FFT_WIDTH
10, first row" and 43,124 in release 1.1), where the plan estimated about
32,000, and eight single-port
SRAM macros. The main clock (``core_clk``) runs at 100 MHz.

This specification describes release 1.1, a power recovery of release 1.0
(commit 650cb36). Release 1.1 keeps the function, the latencies at every
port, the register map, the outline, the pins and the macro placement of
release 1.0, and rebuilds the registers that hold samples as storage
written once per sample behind clock gates (section Clock Gating). Its RTL
last changed in commit b179be0. The RTL of release 1.0 was frozen at
commit 884a4c7; release 1.1 reopened it for the power goal and for the
findings of the release 1.0 review, and it is frozen again. A later change
needs its reason from a report, the design review or a failing test, and
is made as an ECO.

Release 1.2 (commit 048e1e0) adds the register BAND_MASK as a functional
ECO on the release 1.1 layout. Each of its eight bits enables one band. A
disabled band is left out of the detector's decision and is not tuned to
by a retune (see Band Sums and Decision, and Band and Retune). BAND_MASK
resets to 0xFF, at which the block behaves exactly as release 1.1 except
that a read of 0x028 returns the register.

The eight bands are centred at f_c = 2.625 + 1.25 c MHz (c = 0 to 7). The
spectrum path shifts the input by -12.5 MHz, so band c lies near natural FFT
bin 619.52 + 51.2 c. The bin range and NCO word of each band are registers,
and their reset values are listed in the Register File section.

Data Flow
=========

The spectrum path and the receive chain both start from the ADC samples.
The spectrum path decides the band once per window of 2,048 ADC samples
(1,024 complex points). The receive chain sees the same samples later,
through the delay buffer, so the decision is in place when its window
reaches the mixer. The sync control retunes the NCO on a timeout to the
latest decision if BAND_MASK enables its band, searches for the preamble in
the correlator output, and stops the FFT and detector clocks while it holds
a band.

The units are listed below in data-flow order. Each is one module, and the
SRAM column names the macros that the unit owns.

======================  ===============================  ===========  ==========================================================  ========================
Unit                    Module (instance)                Clock        Function                                                    SRAM
======================  ===============================  ===========  ==========================================================  ========================
ADC capture             ``rxfe_adc_in``                  adc          registers ``adc_data`` every adc cycle
Delay buffer            ``rxfe_delay``                   adc          packs five samples per word, delay programmable in words    1024x64
Raw sample crossing     ``rxfe_async_fifo`` (raw)        adc to core  raw 12-bit samples into the core domain
Half-band               ``rxfe_halfband``                core         quarter-rate shift, real 50 MS/s to complex 25 MS/s
FFT                     ``rxfe_fft``                     fft          1,024-point radix-2^2 single-path delay feedback            512x32, 256x32, 2x 64x64
Band detector           ``rxfe_detector``                fft          bin power, window average, noise table, band sums, arg max  2x 1024x32
NCO                     ``rxfe_nco``                     adc          32-bit phase accumulator, quarter-wave table
Mixer                   ``rxfe_mixer``                   adc          real sample times complex oscillator
CIC                     ``rxfe_cic``                     adc          order 3, decimate by 8
Baseband crossing       ``rxfe_async_fifo`` (bb)         adc to core  CIC output into the core domain
FIR stages              ``rxfe_fir_decim`` (fir1, fir2)  core         24 taps then 8 taps, each decimating by 2
Correlator              ``rxfe_correlator``              core         preamble correlation, energy, threshold, fine peak search   64x64
Sync control            ``rxfe_sync_ctrl``               core         search, hold and sync states, timeout, retune, FFT gate
Retune crossing         ``rxfe_retune_sync``             core to adc  NCO word on a toggle handshake of its own
Configuration crossing  ``rxfe_config_sync``             core to adc  delay setting on a second toggle handshake
Register file           ``rxfe_regs``                    cfg          AXI4-Lite slave, configuration and status registers
Clock controllers       ``rxfe_occ`` (2), clock mux      core, adc    at-speed capture pulses and shift clock
Wrappers                ``rxfe_sram_sp`` and others      all          SRAMs, clock gates, synchronizers, reset synchronizers
======================  ===============================  ===========  ==========================================================  ========================

The fft clock is ``core_clk`` through one clock gate, whose enable comes from
the sync control. ``demod_band`` is the sync control's band register, and it
changes on the core edge at which a timeout is recorded. The retune word is
that band's NCO word from the register file, which the retune crossing
registers on the next core edge.

Number Formats
==============

Signed values are two's complement throughout. The formats at the unit
boundaries are listed below, and each unit section gives its own rounding
and internal widths.

========================  ================  ===========================================  =====================
Signal                    Width             Format                                       Rate
========================  ================  ===========================================  =====================
ADC sample                12                signed                                       50 MS/s
Half-band output          2x ``FFT_WIDTH``  signed I and Q                               25 MS/s
FFT bin                   2x ``FFT_WIDTH``  signed I and Q, natural bin index 0 to 1023  one per 4 core cycles
NCO word                  32                unsigned, f / 50 MHz x 2^32                  per retune
NCO phase                 32                accumulator, table phase is bits 31:22       50 MS/s
Oscillator                2x 14             signed, full scale 8191                      50 MS/s
Mixer output              2x 16             signed, product shifted right by 10          50 MS/s
CIC output                2x 16             signed, 25-bit wrapping integrators          6.25 MS/s
FIR coefficient           14 and 15         signed, sum shifted right by 15              fixed
FIR output                2x 16             signed, saturated                            3.125 and 1.5625 MS/s
``demod_i``, ``demod_q``  2x 16             signed                                       1.5625 MS/s
========================  ================  ===========================================  =====================

Cycle Budgets
=============

Every stage runs at a fixed rate, so the budgets below are counted in clock
cycles and hold at every ``FFT_WIDTH``.

Sample Rates
------------

Every rate in the block is a whole number of core cycles. The rates are
listed below.

===========================  ===========  ======================
Point                        Rate (MS/s)  Core cycles per sample
===========================  ===========  ======================
ADC capture, raw crossing    50           2
Half-band output, FFT input  25           4
CIC output                   6.25         16
FIR1 output                  3.125        32
FIR2 output, correlator      1.5625       64
===========================  ===========  ======================

The FFT takes one complex sample every 4 core cycles, so a window of 1,024
points lasts 4,096 core cycles (40.96 us) and its output takes the same time
to stream out.

SRAM Slots
----------

Every SRAM is single-port, and a read returns its data two cycles after the
request (see SRAM Read Timing). Each memory fits its accesses into a slot,
as the following table shows.

=====================  ==================  ====================================================
Memory                 Slot                Accesses in the slot
=====================  ==================  ====================================================
Delay buffer           5 adc cycles        one write of five new samples, one read of five delayed samples
FFT 512 and 256 lines  4 core cycles       one read and one write at the same address
FFT 128 line           8 core cycles       one read and one write of a word of two samples
FFT 64 line            4 core cycles       one read and one write
Power, noise tables    4 core cycles/bin   read-modify-write of one bin
Correlator history     64 core cycles      63 reads of older samples, one write of the newest
=====================  ==================  ====================================================

The correlator takes the newest sample from its input register, so 63 reads
and one write fill its 64-cycle slot exactly.

Multipliers
-----------

The multiplier count of each unit follows from the products due in the
cycles between two of its outputs. The counts are listed below, with W for
``FFT_WIDTH``.

=========================  ============================  ======================  ================================
Unit                       Products per output           Core cycles per output  Multipliers
=========================  ============================  ======================  ================================
Half-band                  8 odd-lag taps, and tap 8 by  4                       two
                           shifts and adds
FFT twiddle, pairs 1 to 4  4 real products per sample    4                       one real multiplier per pair
Detector                   I^2 and Q^2, then one         4                       one W x W and one 16 x 16
                           normalization
FIR1                       24 I and 24 Q                 32                      one I and one Q, sharing the
                                                                                 coefficient
FIR2                       8 I and 8 Q                   64                      one I and one Q, sharing the
                                                                                 coefficient
Correlator                 64 complex                    64                      three for the complex product,
                           multiply-accumulates                                  one for energy and metric
=========================  ============================  ======================  ================================

FIR1 cannot be served by a single real multiplier, because 48 products are
due every 32 core cycles. With one I and one Q multiplier each is busy for
24 of the 32 cycles.

The correlator gets exactly 64 core cycles per decimated sample
(100 MHz / 1.5625 MS/s) and the preamble is 64 samples long, so it runs one
complex multiply-accumulate every cycle. Its fine peak search is
time-shared over the same slot.

Retune Budget
-------------

The specification allows 12 adc cycles from the core edge that records a
timeout to the first mixer product on the new NCO word. This keeps the mixer
on the new band within half a decimated sample, which lasts 32 adc cycles.
The steps are listed below in adc cycles, as planned and as designed in the
clocking and ADC chain sections. The longer designed figure applies when a
first synchronizer stage resolves late.

======================================================  =======  ==================
Step                                                    Planned  Designed
======================================================  =======  ==================
Register the word and flip the toggle (one core cycle)  0.5      0.5
Synchronize the toggle and load the increment           4        2 to 3, or 4
Accumulate                                              1        1
Quarter-wave table                                      2        1
Mixer input register                                    1        0
Product register                                        1        1
Total                                                   9.5      5.5 to 6.5, or 7.5
Margin                                                  2.5      4.5 at least
======================================================  =======  ==================

The design spends less than the plan because the table takes one stage and
the mixer multiplies straight from the NCO registers. The bench measures
every retune and reports the worst as ``retune_adc_cycles``.

The retune crossing has a handshake of its own and is the only path to the
NCO, so a delay transfer in flight never holds back a retune. Timeouts are
at least 64 core cycles apart and a round trip of the handshake takes at
most 11 core cycles, so the retune channel is idle at every timeout.

Sizes and Margins
=================

Outline
-------

Utilization is counted as standard cells and macros over the core area on
the routed design, with a target of 52% at an aspect ratio of 4:1. The SRAM
area comes from the LEF sizes of the five macro kinds, listed below.

=========  ==================================  =====  =================  ===========
Macro      Use                                 Count  Size (um)          Area (mm^2)
=========  ==================================  =====  =================  ===========
1024x64    delay buffer                        1      784.48 x 336.46    0.264
1024x32    power table, noise table            2      416.64 x 336.46    0.280
512x32     FFT 512 line                        1      416.64 x 191.34    0.080
256x32     FFT 256 line                        1      416.64 x 118.78    0.049
64x64      FFT 128 and 64 lines, correlator    3      784.48 x 64.36     0.151
Total                                          8                         0.825
=========  ==================================  =====  =================  ===========

The plan estimated about 0.55 mm^2 of standard cells after scan insertion
and repair, which gave a core of (0.55 + 0.825) / 0.52 = 2.64 mm^2 and a
first outline of 3,250 by 810 um. The measured cell area is much larger (see
Sizing), and would have filled the first outline to about 70%. The strip was
therefore lengthened, which is the plan's own fallback, and the outline is
derived again below from the measured cells.

Placement gave 927,262 um^2 of cells in the run "Spread columns, regions"
and the routed design 972,999 um^2 in the run "First full pass", so about
0.93 to 0.97 mm^2 of cells remain after scan insertion and repair. The core
area is then (0.93 to 0.97 + 0.825) / 0.52 = 3.38 to 3.45 mm^2, about
3.4 mm^2, which is about 3,700 by 925 um at 4:1. The die was rounded up to
3,840 by 960 um (4.0:1), whose rows give a core of 3,830.4 by 941.2 um
(3.61 mm^2).

The routed design of the run "Regions, gated root" holds 990,570 um^2 of
standard cells (the cells that the flow fixes in place included, fill cells
excluded) and 824,987 um^2 of SRAM, 50.4% of that core. At 52% and 4:1,
with the same core margins of 4.8 um at the sides and 7.56 um at the top
and bottom, these give a die of 3,779.6 by 944.9 um (3,571,328 um^2).

The die is now 3,764.64 by 941.22 um, the outline nearest that figure on
the site grid (0.48 um) and with an odd number of rows (245). With an even
number, as at 3,780 by 945 um, the Metal1 rail below the macro row is the
supply net that no TopMetal1 strap crosses in the channel east of the
delay buffer, and that rail piece is cut off from the grid. Every SRAM
stands 0.5 um above a row boundary with a VDD rail, because the SRAMs'
NWell reaches 0.225 um below their outline and would stand too close to
the substrate ties under a VSS rail. The routed design of the run "Macros
on VDD rails" and the outline that 52% and 4:1 give for its cells are
listed below.

======================  =====================  ===================  ===========
Outline                 Die (um)               Die area (um^2)      Utilization
======================  =====================  ===================  ===========
52% at 4:1, computed    3,772.6 by 943.2       3,558,164            52.0%
As built                3,764.64 by 941.22     3,543,354            52.2%
======================  =====================  ===================  ===========

The computed outline, 3,558,164 um^2 of die, is the goal for the die area
that is frozen with the RTL. The die as built is 0.4% smaller.

SRAM Read Timing
----------------

The slow-corner clock-to-output of the 1024-word macros is 7.3 ns against a
10 ns cycle. The smaller kinds are faster (about 6.4 ns for 512x32 and
5.2 ns for 256x32 and 64x64), but every read uses the same scheme. Each read
data pin goes straight into a register placed at the macro's pins, and only
that register's output feeds logic, so every SRAM read takes two cycles. The
read-data pin may drive at most 0.064 pF, which also keeps the register
close to the pins. The budget of a read into its register is derived below
for the slowest macro, with every item after the period taken from it.

=====================================================  ==========
Item                                                   Time (ns)
=====================================================  ==========
Core clock period                                      10.0
Macro clock-to-output, 1024 words, slow corner         7.3
5% OCV on that arc                                     0.4
Setup uncertainty                                      0.3
Register setup with the macro's output slew            0.4
Clock arrival difference and wire, allowance           0.5
Remaining (estimate)                                   1.1
=====================================================  ==========

Delay Buffer
------------

The delay buffer must hold the samples of a window until the detector has
decided on it. The latencies from the unit sections add up as follows,
counted from the first sample of a window leaving the ADC capture register.

==================================  ===========
Step                                Core cycles
==================================  ===========
Raw sample crossing, up to          4
Half-band, to the FFT input         12
FFT, to the last bin of the window  8,216
Detector, to the decision           13
Total                               8,245
==================================  ===========

The decision therefore comes 82.45 us, or about 4,123 samples, after the
window's first sample. The delay buffer delays a sample by 5 (W + 1)
samples for a setting of W words, and the DELAY register resets to 830
words, a delay of 4,155 samples (83.1 us). This leaves about 32 samples
(0.65 us) of margin. The buffer holds 1,024 words, so the delay can grow by
another 194 words (19.4 us) if a longer pipeline needs it.

Clock Insertion
---------------

The specification allows an insertion delay of 2.7 ns from the block clock
pin through the clock controller to every sink, SRAM clock pins included,
and a skew of 0.6 ns within each domain. The core clock enters at the west
edge and must reach the noise table near the east end. The SRAM row blocks
Metal1 to Metal4 beneath the tree. The plan's estimates for the core clock
trunk are listed below.

=============================================  ====================  ===========
Trunk                                          Insertion (estimate)  Against 2.7 ns
=============================================  ====================  ===========
Metal3                                         2.79 ns               0.09 ns over
Metal5, non-default width and spacing          about 2.35 ns         0.35 ns left
=============================================  ====================  ===========

The trunks are therefore built of sg13g2_buf_16 at steps of at most
1,250 um on Metal4 and Metal5, at twice the default width and spacing. They
run from each clock pin to its controller, and from each controller and
each clock gate to taps at the centroids of 400 um bands of sinks, each
band's trunk as long as its own distance asks. A gate whose sinks lie in
one band drives a single chain to it, and where that band lies within
200 um of the gate, the buffer beside the gate is the tap. Under each tap
the tree builder makes the leaf tree, with at most eight loads per buffer,
a skew bound of 0.2 ns and a slew bound of 0.12 ns. The taps are then
balanced by further trunk buffers at the early ones, up to 0.1 ns ahead of
the domain's latest tap, which global routes place later than extraction
does. Trunk delays are judged on global routes, because placement
parasitics priced a 1,000 um Metal5 step at 0.42 ns where global routes
gave 0.15 ns ("First full pass"). Every SRAM clock pin is moved onto a leaf
of its own branch, because the tree builder otherwise gave the SRAMs a
shallow tree 0.7 ns ahead of their registers.

On its way the functional clock crosses one clock gate and one mux in the
controller and at most one more clock gate. Every such gate stands beside
its controller and takes its clock from the controller's output, ahead of
the root buffer. The controller's mux drives the root buffer, the FFT and
detector gate, whose branches span the strip, and the gate with the most
sinks. The other gates hang two sg13g2_buf_8 feed buffers below it, eight
gates to a feed and eight feeds to a common feed, so that the mux stays
lightly loaded and every fed gate sits at the same depth. The
gates' test enables are loads of the planned ``scan_en`` tree (see Test).
Each controller is placed at the centroid of the clock pins behind it. The
core controller stands near x = 2,007 um, between the west ``core_clk`` pin
and the east ``scan_clk`` pin, so the shift clock has a trunk of about the
same length. The adc controller stands near x = 471 um and the cfg clock
mux near x = 3,653 um, beside the register file. The adc and register file
regions are inclusive, and every tree and repair buffer that stands in one
joins it, so that no leaf is legalized away from its registers.

The figures measured at the slow corner by the clock report are listed
below, for release 1.0 in the run "Regions, gated root", for release 1.1,
with 116 gates, in the run "Release 1.1 layout", and for release 1.2 on the
ECO layout of ``make signoff`` on commit 048e1e0.

==========================  ===========  ===========  ===========  ==========
Figure                      Release 1.0  Release 1.1  Release 1.2  Limit
==========================  ===========  ===========  ===========  ==========
Core insertion, func        2.26 ns      2.27 ns      2.27 ns      2.7 ns
Core insertion, shift       2.47 ns      2.47 ns      2.47 ns      2.7 ns
Core insertion, capture     2.58 ns      2.63 ns      2.63 ns      2.7 ns
adc insertion, shift        2.47 ns      2.49 ns      2.49 ns      2.7 ns
cfg insertion, shift        n/a          2.41 ns      2.42 ns      2.7 ns
Skew, core                  0.26 ns      0.30 ns      0.30 ns      0.6 ns
Skew, adc                   0.24 ns      0.34 ns      0.34 ns      0.6 ns
Skew, cfg                   0.11 ns      0.22 ns      0.22 ns      0.6 ns
==========================  ===========  ===========  ===========  ==========

The functional core insertion is 0.09 ns below the plan's estimate for a
Metal5 trunk. In capture the controller's gate and scan mux add 0.36 ns,
which leaves 0.07 ns to the limit in release 1.1. The fed gates, two feed
buffers below the controller, hold the latest taps of the core domain, and
the balance brings the rest up to them. These figures include the 5% late
derate.

Clock Gating
------------

Release 1.1 cuts the block's power at the workload from 73.7 mW to a goal
of at most 59.0 mW. In release 1.0 every register was clocked on every
core edge, and most of the power went into the clock pins of registers
whose data move at 25 MS/s or slower. The power table of release 1.0 is in
the run record "Power of Release 1.0". The registers that hold samples are
therefore rebuilt as storage that is written once per sample, and every
bank whose enable is open on a small share of the edges is clocked through
a clock gate of its own. The 113 bank gates are listed below by unit, with
the share of core edges on which they open in the workload run.

==================  =====  ======================================  ==========================================  =========
Unit                Gates  Banks                                   Gate enable                                 Open
==================  =====  ======================================  ==========================================  =========
FFT stages 1 to 10  10     lines of stages 5 to 10 as sample       the stage's butterfly cycle, one core       1/4
                           words, stage outputs, SRAM write        cycle in four in both halves of a block,
                           words, the held word of stage 3         while the FFT gate is open
FFT input           1      input sample                            the take cycle, FFT gate open               1/4
FFT twiddles        12     first product, real and imaginary       their multiply steps, FFT gate open         1/2, 1/4
                           parts, three per twiddle
FIR1, FIR2          16     sample words, twelve and four of 64     the insert of a pair at the word that the   1/384,
                           bits, each written once in place        write pointer names                         1/256
FIR1, FIR2          8      pair, product, accumulator and output   input valid, multiply step, product valid,  1/64 to
                           registers                               output due (or reset low)                   3/4
Half-band           2      odd and even lines of whole samples     the take of an odd or even sample (or       1/4
                                                                   reset low)
Detector            7      tag words, operand, power and noise     the steps that read them, FFT gate open     1/75 to
                           words, factors, product                                                             1/4
Band sums           10     one word per band, the held bin and     a bin of that band, a decision, FFT gate    1/100 or
                           the best key                            open                                        less
Correlator          11     input, operands, product, write word,   the slot steps that load them               1/64 to
                           energy, scale, metric, power,                                                       1/6
                           balance, best window, output
Register file       18     control registers, each band range      a write to them, a read                     1/4 or
                           and NCO word, read data                                                             less
FIFOs               14     each storage word, the read side        a push to that word, a load                 1/32 to
                                                                                                               1/2
CIC, retune word    4      each decimation phase, the held word    the phase's sample, the launch              1/8 or
                                                                                                               less
==================  =====  ======================================  ==========================================  =========

A ring that turned every core cycle is replaced by words that keep their
place and a read pointer that turns in its place, so every output leaves the
unit on the same cycle as in release 1.0. The testbench of release 1.0 is
locked and checks every latency, so no unit's timing at its ports moves.
An SRAM is selected only on a cycle with an access.

Every gate is an instance of ``rxfe_clock_gate`` (the kit's
``sg13g2_slgcp_1``) named ``u_bank_gate`` within its unit, and takes the
root clock of its domain behind the clock controller, so it stands at the
same depth as the FFT and detector gate and no register sees two gates.
The FFT line gates fold the FFT gate's enable into their own. The gate's
test enable is ``scan_en``, so every gate is open in shift and every scan
chain shifts through its banks. In capture ``scan_en`` is low, and each gate
follows its functional enable, which the capture pulses then test. The
enable of each gate comes from a register of its own domain and has at least
half a period before the gate's latch closes, so gating setup and hold are
timed by the layout tool and by sign-off like any other path.

Every gate stands beside its domain's controller, as the FFT and detector
gate does, and roots a branch of its own. The trunk from the gate to its
registers then toggles only while the gate is open, where a gate placed by
its registers would need a trunk that toggles on every edge. Gates and
their branches are balanced against the rest of the domain, so the skew
limit of 0.6 ns and the insertion limit of 2.7 ns still hold in every mode.
The measured figures are given in the Clock Insertion section.

Floorplan
=========

The block is a strip between the transmit path to the north, which has no
pins, and the demodulator to the south. The SRAMs stand in a row along the
north edge in data-flow order from west to east, with their pins facing
south towards the logic. Their columns as placed are given below, in x from
the core's west edge.

=================  =================================================  ============================================
x (um)             Macros                                             Logic below or beside them
=================  =================================================  ============================================
0 to 784           1024x64 delay buffer                               ADC capture, delay buffer, NCO, mixer, CIC
860 to 1,277       512x32 above 256x32                                half-band, FFT stages 1 and 2
1,400 to 2,184     three 64x64 stacked: FFT 128 line, FFT 64 line,    FFT stages 3 and 4, FIRs, correlator,
                   correlator history                                 sync control
2,184 to 2,660     none                                               FFT stages 5 to 10
2,660 to 3,077     1024x32 power table                                detector
3,120 to 3,537     1024x32 noise table                                detector
3,557 to 3,755     none                                               register file, cfg clock mux
=================  =================================================  ============================================

The columns are spread over the strip so that each stands above the logic
of its unit. With the plan's packed row, which ended at x = 2,990 um, the
placer drew the adc logic east towards the AXI4-Lite pins (the NCO at
x = 2,572 um in the run "FFT_WIDTH 10, first row"), and the adc clock tree
would have spanned the strip. The gap between the 64x64 stack and the power
table takes FFT stages 5 to 10, whose delay lines are flops.

Two inclusive regions hold logic near its pins and clock controller. The
west region, from the core's west edge to the second column (x below
840 um), holds the adc domain, its clock controller and the logic that
feeds the adc registers. That logic must be inside too, because with the
registers alone in the region the wires crossing its east edge overflowed
Metal3. The east region, from x = 3,561 um to the core's east edge, holds
the register file and the cfg clock mux next to the AXI4-Lite pins.

The macros stand against the north edge of the core. The 1024-word macros
reach 340 um down from it and the 512x32 and 256x32 column 355 um, which
leaves a band of about 586 um along the south edge for the logic.

Channels between columns are at least 40 um wide. Rows stop 20 um from the
side of every macro, and hard placement blockages of the same width stand
along every column side, so no cell enters a channel. Soft blockages were
tried first and did not hold, because detailed placement and repair filled
them with cells. The channels inside the 64x64 stack are left open. The read
registers of each upper macro are placed by script in two rows along its pin
edge, because a route round the lower macros to the logic band would exceed
the 0.064 pF output limit. The address, data and enable drivers of the upper
macros use the same rows, because their inputs allow 0.6 ns of slew and the
only way round the lower macros is through the column channels.

The pins are placed by interface, as listed below. West and east spans are
measured from the south edge and the south span from the west edge of the
die.

=====  ========================================================  =====  ==============
Edge   Interface                                                 Pins   Span (um)
=====  ========================================================  =====  ==============
West   ADC, reset pins of core and adc, three functional clocks  17     40 to 560
South  demodulator, below the correlator column                  38     1,420 to 2,170
East   AXI4-Lite, cfg reset, scan and clock controller pins      128    20 to 940
North  none                                                      0
=====  ========================================================  =====  ==============

The east edge has an average pitch of 7.2 um. The Sheetflood-RXFE
Interface document lists every pin with its budget.

Signals are routed on Metal2 to Metal5, and Metal1 is left to the cell pins
and rails, within the specification's Metal1 to Metal5. The power grid uses
the layers listed below.

==========  ===========  =================================================================
Layer       Direction    Use
==========  ===========  =================================================================
Metal1      horizontal   standard-cell rails
Metal5      horizontal   straps over the rows, and across each SRAM to its Metal4 supply pins
TopMetal1   vertical     straps, which are the block's supply pins
TopMetal2   none         left to the chip
==========  ===========  =================================================================

Where a TopMetal1 strap crosses a rail within 2 um of an SRAM pin edge, the
via stack between them is left out, because it blocked access to the
macro's Metal2 pins.

The specification's limit on static drop is 3% on each of VDD and VSS,
measured from the TopMetal1 pins.

.. include:: spec/adc_chain.rst

.. include:: spec/halfband.rst

.. include:: spec/fft.rst

.. include:: spec/detector.rst

.. include:: spec/baseband.rst

.. include:: spec/registers.rst

.. include:: spec/clocking.rst

Resets
======

Each domain has its own active-low reset pin (``core_rst_n``, ``adc_rst_n``
and ``cfg_rst_n``), and a reset of one domain leaves the others running.
Every domain reset is asserted and released synchronously to its own clock
through a two-stage reset synchronizer, so the flops' clear pins see a
reset that changes only on a clock edge of their domain and static timing
covers every path it starts. In test mode one kit mux cell after each
synchronizer passes the reset pin straight through, so the tester holds
the resets. A reset therefore takes effect only while its
clock runs. The edges at which a domain enters and leaves reset and the
minimum low time of each pin are given in the clocking section.

Each FIFO and handshake between the adc and core domains is cleared on both
sides when either reset is asserted, using a synchronized copy of the other
side's reset. The half-band decimator is cleared with the core side, and
the FFT and the detector are held in restart with it, so no window is
formed while the adc side is in reset. Once both sides are out
of reset, the core resends the delay setting on the configuration handshake
and the current band's NCO word on the retune handshake. The adc settings
are therefore restored a fixed number of cycles after the later release,
whichever domain was reset.

What each port does while one reset is asserted alone is given below.

================  ==================================  ==================================  ==================================
Port              adc_rst_n low                       core_rst_n low                      cfg_rst_n low
================  ==================================  ==================================  ==================================
adc_data          ignored                             captured and delayed, with the NCO  used, with the delay returning to
                                                      word at 0 and the delay at 830      830 words if DELAY held another
                                                      words                               value
demod_valid       low, because the core side of both  low                                 as usual
                  FIFOs reads empty
demod_i, demod_q  not valid                           not valid                           as usual
demod_sync        low                                 low                                 no new strobe, because RUN = 0
                                                                                          holds the sync control in search
demod_band        holds, because no decimated sample  0                                   holds, because RUN = 0 stops
                  arrives to count a timeout                                              retunes
demod_quiet       sampled, but no window is formed,   ignored                             used as usual
                  because the FFT is held in restart
AXI4-Lite         as usual, and STATUS shows the      as usual, and STATUS shows the      no READY raised, BVALID and RVALID
                  core's current state                core's reset values                 low
================  ==================================  ==================================  ==================================

What each port does after that reset ends is given below. The exact edges
are given in the Resets section of the Sheetflood-RXFE Interface document.

=============================  ==================================  =================================  =================================
Port                           adc_rst_n released                  core_rst_n released                cfg_rst_n released
=============================  ==================================  =================================  =================================
adc_data                       the sample on the first adc edge    used as usual                      used as usual
                               after release is the first one
                               used
demod_valid, demod_i, demod_q  resume after the chain latency,     resume after the chain latency     as usual
                               with zero samples from the delay
                               buffer until DELAY words have been
                               written
demod_sync                     as usual                            low until a preamble is found      low until RUN is written to 1 and
                                                                   after a band decision              a preamble is found
demod_band                     holds, and that band's NCO word     0 until the first timeout after a  as usual once RUN is 1
                               and the delay are resent, with the  decision, and band 0's NCO word
                               NCO phase starting at 0. The first  and the delay are resent
                               decision comes from the second
                               window of samples after release
demod_quiet                    as usual                            sampled from the first core edge   as usual
                                                                   after release
AXI4-Lite                      as usual                            as usual                           a request in the first cfg cycle
                                                                                                      after release is taken, and every
                                                                                                      register holds its reset value
=============================  ==================================  =================================  =================================

After a core reset the detector has no noise table, so no band is decided
until a quiet slot has produced one. After a cfg reset RUN is 0, and the
sync control idles in search with the FFT clock stopped until RUN is
written to 1. BAND_MASK is then 0xFF, while the detector's taken mask
keeps its value, because only the core reset sets it to 0xFF.

Reset Trees
-----------

Each synchronized reset, and each gate that joins one domain's reset with
the synchronized copy of the other's, drives a planned buffer tree. An
sg13g2_buf_16 stands beside the driver, trunks of sg13g2_buf_16 at steps of
at most 1,250 um run from it to the centroid of each 400 um band of reset
pins, and under each tap a tree of sg13g2_buf_8 and sg13g2_buf_4 drives at
most eight loads per buffer. The repairs of the layout leave these trees as
they are. No reset pin may therefore stand more than nine buffers from its
driver. That is one root buffer, four trunk buffers for the longest run of
4,315 um within the logic band, one fanout level for a root of more than
eight bands, and three levels under a tap, which serve up to 4,096 pins.

The release of a reset leaves the synchronizer on a clock edge and must
reach every reset pin of the domain by the recovery time before the next
edge, and no sooner than the removal time after the same edge. The core
domain has the shortest period, so its worst pins set both margins, which
are derived below from the run "Planned reset trees" in functional mode.
Recovery is taken at the slow corner and removal at the fast corner, and
each item is given in ns as it adds to the margin.

=====================================================  ========  =======
Item                                                   Recovery  Removal
=====================================================  ========  =======
Core clock period                                      10.00     0.00
Clock uncertainty                                      -0.30     -0.05
Clock skew between the launching and the checked flop  -0.10     -0.10
Synchronizer clock-to-output and bypass mux            -0.89     +0.27
Reset trees, with the gate that joins two resets       -1.33     +0.37
Library recovery or removal time                       -0.23     +0.07
Margin                                                 7.14      0.56
=====================================================  ========  =======

The recovery margin leaves room for a reset tree six times as slow. The
removal margin rests on the shortest path, which always passes the root
buffer and one trunk buffer. The adc and cfg domains run at 20 ns and keep
over 16 ns of recovery margin in that run. In capture the cfg domain runs
on ``scan_clk``, and its removal margin there is 0.48 ns, the least of any
mode.

In the run "Release 1.1 layout" the least recovery margin of the core
domain is 7.06 ns (the reset that joins core and adc) and its least removal
margin 0.43 ns, both in functional mode. The least removal margin in any
mode is 0.31 ns, the cfg domain in capture at the fast corner.

Test
====

Every flop except those of the two clock controllers is a scan flop. Eight
chains each stay within one clock domain: six on core, whose lengths differ
by two flops at most, one on adc and one on cfg. Scan is inserted after the floorplan by a
script on the database, and the chains are stitched by location after the
first global placement. No chain ends on the first stage of a synchronizer.
In ``test_mode`` each domain's reset comes from its pin, so shifting a
pattern through a reset synchronizer never resets the domain.

``scan_en`` drives a planned buffer tree, built as the reset trees are (see
Reset Trees) from the buffer at its port. Its loads are the scan enables of
every scan flop and clock gate and the controllers' ``scan_en``
synchronizers and scan muxes, and the repairs leave it as it is. The tester
changes ``scan_en`` 10 ns before a ``scan_clk`` rise, so each scan enable
must see the rise after a capture within that lead plus the scan clock's
insertion at its own clock pin, less the pin's setup time. The clock gates
take the clock earliest and set the tightest budget. At the slow corner the
gate of FFT stage 5 has 0.89 ns of insertion and a setup time of 0.19 ns,
which leaves 10.70 ns, or 9.50 ns after the shift mode's setup uncertainty
of 1.2 ns. In the run "Planned scan_en tree" the tree is nine cells deep
and delays ``scan_en`` by 1.13 to 2.30 ns at the slow corner and by 0.50 to
1.08 ns at the fast corner, and the least setup slack with the mode's
uncertainty and derates is 8.01 ns. Hold at the last shift edge asks for no
delay, because ``scan_en`` changes 30 ns after that edge.

At-speed capture gives one or two functional-rate pulses on ``core_clk``
(``occ_core_double``) and on ``adc_clk`` (``occ_adc_double``), while the cfg
domain captures on ``scan_clk``. The capture protocol, including the
minimum time that ``scan_en`` must stay low and the place of the cfg
capture pulse after the at-speed pulses, is given in the clocking section.

Sizing
======

``FFT_WIDTH`` sets the bits per component of the half-band output and the
FFT datapath, and it moves the cell count more than any other parameter.
The plan set it at 12 and accepts 10 to 14, with the width to be taken in
that range whose cell count comes nearest to its estimate of 32,000
instances. The counts of the first synthesis of the full RTL at the slow
corner are listed below, with that of the run "FFT_WIDTH 10, first row",
which followed small RTL changes.

================================  =========  ==============
Synthesis                         Width      Standard cells
================================  =========  ==============
First synthesis of the full RTL   12         47,272
First synthesis of the full RTL   11         45,963
First synthesis of the full RTL   10         45,315
FFT_WIDTH 10, first row           10         45,188
================================  =========  ==============

No accepted width comes near the plan, so ``FFT_WIDTH`` is set to 10, the
nearest. Every cycle budget above holds at each width, so the throughput
does not change. The half-band output is scaled by 2^(FFT_WIDTH-12) against
the ADC step (see Half-Band Decimator), so the spectrum path has less
dynamic range at 10 bits than at 12. The specification's cell ceiling is
64,000, twice the planned count.

Band Mask ECO
=============

Release 1.2 adds BAND_MASK to the routed release 1.1 layout as a functional
ECO. The release 1.1 RTL, constraints, testbench and flow scripts stay as
released, so that make rebuilds the 1.1 database byte for byte, and make
checks the rebuilt DEF and netlist against the SHA-256 values of the run
record Release 1.1 before anything is patched. The RTL and testbench
change is a patch that make applies to a copy of the sources, and the ECO
has its own sign-off configuration with the same limits, a frozen table
and the targets of section Targets below.

Registers
---------

The registers that the patch adds or whose next state it changes are
listed below. Synthesis keeps a register that resets to 1 inverted, and the
patch keeps the new ones of that kind the same way, so the patched
netlist matches the resynthesized one register by register.

==========================================  =====  ======================  ========================================
Register                                    Bits   Clock                   Change
==========================================  =====  ======================  ========================================
``u_regs.band_mask``                        8      ``cfg_clk``, no gate    new, held inverted, load on a write
``u_detector.u_bands.mask_taken``           8      ``fft_clk``             new, held inverted, load at the take
``u_detector.u_bands.best_key[35]``         1      best bank gate          new, enable bit of the best key
``u_detector.u_bands.best_key[34:0]``       35     best bank gate          next key from the new comparison
``u_detector.u_bands.decision_band``        3      ``fft_clk``             loaded only when a band is enabled
``u_detector.u_bands.decision_seq``         1      ``fft_clk``             toggles only when a band is enabled
``u_sync_ctrl.band``                        3      ``core_clk``            retune only to an enabled band
``u_regs.s_axi_rdata[7:0]``                 8      read bank gate          BAND_MASK read at word 0x00A
``u_regs.s_axi_rresp[1]``, ``bresp[1]``     2      ``cfg_clk``             OKAY at word 0x00A
==========================================  =====  ======================  ========================================

The paths from ``u_regs.band_mask`` to ``mask_taken`` and to
``u_sync_ctrl.band`` are synchronous cfg-to-core paths, timed in one core
period in func mode with no exception. In capture mode the constraints find
the register file's flops by their synthesized names, ``u_regs.*$*``, which
take the new flops in with the others, because the patch gives them the
names that synthesis gives them (``u_regs.band_mask[0]$_DFFE_PN1P_`` and
so on). Their outputs hold still through the functional pulses and are
bounded to one ``scan_clk`` period, as every register file output read by
core is.

BAND_MASK is clocked by the free-running ``cfg_clk`` tree with a load
enable. The control bank's gate tree has room for three more flops only,
the kit's fanout limit of 8 holds on every leaf, and a new gate or leaf
buffer would change the frozen clock tree.

Patch
-----

The patched RTL is synthesized with the release 1.1 script and settings,
and sign-off proves the ECO netlist against that netlist register by
register. Copying the changed registers' fan-in cones from it into the
database was measured first (make eco-cone-size). With every net reused
that equals a start net under random simulation, the cones took 383 cells
(17 flops), and the comparison still missed the register file's changes,
which a random address reaches too rarely. Net names are no guide, because
synthesis numbers its nets anew and restructures the arg max. The patch is
therefore written
by hand on the start's netlist by eco/eco_patch.py, which finds the nets
that it needs by function in a simulation of 512 random patterns: the old
select of the best key against the low key, and each bit of the low and
high keys of the pair at the adders. It keeps that select, adds the enable
bits in front of it, and builds the comparison of the high key with the
middle key anew as a prefix tree with the enable bit on top, with new
multiplexers for the middle and next keys. The register file, the sync
control and the decision registers get gates in front of their old next
state. Every changed next state is then simulated against the patched
RTL's function, over patterns of which half address BAND_MASK, and make
stops on any difference.

The patch has 307 cells (17 flops and 290 gates), moves 53 pins and sweeps
235 start cells that no longer reach a load: the old comparison of the
high key, the next-key and decision logic, and their hold buffers. The
swept cells are listed in the frozen table of the ECO's sign-off
configuration, which eco/eco_patch.py writes and make compares with the
committed copy.

Placement and Trees
-------------------

Each new cell starts at the mean place of the start cells on its nets. Fill
cells within 8 um across and 4 um up and down of each start place are
taken out, every start cell is locked, and detailed placement legalizes the
new cells alone. The register file's new cells stand in the east region
beside the register file, and the detector's under the two 1024x32 columns,
between x = 3,213 and 3,559 um and y = 185 and 544 um.

Each new flop joins the nearest leaf of its own tree that has room for one
more load: ``band_mask`` the free-running ``cfg_clk`` tree, ``mask_taken``
the ``fft_clk`` tree and ``best_key[35]`` the best bank gate's tree.
Clock trees get no new cell. The free places on each tree are listed
below with the leaves that the new flops took.

=====================  ===========  ======  ==========================================
Tree                   Free places  Flops   Leaves taken
=====================  ===========  ======  ==========================================
``cfg_clk``, no gate   24           8       one leaf of branch cfg_0_1
``fft_clk``            175          8       leaves of branches u_fft_gate_4 and _5
best bank gate         5            1       one leaf of split 3
control bank gate      3            0       none
=====================  ===========  ======  ==========================================

The same is done for the reset and ``scan_en`` trees, and where every leaf
of a reset tree is full, one new leaf buffer of the leaves' kind is fed
from the nearest net of the tree with room. The cfg reset tree needed one,
which hangs from a net two buffers below the trunk, so its six flops sit
four buffers from the root against five for the others. The reset report
of the ECO layout gives the cfg tree 609 pins, 92 buffers and a depth of
5, against the limit of 9, and its least removal margin, in capture at the
fast corner, is 0.319 ns (release 1.1: 0.312 ns).

Each new flop joins a scan chain of its domain at the link that it
lengthens least, among the chains that stay within two flops of the
domain's shortest, never behind a synchronizer's first stage. The scan
ports are unchanged. A delay cell ahead of each new flop's scan input holds
the link against its neighbour's clock. The link out of each new flop
moves a start flop's scan input, and its hold is met by the routed check
in shift mode and simulated by the scan shift bench. The cfg chain grows from 603 to 611
flops, and the six core chains from 1,079 and 1,080 to 1,080, 1,081 and
1,082.

Routing and Repair
------------------

The wires of every net whose pins changed are taken out, 594 nets, and
they are routed again by an incremental global route and the detailed
router, which leaves other wires in place but may move them aside. Fill
goes back into the room that the new cells left. The routed repair times
each mode on the kit's extraction at each corner's capacitance scale, with
the routed margins of the flow (section Sizes and Margins), and repairs
only with buffers, with every start cell held.

Equivalence
-----------

The ECO netlist is proved equal to the patched RTL, with the RTL's unknowns
free and ``scan_en`` held low, as the placed netlist of release 1.1 is
proved equal to its RTL (make eco-equivalence).

The ECO netlist is also shown to behave as the release 1.1 netlist at every
port while no AXI address phase names offset 0x028 with its valid asserted,
with ``scan_en`` held low and from the reset on (make
eco-equivalence-release). A copy of the ECO netlist is compared with the
1.1 netlist register by register. In the copy, BAND_MASK and the taken mask
are held at 0xFF and the BAND_MASK word selects are low, and
``best_key[35]`` reads as 1 in steps 1 to 3 of the arg max, as a free input
in step 0 and as 0 outside the steps. The 1.1 netlist is given one unread
input to match that free input. A separate invariant proof on the ECO
netlist itself shows, under the same address assumption, that the selects
stay low, that both masks stay at 0xFF, that ``best_key[35]`` is 1 whenever
``max_step[3:1]`` is nonzero, and that after a cycle with ``max_step[2:0]``
zero no best-key flop is loaded and no decision is made while
``max_step[3]`` is low. The copy is checked for ``best_key[35]`` reaching
no other flop. Reads and writes of 0x028 are outside this proof, as are
glitches on clocks and resets, and the invariant proof rests on a model of
the clock gate cell written from its Liberty table.

Targets
-------

The frozen check keeps the ports, the pins and their order, the outline,
the placement of every start cell and the clock trees, except for the
new flops as sinks and the swept cells, which its table lists. The
netlist and the wires are not frozen, since the patch changes pins by
design. They are proved by the equivalence runs and bounded by the goals
below, and the clock report shows the trees' insertion and skew as in
release 1.1.

The ECO's own targets are sign-off goals on the frozen check's figures.
They were set from the patch's size before the first routed ECO run, as
listed below. The start holds 53,443 placed cells besides fill and
53,913 nets. Sign-off's cell counts leave fill out, which the first run
confirmed, where 695 fill cells were taken out and the counts of added and
removed cells were 340 and 235.

====================  =====  ================================================================
Figure                Goal   Derivation
====================  =====  ================================================================
``cells_moved``       0      no start cell moves
``cells_added``       400    292 patch cells, 17 scan delay cells, about 60 drive buffers for
                             the two selects of 37 loads and the long BAND_MASK nets, one
                             tree leaf, rounded up; 1% of the start's cells is 534
``cells_removed``     260    235 swept cells and 10%; 1% of the start's cells is 534
``nets_rerouted``     1,078  2% of the start's nets, because the router may move any
                             neighbour's wire aside
====================  =====  ================================================================

The first patch had 292 cells and moved 52 pins. The final ECO, with the
change of design review case B1, gave 352 cells added, 235 removed, none
moved and 989 nets rerouted in the whole sign-off run of commit 048e1e0.

Release 1.3
===========

Release 1.3 lays the block out again from RTL with the same function as
release 1.2, the same outline, aspect and pins, and spare cells for later
metal-only changes. Releases 1.0 to 1.2 stay buildable from their own
commits.

Folding
-------

The release 1.2 patch becomes the design's own source. Its RTL, testbench,
cases and design description are applied once to ``rtl/``, ``tb/``,
``tests/cases/``, ``model/`` and ``design.json``, and the patch and the ECO
stages leave the make targets. Before any other change two runs must pass
on the folded sources: the equivalence run proves the netlist of the folded
RTL equal to the 1.2 patched RTL, and the bench passes every run of release
1.1 and of the patch with its checks unchanged. Any later RTL change needs a
reason from a report, a review row or a failing test, listed in the run
record Release 1.3.

Spare Cells
-----------

The 1.2 ECO added 352 cells. Its mix, from the placed ECO database, is
listed below, with the spare group that each kind leads to. All but five
of them stood in the detector area under the 1024x32 columns, and those
five in the east region, so a later change can land in any part of the
strip and the groups are spread over all of it.

===================================  =====  ======================================================
ECO cells                            Count  Spare group
===================================  =====  ======================================================
``mux2_1``, ``mux4_1``               94     two ``mux2_1``
``a21o_1``, ``a22oi_1``              51     ``a21o_1``, ``a22oi_1``
``nor2b_1``, ``nor4_1``, ``or*``     46     ``nor2b_1``
``and2_*``, ``and3_1``, ``and4_1``   43     ``and2_1``
``xnor2_1``, ``xor2_1``              39     ``xnor2_1``
``buf_*``, ``inv_*``, ``nand2_1``    42     ``buf_4``, ``inv_1``, ``nand2_1``
``dlygate4sd3_1``                    18     ``dlygate4sd3_1``
``sdfrbp_1``, ``sdfrbpq_1``          17     one ``sdfrbp_1`` for each clock domain whose flops
                                            stand within reach
``tiehi``, ``tielo``                 2      the group's own tie cells
===================================  =====  ======================================================

A group therefore holds eleven logic cells of 136 um^2, one scan flop of
69 um^2 for each clock domain with a flop within 200 um of its node, and
the tie cells for its inputs.

The groups stand on a grid of 19 by 7 cells over the core, each about
197.6 by 132.3 um, with a node at the centre of each cell. The farthest
point of a cell lies 98.8 + 66.2 = 165.0 um from its node (Manhattan),
which leaves 35 um of the 200 um reach for the node's move to a free site
and for the spread of its group. A node takes the nearest free site. It is
left out when that site lies more than 75 um away, when no placed cell
stands within 200 um, or when a group already stands within 75 um.

The spares are placed in detailed placement. After legalization
flow/detail_place.tcl sources flow/spare_cells.tcl, and every cell of a
group takes the free site nearest the group's node, so no other cell
moves. The spares are then fixed (FIRM in the database, FIXED in the DEF)
and marked don't-touch, and their tie nets are don't-touch as well, so
that repair neither sizes, buffers nor removes them.

Every input of a spare is tied low by the group's own ``sg13g2_tielo``
cells, at most eight pins to a tie cell, which is the kit's fanout limit.
Outputs are left open. The spare flops therefore sit in reset with their
clock low, so they draw no clock power, take no part in skew or hold and
leave the clock trees as they are. The flow's constraint check takes a pin
on a tie cell's net as a constant. Sign-off's constrained check passed the
tied pins (26 of 26) in an early run on the placed layout.

The figures of the run "First routed layout with spares" (commit b6feb8a)
are listed below. Placed standard cells leave out fill, tap and antenna
cells. Reach is the worst distance from a placed cell to the nearest spare of a
logic kind, or from a flop to the nearest spare flop of its domain,
measured between cell centres.

===========================  ==============================================================
Figure                       Value
===========================  ==============================================================
Groups                       115 of the 133 nodes
Tie cells                    473, three to five in a group
Spare logic cells            1,265, 2.29% of the 55,267 placed standard cells (at least 1%)
Spare flops                  128 (92 core, 25 adc, 11 cfg)
Spare area                   27,907 um^2
Utilization                  53.13% with spares, 52.33% without, of the 3,477,543 um^2 core
Reach, logic kinds           167.3 to 174.9 um, limit 200 um
Reach, spare flops           core 171.2 um, adc 174.3 um, cfg 167.8 um, limit 200 um
===========================  ==============================================================

The channels of the 64x64 stack hold the read path logic of FFT stage 3,
and eight groups stand in them (columns 7 to 10, rows 5 and 6). Two
placements were tried before this one. With the spares legalized by
detailed placement around their nodes after global placement, the stage 3
read path logic was pushed out of the upper channel and round the middle
macro. The routed repair then ended at -0.468 ns of setup slack with 3
limit violations, and sign-off found 287 ps of slew at a clock pin. With
no spares in the stack's channels, timing held (core skew 0.356 ns), but
768 cells stood beyond the 200 um reach, the worst at 366 um. The channel
groups therefore stay, in free sites.

A spare is named after its group's column and row on the grid, counted
from the core's south-west corner: ``spare_<column>_<row>_<kind>`` for a
logic cell, ``spare_<column>_<row>_flop_<domain>`` for a flop and
``spare_<column>_<row>_tie_<n>`` for a tie cell. make spare-table writes
doc/spare_cells.csv from the final layout, with the type, place, group and
region (west, east or between) of every spare. make spare-table-check fails
when that table differs from the layout, when a group lacks a kind or has
an input not tied by its own tie cells or an output on a net, when a spare
or tie net is not fixed and don't-touch, when a placed standard cell has no
spare of each logic kind within 200 um, when a domain flop has no spare
flop of its domain within 200 um, or when the spare logic falls below 1%
of the placed cells. make spare-table-check-bad takes one group's
``xnor2`` out and must see the check fail for that group and kind alone.

The checks that walk flops, clocks and scan enables treat a spare as
unused only while every input sits on a tie cell's net. Once a spare is
wired in, the floorplan, clock and ``scan_en`` checks take it as any other
cell. make check-floorplan-bad plants a spare flop whose scan enable is on
``scan_en``, and the floorplan check must fail it as a scan flop off the
chains.

The spare flops are not stitched, and the chain lengths stay at 1,081,
1,081, 1,081, 1,082, 1,082 and 1,081 flops on core, 992 on adc and 611 on
cfg. The spares are extra cells with open outputs, so they reach no
register or output that the equivalence run compares. LVS and the power
analysis count them as placed cells.

The cell count and utilization that are held against the specification's
estimates (Sizes and Margins, and Sizing) leave the spares out. Against the
target of 52%, the release is therefore measured at 52.33%.

Flow Changes
------------

The stages are those of release 1.1. Detailed placement places the spares
after legalization (see Spare Cells). The repeated search of the reset and
scan enable cones in the clock tree stage is done once per tree.

The clock tree stage ends with a step for sinks behind a macro. The tree
builder clusters the sinks of a leaf by distance alone, so a leaf in one
channel of the 64x64 stack took a register of the next channel, and its
wire ran round the macro between them. Hold repair also moves registers
aside where rows are packed. After the last repair, every clock sink that
a macro separates from its leaf buffer is therefore moved to the nearest
leaf of its branch on its own side with a free pin. In the run "First
routed layout with spares" this moved 16 sinks and left 3 without a leaf
with a free pin. The clock report on the routed layout of that run gives
a core skew of 0.416 ns and a core capture insertion of 2.637 ns at the
slow corner.

make signoff and CI run the spare table check and its planted fault. They
leave out the 1.2 ECO stages, the 1.1 hash check and the ECO's sign-off
configuration.

Margins
-------

The 1.2 ECO spent margin on paths that a new layout places again. The
limiting path of each figure and the aim of release 1.3 are listed below.

======================  ==========  ==========  =================  =================================================
Figure                  1.1         1.2         1.3 aim            Limiting path
======================  ==========  ==========  =================  =================================================
Setup, slow             +0.0877 ns  +0.0861 ns  no worse than 1.2  the read path of FFT stage 3
Hold, fast              +0.089 ns   +0.069 ns   no worse than 1.2  the band mask path in shift, at the data input of
                                                                   ``u_detector.u_bands.mask_taken[7]``
Core capture insertion  2.63 ns     2.63 ns     no worse than 1.2  the clock tree of release 1.1
Clock pin slew,         79.3 ps     114.3 ps    100 ps             in 1.2, the clock pin of ``mask_taken[7]``, whose
typical                                                            nearest leaf with room stood farther away
======================  ==========  ==========  =================  =================================================

In release 1.1 the least hold margin lay at a data input of the delay-line
SRAM. The spares have their clocks tied and moved no other cell. The run
record Release 1.3 gives the release's figures against these aims, and
the cause of any figure that misses its aim.

Release 1.4
===========

Release 1.4 changes the sync control so that no coarse hit is taken from
samples mixed before a band change. It is made as a metal-only ECO on the
routed release 1.3 layout. The cells, their places, the fill and every base
layer of 1.3 stay as built, and the new logic is made from the 1.3 spare
cells, wired on Metal1 to Metal4. The frozen design is release 1.3 as
released, and make rebuilds its routed database from the 1.3 scripts and
checks it against the SHA-256 of its DEF and netlist in the run record
Release 1.3. The RTL, model, testbench, cases and design description of 1.4
are one patch in ``eco/``, applied to a copy. Releases 1.0 to 1.4 stay
buildable from their commits.

Blanking Rule
-------------

A band change is a timeout at which the band register takes a value that
differs from its current one. After a band change, the sync control takes
no coarse hit and makes no timeout for the next 80 ticks. If the timeout
was made on the ``tick`` in the slot of sample j0, the ``tick`` of that slot
reports the window ending at r(j0 - 1), and the ticks of the slots j0 + 1 to
j0 + 80 are blanked. The window ending at r(j0 + 80) is the first that can
start a search.

The count follows from the latencies of the receive chain. A decimated
sample is mixed with the previous word when any mixer product in its span
was made before the NCO took the new word. The span of r(p) is 38 CIC
outputs (24 taps of FIR1 and 8 of FIR2, each FIR2 input two FIR1 inputs
apart), so 37 x 8 + 22 = 318 mixer products for the third-order CIC of rate
8. The times below are counted from the timeout edge T, in adc cycles of
20 ns.

==========================================================  =====================
Step                                                        Bound (adc cycles)
==========================================================  =====================
First mixer product on the new word (retune limit)          12 after T
First sample whose oldest product is new, newest product    12 + 31 + 317 = 360
                                                            after T at most
Newest product of r(j0), from its arrival at the            no more than 48 before T
correlator (560 to 720 ns after that product) and its
slot (tick at step 8, lag within the 150 ns jitter)
Products between the newest of r(j0) and the newest of      408 at most
the first clean sample
==========================================================  =====================

The newest products of successive samples are 32 adc cycles apart, so the
first clean sample is at most r(j0 + 12) (K = 12, since 12 x 32 = 384 and
13 x 32 = 416 exceeds 408). The first clean window is then the one ending
at r(j0 + 75), reported in slot j0 + 76, so 75 ticks must be blanked.
Blanking 80 ticks leaves five windows of margin for the latencies, and
costs at most five windows (3.2 us) of search after a band change.

The bit-exact model confirms the count. With every product before the
word change drawn anew, the decimated outputs change up to 316 products
after the change, so 9 or 10 samples after the change are mixed, by
decimation phase. With the longest latencies (the gap from the newest
product of r(j0) to the first new product is at most 60 adc cycles), the
last mixed sample is r(j0 + 11), and the first clean window is again the
one ending at r(j0 + 75). The count stays within 80 for gaps up to 227 adc
cycles. The figures come from ``model/blanking.py`` at commit 17a46be, run
from the repository root as ``python3 -m model.blanking`` (seed 1, 1,000
trials for each band pair, about four minutes).

The count is taken from the ``waited`` counter, which is
cleared at the timeout and counts every tick in SEARCH while no search
runs. It first has bits 6 and 4 both set at 80, so one gate ends the
blanking.

Blanking is held in one flop, ``blank_done``, which is cleared on the edge
of a band change and set on the first edge at which ``waited`` holds 80. A
coarse hit counts only while ``blank_done`` is set, and the timeout compare
is taken only while it is set, so ``waited`` counts on through the blanking
and a TIMEOUT below 81 gives its timeout on the first tick after it. The
core reset clears ``blank_done``.

Cases
~~~~~

The outcome of each case is listed below. A test of the testbench covers
each (see the Verification Plan).

====================================  ======================================================================
Case                                  Outcome
====================================  ======================================================================
Timeout that changes the band         80 ticks blanked, as above. The timeout compare waits, so the band is
                                      held for at least 81 ticks.
Timeout that keeps the band           Not blanked. The NCO keeps its phase accumulator and takes only a new
                                      increment at a load, so a word sent again leaves every sample as it
                                      was. This holds whether no decision is accepted, the decision names
                                      the current band, or its band is disabled in BAND_MASK.
Core reset                            ``blank_done`` is cleared, so the first 80 ticks with RUN set are
                                      blanked. The core reset also resets the NCO, which runs with no
                                      increment until band 0's word arrives, so the first samples after
                                      the reset are mixed with that zero word. RUN is a configuration
                                      register and keeps its value through a core reset, so with RUN set
                                      the windows ending at r(0) to r(79) are blanked and r(80) is the
                                      first that can hit, 17 windows after the correlator's own first
                                      window r(63). After a configuration reset RUN is 0, ``waited`` holds
                                      at 0, and the blanking is counted from the first tick after RUN is
                                      set.
RUN cleared and set during blanking   ``waited`` is cleared while RUN is low, and ``blank_done`` keeps its
                                      value, so 80 ticks are blanked again from the first tick with RUN
                                      set. This blanks up to 80 ticks more than the samples need.
BAND_MASK written during blanking     The blanking and its end are unchanged. The write takes effect on
                                      hits and timeouts as in release 1.3, after the blanking.
Hit on the tick of a timeout          Outside blanking, as in release 1.3: the hit starts a search and no
                                      timeout is made. On the last blanked tick the hit is not taken, and
                                      the next tick can take a hit or time out.
Return from HOLD or SYNC to SEARCH    Not blanked, because the band is unchanged. ``waited`` is cleared
                                      and the search goes on as in release 1.3.
TIMEOUT below 81                      After a band change the timeout comes on tick 81. Otherwise TIMEOUT
                                      counts as in release 1.3.
NCO_WORD of the current band          Not blanked. The new word goes out at the next timeout, which keeps
written, or a configuration reset     the band, so the windows of the next 75 ticks can hold samples mixed
                                      with the old word and can hit. A configuration reset returns every
                                      word to its reset value with the same effect. Software must change
                                      the word of a band only while that band is not the current one
                                      (``demod_band``).
Preamble across the end of blanking   A preamble whose best window ends at r(j0 + 76) to r(j0 + 79) is
                                      clean but blanked. If the window ending at r(j0 + 80) still exceeds
                                      TAU, the search starts there, on the falling side of the peak, and
                                      marks its first window, up to four samples after the true peak.
                                      Otherwise the copy is lost and the next copy is found.
====================================  ======================================================================

Cost and Gain
~~~~~~~~~~~~~

The figures below come from the same model run (``python3 -m
model.blanking`` at commit 17a46be). Each burst holds three preamble
copies at the levels of the testbench run mask_held, with the chain
retuned away from the burst's band at a random point of the burst, and the
same 14,000 bursts (1,000 for each of the 14 pairs of neighbouring bands)
are run without and with the rule. Bounds are one-sided at 95%
confidence.

=========================================================  ====================  =====================
Figure                                                     Release 1.3           Release 1.4
=========================================================  ====================  =====================
Bursts that hit after the retune away from their band      11,505 (82.2%),       0, below 2.1 x 10^-4
                                                           latest 57 samples
                                                           after the retune
Windows reported after the timeout that hit                11,787 bursts         0
False sync on the new band, HOLD.PEAKS 0                   11,787 bursts         0, below 2.1 x 10^-4
False sync on the new band, HOLD.PEAKS 2                   0                     0
=========================================================  ====================  =====================

The first figure counts hits from windows that end after the first product
on the new word, as the section Neighbouring Band does (2,281 of 2,800
there). The second also counts the two windows that are reported after the
timeout but end before the new word arrives.

The cost falls on a preamble of the new band that arrives while the chain
is still tuned away from it. The table below gives, by the arrival of its
first copy counted in samples from the first product on the new word, the
share of such bursts that synchronize and the median sample of the sync
after the arrival (20 trials at each arrival).

=================  ==================  ==================  ==================  ==================
Arrival            PEAKS 0, 1.3        PEAKS 0, 1.4        PEAKS 2, 1.3        PEAKS 2, 1.4
=================  ==================  ==================  ==================  ==================
-180 to -117       95.9%, 196          3.9%, 196           0%                  0%
-116 to -53        100%, 132           100%, 196           0.1%                0%
-52 to 11          100%, 68            100%, 132           96.1%, 196          3.6%, 196
12 and later       100%, 68            100%, 68            100%, 196           100%, 196
=================  ==================  ==================  ==================  ==================

A preamble that arrives 12 samples or more after the new word is found
exactly as in release 1.3. One that arrives earlier is found one copy later
with HOLD.PEAKS 0, and is lost when the copy that 1.3 would take lies in
the blanked windows, since those windows hold samples of the previous
band. This is the price of the rule: 1.3 found these preambles from
windows whose older part was received on the wrong band. One 1.3 sync in
7,860 trials came from a mixed window 4 samples after the retune, and 1.4
synchronizes on the first copy instead.

Software cannot read the release from the block. ID keeps its value,
because its bits are constants that synthesis merged into the read data
logic, and changing them takes more gates at the register file than a
metal-only change should spend on it. This is acceptable because the
register map, the reset values and every setting are those of release 1.3,
and 1.4 only drops hits from windows that hold samples of the previous
band. Behaviour tells them apart: with TIMEOUT below 80, 1.3 times out
TIMEOUT ticks after a band change and 1.4 on tick 81.

Logic in Spare Cells
--------------------

The change needs eleven logic cells and one flop. They come from the two
spare groups beside the sync control, 17_2 (north-east of the band
register) and 17_3 (beside the ``waited`` counter and the timeout compare).
The band register changes exactly when the D input of one of its flops
differs from its Q output, so the band change is taken from those pins
and needs no net of the timeout logic. Nets are named as in the routed
release 1.3 netlist. Reach is the largest, over the nets that a spare
joins, of the Manhattan distance between cell centres from the spare to
the nearest other cell on that net.

==========================  ============================================  ======================  ==========
Spare                       Inputs                                        Output                  Reach (um)
==========================  ============================================  ======================  ==========
``spare_17_2_xnor2``        band[0] D (``_04394_``), band[0] Q            ``band_same_0``         20
                            (``net1736``)
``spare_17_3_xnor2``        band[1] D (``_04396_``), band[1] Q            ``band_same_1``         166
                            (``net1739``)
``spare_17_2_inv``          band[2] Q (``net1742``)                       ``band_q_n_2``          14
``spare_17_2_mux2_a``       S: band[2] D (``_04398_``), A0: band[2] Q,    ``band_differs_2``      42
                            A1: ``band_q_n_2``
``spare_17_2_nand2``        ``band_same_0``, ``band_same_1``              ``band_differs_01``     134
``spare_17_2_a21o``         A1, A2: ``band_differs_2``, B1:               ``band_change``         8
                            ``band_differs_01``
``spare_17_3_a21o``         A1: waited[6], A2: waited[4], B1:             ``blank_hold``          145
                            ``blank_done``
``spare_17_2_nor2b``        A: ``band_change``, B_N: ``blank_hold``       ``blank_next``          145
``spare_17_2_flop_core``    D: ``blank_next``                             ``blank_done`` (Q)      135
``spare_17_3_and2``         band enable of the current band               ``hit_open``, to        124
                            (``net12696``), ``blank_done``                ``_36655_``/A1
``spare_17_3_inv``          timeout compare (``_01693_``)                 ``compare_n``           22
``spare_17_3_nand2``        ``compare_n``, ``blank_done``                 ``compare_open``, to    133
                                                                          ``hold12620``/A, the
                                                                          one load of
                                                                          ``_01693_``
==========================  ============================================  ======================  ==========

``_01693_`` is high while waited + 1 is below TIMEOUT, so ``compare_open``
is high, and no timeout is made, while ``blank_done`` is low. ``_36655_``
forms the hit term of the search from the current band's BAND_MASK bit
(A1) and the coarse hit (A2), so the gate is placed on the band enable,
whose net is local to the sync control. The coarse hit's own net runs from
the correlator on Metal5, and a new branch from it would change that
mask.

The flop is a scan flop of the core clock domain and joins the trees at
the nearest points with a free pin, as listed below. The new scan link is
short, so the group's delay cell ``spare_17_2_delay`` is kept for it in case
the routed hold check misses there.

===============  ================================================  ============================
Pin              Net                                               Loads before and after
===============  ================================================  ============================
CLK              ``clknet_leaf_8_clock_branch_core_6_2_net``,      6, then 7 (band[0] and
                 the leaf of the band register                     band[1] are on it)
RESET_B          ``reset_tree_u_core_rst_6_0_6_net``               7, then 8
SCE              ``test_tree_scan_en_9_1_2_net``, the branch       7, then 8 (every leaf near
                 above the leaves                                  the group has 8)
SCD              ``u_sync_ctrl.since[7]``                          the link to ``since[8]``
Q                to ``u_sync_ctrl.since[8]``/SCD                   the flop joins the chain
                                                                   between ``since[7]`` and
                                                                   ``since[8]``
===============  ================================================  ============================

The core chain that holds ``since[7]`` grows by one flop. No other chain
changes.

Tests
~~~~~

The testbench runs of release 1.3 stay, each with its checks, and the
patch adds the runs listed below. The first two must fail on the release
1.3 RTL and pass on the patched RTL. An expected file that the rule
changes is listed in the run record with the line that changed and why.

=====================  ===========================================================================
Run                    Case and check
=====================  ===========================================================================
blank_peaks0           HOLD.PEAKS 0, a neighbouring-band preamble across a timeout that changes
                       the band: no ``demod_sync`` on the new band, and SEARCH throughout
blank_peaks2           HOLD.PEAKS 2, the same stimulus: HOLD is never entered from a blanked
                       window
blank_cases            a kept-band timeout (word sent again, a preamble found at once), TIMEOUT
                       below 81, a hit on the tick of a timeout, a return from HOLD, RUN cleared
                       and set and a BAND_MASK write during the blanking, new NCO_WORD values of
                       the current band sent at kept timeouts and each placed at the NCO (not
                       blanked), a kept timeout whose decision names a disabled band, and a peak
                       at the end of the blanking, each with the tick on which the first hit is
                       taken and the sample marked
blank_reset            a core reset in mid-search with RUN set: the windows ending at r(0) to
                       r(79) blanked, with the word of band 0 sent again
mask_held              as in 1.3, and BAND_MASK written one core cycle before and one after the
                       tick of a coarse hit
mask_core_reset        as in 1.3, with the wait after the retune to band 3 longer by the 80
                       blanked ticks
=====================  ===========================================================================

ECO Stage
---------

The ECO is a scripted stage on the rebuilt 1.3 database. It takes each
listed spare input off its tie net and onto its net, moves the loads named
above, and routes only the touched nets, with every other wire held. It
mends antennas by routing alone, because a diode is a base-layer change,
and hold by routing or by the spare delay cells. It writes the final
database, DEF and GDS. The ECO's targets, set before its first run, are
listed below.

===============================  =================================================================
Figure                           Target
===============================  =================================================================
Cells added, removed, moved      0, 0, 0, 0
and resized
Nets rerouted                    at most 45: the 12 new nets, the 14 existing nets that gain or
                                 lose a pin, up to 10 tie nets, and the nets of a delay cell
Masks that may change            Metal1 to Metal4 and Via1 to Via3
Masks held                       TopMetal1 and TopVia1 (the supply straps and pins), and Metal5
                                 and Via4 as the aim
New wires in the 64x64 stack     none (the stack's channels lie more than 1 mm west of both
channels                         groups)
Global route overflow            reported, no worse than 1.3
===============================  =================================================================

Every other target is that of release 1.3 on the ECO layout: SIGNOFF PASS
in every mode and corner, power, skew and insertion, throughput, retune,
coverage and mutants, timing models within 20 ps, and every own check. The
longest new path runs from ``waited`` through the timeout compare, the
two hold buffers after it, the timeout term and the band register's
multiplexer to its D pins, and on through the four new gates to
``blank_done``, about 36 cells. An estimate on the placed wires gave
about 1.3 ns of setup slack at the slow corner for it, and 2.0 ns at
band[1], 0.4 ns less than before. The paths from ``blank_done`` through
the hit and timeout logic are shorter. The clock leaf gains one sink, so
the core insertion and skew should stay within a few picoseconds of 1.3.

The used spares leave their groups, so the spare table check of the ECO
layout takes a list of the twelve used spares: it must accept exactly
those, fail on any other spare that is not tied (a planted one included),
and report the reach of each kind that is left. The core chain that holds
``since[7]`` (chain 2) grows from 1,081 to 1,082 flops, and the scan shift
run and the floorplan check take the ECO's chain lengths.

Release 1.5
===========

Release 1.5 holds the FFT and the band detector in restart while the adc
side is in reset, so that no window is formed of missing samples. It is a
second metal-only ECO, on the routed release 1.4 layout. Two spare cells
of group 16_3 carry the change on Metal1 to Metal4, and the cells, their
places, the fill and every base layer stay those of release 1.3. The RTL,
testbench and design description of 1.5 are a second patch in ``eco/``,
applied to the copy after the release 1.4 patch, and make rebuilds the
1.4 database from the 1.3 one and checks it against the SHA-256 in the
run record Release 1.4 before the second round starts.

Windows during an adc Reset
---------------------------

Release 1.5 adds the core side's link reset to the restart of the FFT and
the band detector. Their restart is

   fft_hold = fft_restart or not core_link_rst_n

where ``core_link_rst_n`` is the core side's link reset, which the core
reset and the synchronized adc reset both assert and which also clears
the half-band decimator and the core side of the FIFOs. While it is
asserted and the FFT clock runs, the FFT's grid is stopped, its window
tags are cleared, no bin is output and a window in progress or being
output is dropped. The detector drops the window it was taking and starts
its average afresh, and it keeps its noise table and ``decision_seq``.
Once samples flow again the grid starts on the first sample of the
half-band decimator, and that first window is discarded, so the zeros of
the decimator's cleared lines never reach a decision. The accepted
decision and the band register hold through the reset, and after it a
timeout takes the accepted decision into the band register as usual. The
first decision after the reset comes from the second window of samples,
no sooner than 20 ns + 2,048 samples + 8,241 core cycles, or 123.39 us,
after the pin rises. In HOLD and SYNC the FFT clock is stopped and no
window is formed in any case, and the sync control restarts the FFT when
it runs the clock again.

The link reset is asserted and released on a core edge by the reset
synchronizers, so every register of the FFT and the detector takes the
restart on the same edge, and the path is timed like any other.

ECO Round
---------

Synthesis inverted the restart once, in ``_36370_``, ahead of the repair
buffers that carry it to the FFT and the detector. The round takes that
inverter's input off the restart register and drives it from the spare
nand2 of group 16_3, whose inputs are the register's output through the
spare inverter of the same group and the link reset from the leaf net
``reset_tree_core_link_3_0_2_net``, about 470 um west. The scan path keeps
the register's own output. The round runs the stages of release 1.4 on the
1.4 database, and its targets are listed below.

===============================  =================================================================
Figure                           Target
===============================  =================================================================
Cells added, removed, moved      0, 0, 0, 0
and resized
Nets rerouted                    at most 10 in the round: the 2 new nets, the restart and the
                                 link leaf, and tie nets; at most 45 against release 1.3
Masks that may change            Metal1 to Metal4 and Via1 to Via3
Masks held                       Metal5, Via4, TopVia1 and TopMetal1
New wires in the 64x64 stack     none
channels
===============================  =================================================================

Every other target is that of release 1.4. The restart path gains two
gates and the link wire, and the link leaf gains a seventh load. The
testbench run rst_adc_band (see the Verification Plan) covers the case,
and the mutant that takes the link term out of ``fft_hold`` is listed
with the blanking mutants for ``make eco-mutants``.

Sign-off
========

The block is signed off in the three modes ``func``, ``shift`` and
``capture`` at the corners listed below, with 5% OCV.

====================  ======================  =====================  ==========  ====================
Corner                Standard cells          SRAMs                  RC          Use
====================  ======================  =====================  ==========  ====================
Slow                  slow_1p08V_125C         slow_1p08V_125C        maximum     setup and hold
Fast                  fast_1p32V_m40C         fast_1p32V_m55C        minimum     hold and setup
Typical               typ_1p20V_25C           typ_1p20V_25C          typical     power and static drop
====================  ======================  =====================  ==========  ====================

The SRAMs have no view at -40 C, so the fast corner uses their
fast_1p32V_m55C view, in the flow as in sign-off.

The block is one level, so it has no timing across a hierarchy to check
flat. Every path is timed in one flat session by sign-off.

The timing targets for each clock are listed below. Setup uncertainty is 3%
of the period and hold uncertainty is 50 ps. Skew is at most 0.6 ns within
each domain, and insertion delay at most 2.7 ns.

============  ===========  ====================  =========================  ======================
Clock         Period (ns)  Modes                 Setup / hold uncertainty   Relation
============  ===========  ====================  =========================  ======================
core_clk      10.0         func, capture         0.30 / 0.05 ns             main
adc_clk       20.0         func, capture         0.60 / 0.05 ns             asynchronous to core
cfg_clk       20.0         func                  0.60 / 0.05 ns             core_clk / 2, edges aligned
scan_clk      40.0         func, shift, capture  1.20 / 0.05 ns             asynchronous
============  ===========  ====================  =========================  ======================

The port budgets are listed with the ports in the Sheetflood-RXFE Interface
document.

Verification Plan
=================

The self-checking testbench runs the RTL against the reference model. Its
runs are listed below, each selected by ``+test=NAME``.

=================  ===========================================================================
Run                Covers
=================  ===========================================================================
workload           sustained traffic, measuring ``baseband_msps``, ``fft_msps`` and
                   ``retune_adc_cycles``, and the activity for power
bands              detection on each of the eight bands against the model
retune_cfg         a retune meeting a DELAY write in the core cycle before a timeout
rst_adc            ``adc_rst_n`` alone in mid-traffic, with a sample in the first cycle
                   after release
rst_core           ``core_rst_n`` alone in mid-traffic, asserted between core edges
rst_cfg            ``cfg_rst_n`` alone in mid-traffic, with an access in the first cycle after
                   release
quiet              a quiet slot starting mid-window after a frame, one slot shorter and one
                   longer than 2^m windows
frames             two frames on different bands back to back
after_reset        detection started right after reset
timeout_hit        a coarse hit in the last L samples before a timeout, and the strobe position
axi                AW and W order, read and write together, WSTRB, unmapped addresses, reset
                   values
spectrum           the decision of every window, none included, over a quiet slot that
                   closes on its 65th window and band sums a few LSB apart
=================  ===========================================================================

The band mask runs below came with release 1.2 and are part of the bench
since release 1.3, which adds mask_core_reset. rst_adc_band, from release
1.5, covers the FFT and detector held in restart during an adc reset. The
sign-off takes twelve runs, so each follows one of the runs above in the
same simulation. In the axi run the unmapped words probed are 0x02C to
0x038, because 0x028 is BAND_MASK. The twelve runs take 53 s in all (whole
sign-off of release 1.5).

================  ================  ==========================================================
Run               After             Checks
================  ================  ==========================================================
mask_decide       bands             the decision under a table of masks, with ties, against
                                    the model
mask_none         timeout_hit       no decision and no retune to a new band with no band
                                    enabled
mask_held         quiet             band 2 disabled in HOLD and band 5 in SYNC, each kept with
                                    its strobes until SYNC ends, then a search that takes no
                                    hit on the disabled band and retunes to band 6 at the
                                    timeout, and no hit and no strobe with no band enabled;
                                    the sync model reads BAND_MASK on the edge of each tick,
                                    and every decision is held against the expected file
mask_core_reset   rst_core          a core reset in mid-traffic with BAND_MASK 0xFE: no
                                    decision, search or strobe on band 0, its word resent at
                                    the mixer 7 adc cycles after a timeout, the retune to
                                    band 3, and the baseband against the chain model
mask_edge         frames            a BAND_MASK write one cfg cycle before, on and after the
                                    take edge of a window
mask_access       axi               reset value, reads, writes to bits 31:8, byte strobes,
                                    OKAY responses
mask_cfg_reset    axi               a cfg reset with a decision in flight, and a write and a
                                    read of BAND_MASK in the first cfg cycle after it
fir_timing        after_reset       every FIR2 output cycle against the insert schedule of
                                    the model
rst_adc_band      blank_reset       an adc reset of five windows with band 5 tuned: at most
                                    two decisions within 42.57 us of the fall, none before
                                    the second window after release (123.39 us after the
                                    rise), every decision on band 5, and ``demod_band``,
                                    STATUS.BAND and STATUS.DECISION at 5 over two timeouts
                                    after samples flow again
================  ================  ==========================================================

The workload run gives the three figures that the specification bounds.
``baseband_msps`` must be at least 1.5625, ``fft_msps`` at least 25.0 and
``retune_adc_cycles`` at most 12.

The other simulations and checks are listed below.

======================================  ================================================================
Run                                     Covers
======================================  ================================================================
Clock controller simulation             both controllers at full rate, swept over all phases, checking
                                        the programmed pulse count and that no pulse entering or
                                        leaving capture is short
Clock controllers with delays           the same checks on the routed netlist with the layout's delays
                                        at the slow and fast corners, at each controller's output and
                                        at a register clock pin of each domain, with the cfg capture
                                        pulse at least 10 ns after the last at-speed pulse and every
                                        timing check violation in a listed class
Scan shift simulation                   a 0011 pattern through every chain of the routed netlist,
                                        each chain's length measured against the stitch
Four-state simulation after reset       the routed netlist from X through reset in func mode, with
                                        no control output unknown after reset
Equivalence                             the last netlist of the flow against the RTL
Sign-off                                bench on RTL and netlists, coverage, mutants, equivalence,
                                        crossings, timing in every mode and corner, electrical rules,
                                        power grid and static drop, DRC and LVS
Floorplan and scan check                utilization, keep-outs, pin sides, macro orientation, chains,
                                        routing layers
Clock tree check                        skew and insertion delay per domain and mode, and the enable
                                        of every clock gate timed in every mode
Reset tree check                        depth of every planned reset tree, with recovery and removal
                                        per domain, mode and corner
scan_en check                           setup at the first shift edge and hold at the last of every
                                        scan and gate test enable, with scan_en changing 10 ns before
                                        scan_clk rises, at the slow and fast corners
Parasitics comparison                   the flow's extraction at each corner's scale against
                                        sign-off's over the worst 1,000 endpoints, within the routed
                                        repair's margins, and hold of the worst 200 endpoints
NWell check at the SRAM stacks          the kit's NWell rules on the final GDS with the SRAMs' full
                                        layouts, round every column of stacked SRAMs
Timing models                           every mode's model at every corner against the block's own
                                        timing over three input slews by three loads, within 20 ps
======================================  ================================================================

The clock controllers with delays keep the kit's timing checks, and a
violation passes only if it falls in one of the classes listed beside
their testbench. Each class gives its cause and written reason, the check
and pins it covers, the registers by their RTL names, and either a window
with the reason for its bounds or a ``scan_en`` edge. A window runs from
one of the testbench's pin changes to another, each moved by a given
offset, and takes a violation only if both times of the check lie in it.
A class with an edge takes a violation only at the time at which that edge
reaches the pin, which is the time of the pin change plus the delay that
the SDF gives along the ``scan_en`` tree of the netlist under test, within
5 ps. The pin of a violation is the one whose limit in the SDF equals the
reported limit. Any violation outside the classes, and any that cannot be
read, fails the run, and the count of each class is reported.

The run records give the result of each run. A check that has not yet
passed is listed with its figure and reason in the sign-off pending list.

Design Decisions
================

Two decisions were taken after the architecture was reviewed:

* Every domain reset is asserted and released synchronously to its own
  clock. An asynchronous core reset could otherwise reach running cfg and
  demodulator flops at an arbitrary time (see Resets).
* ``demod_band`` is the sync control's band register, so it changes on the
  core edge that records a timeout, ahead of the first baseband sample taken
  on the new band by the latency of the receive chain.
