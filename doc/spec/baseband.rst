.. ============================================================================
.. baseband.rst : FIR stages, correlator and sync control
.. ============================================================================

Baseband
========

The baseband units take the CIC output at 6.25 MS/s, decimate it twice by 2
to 1.5625 MS/s, correlate it with the 64-sample preamble, and drive the
search, hold and sync state machine that retunes the receive chain and gates
the FFT and detector clocks. All four instances run on ``core_clk``. The
normalized metric and the fine search follow section 3.1.2, the preamble
section 3.1.1 and the state machine section 3.3 of "Implementation of a
Multi-frequency Synchronization System Based on Dynamic Band Detection".
The paper's peak search span L is 8 and its preamble length N_s is 64.

The rates and delays of the chain are summarized below. A slot is the 64
core cycles that the correlator spends on one decimated sample.

==================  ============  ===============  =====================================
Unit                Input rate    Output rate      Latency
==================  ============  ===============  =====================================
FIR1 (24 taps)      6.25 MS/s     3.125 MS/s       28 to 39 core cycles
FIR2 (8 taps)       3.125 MS/s    1.5625 MS/s      12 to 15 core cycles
Correlator          1.5625 MS/s   1.5625 MS/s      17 samples and 50 core cycles
Sync control        one per slot  registered       one core cycle after each event
==================  ============  ===============  =====================================

FIR Stages
----------

Arithmetic
~~~~~~~~~~

Both FIR stages are instances of ``rxfe_fir_decim`` with TAPS = 24 (FIR1)
and TAPS = 8 (FIR2). Each stage filters I and Q with the same real,
symmetric coefficients c_k and keeps every second output. The input samples
x[n] are counted from n = 0 at the first ``in_valid`` after the stage leaves
reset. Output m is

   y[m] = sat16((2^14 + sum over k = 0 to TAPS - 1 of c_k x[TAPS - 1 + 2m - k]) >> 15)

where the shift is arithmetic (floor) and sat16 clamps to -32768 and 32767.
The first output therefore follows input TAPS - 1, and the outputs follow the
odd inputs from then on. FIR2 counts its inputs in the same way from the
outputs of FIR1. The sum is held in 32 bits and cannot overflow, because
the magnitudes of the coefficients add up to 46,272 (FIR1) and 60,208 (FIR2),
so the largest sum is below 2^31. Both reset with ``core_link_rst_n``, the
reset of the baseband crossing.

Coefficients
~~~~~~~~~~~~

The coefficients sum to exactly 2^15, so the DC gain is 1. They were
designed by weighted least squares with ``model/fir_taps.py``. FIR1 has a
stopband from 1.1 MHz, and FIR2 flattens the droop of the CIC and FIR1 over
the band and weights its stopband by the response of FIR1. The first half of
each set is listed below, and the second half mirrors it (c_k = c_(TAPS-1-k)).

=====  ======  ======
k      FIR1    FIR2
=====  ======  ======
0      35      2319
1      335     -6860
2      445     5958
3      337     14967
4      -175
5      -913
6      -1369
7      -919
8      786
9      3479
10     6278
11     8065
=====  ======  ======

FIR1 holds its coefficients in 14 bits and FIR2 in 15 bits, which every
value fits. The response of the cascade is given in the next table. The
band edge is 0.5625 MHz, which covers the 23rd preamble subcarrier at
0.5615 MHz.

=============================================================  ========
Figure                                                         Value
=============================================================  ========
CIC, FIR1 and FIR2 ripple, 0 to 0.5625 MHz, peak to peak       0.44 dB
FIR1 alone, rejection of what aliases into the band            44.1 dB
FIR1 and FIR2, rejection of what FIR2 folds into the band      41.3 dB
=============================================================  ========

Sample Storage and Schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history is held in flip-flops as pairs (x[2p], x[2p+1]), one 64-bit word
per pair, in TAPS/2 words. A word is written only when its pair is inserted,
through a clock gate of its own, and keeps its place until the pair is the
oldest and is replaced. The register ``pointer`` names the word of the
oldest pair and moves on by one word at each insert. The register ``phase``
counts the cycles since the last insert modulo TAPS/2 and is 0 after reset.
A complete pair is inserted in the first cycle in which it waits, ``phase``
is 0 and no output is being computed. The wait for ``phase`` is the
schedule of the ring of release 1.0, which turned one word every cycle, and
is kept so that every latency stays as released.

When the inserted pair completes an output, the output is computed over the
next TAPS cycles, two turns of ``pointer`` through the words from the oldest
pair to the newest, after which it names the oldest word again. On the first
turn the odd sample of each word is multiplied by c_(2s+1), and on the
second turn the even sample by c_(2s), where s counts the words from the
oldest. One I and one Q multiplier share the coefficient register, and the
products are registered before they are added. The order of the sum does
not change the result. The pair, product, accumulator and output registers
are each clocked through a gate that opens only in the cycles in which they
load.

FIR Timing
~~~~~~~~~~

Let i be the cycle of the insert. The products of the output are formed in
cycles i + 1 to i + TAPS, the last one is added in cycle i + TAPS + 1, and
``out_valid`` is high for one cycle in cycle i + TAPS + 3 with ``out_i`` and
``out_q``. The insert comes 1 to TAPS/2 cycles after the ``in_valid`` of the
odd sample, so the latency from that ``in_valid`` to ``out_valid`` is
TAPS + 4 to TAPS + 3 + TAPS/2 cycles (28 to 39 for FIR1, 12 to 15 for FIR2).

The inputs must be at least TAPS/2 cycles apart, and the odd inputs at least
TAPS + 1 cycles apart, so that a pair is always inserted before the next
sample overwrites it. The chain gives 16 and 32 cycles on average to FIR1
and 32 and 64 to FIR2, with a jitter of one or two cycles from the crossing.

While the reset is asserted ``out_valid`` is low and the outputs are 0. The
sample words are not reset, and the first output waits for TAPS inputs.

FIR Ports
~~~~~~~~~

The ports of ``rxfe_fir_decim`` are listed below.

=============  =====  =====  ====================================================
Port           Dir    Bits   Function
=============  =====  =====  ====================================================
``clk``        in     1      ``core_clk``
``rst_n``      in     1      active-low reset, asserted and released on a clock edge
``scan_en``    in     1      opens every clock gate of the unit while high
``in_valid``   in     1      one cycle high per input sample
``in_i/q``     in     16     input sample, signed
``out_valid``  out    1      one cycle high per output sample
``out_i/q``    out    16     output sample, signed, held until the next output
=============  =====  =====  ====================================================

Correlator
----------

Preamble
~~~~~~~~

The preamble s(n), n = 0 to 63, is built as in section 3.1.1 of the paper
with a subcarrier use rho_s of 70%. Subcarriers k = 0 to 23 and 42 to 63 of
a 64-point spectrum carry unit amplitude with phases drawn uniformly from
[0, 2 pi) by NumPy's default generator with seed 1. A greedy search then
raises the sum of the magnitudes of s(n) = IFFT(S)(n). For steps of
2 pi / 8, 2 pi / 16 and so on down to 2 pi / 256, each used subcarrier in
order of index tries its current phase plus every multiple of the step, and a
trial is kept when it raises the sum. The result is scaled so that the
largest real or imaginary part is 127 and rounded to the nearest integer,
halves away from zero. ``model/preamble.py`` repeats these steps and writes
``rxfe_preamble_rom.sv``. The following table is the normative preamble.

====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====
n     I      Q      n     I      Q      n     I      Q      n     I      Q
====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====
0       -90     45  16     -101   -105  32      -80     55  48      -88      2
1      -101    -47  17     -101     91  33      -88     89  49     -101     13
2       -75    -87  18       16    112  34      -57     62  50        2    117
3      -105     24  19       54     97  35       56    -93  51      -95     61
4       -91     48  20       22    127  36       91    -92  52      -49    -94
5       -45   -102  21       80     68  37      -57    116  53       86   -101
6       -28    -99  22       57    105  38      -44     73  54      -75    -66
7        30    101  23      -87     99  39       35   -102  55     -115    -12
8        78     97  24      -99     -3  40      -58   -108  56        0    118
9        -8   -112  25      -41    103  41      -40   -101  57      -74     76
10      -37   -109  26       14    115  42       90    -68  58      -11    -90
11       83     -6  27      111    -37  43      116     47  59       94    -87
12       76    -87  28       78     67  44       52     88  60     -102    -25
13      -60    -59  29        9     96  45      -67     76  61     -127    -30
14      -81     51  30       67   -105  46      -51     96  62      109     -5
15      -49    -82  31       27    -79  47       30     79  63       85     48
====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====

The preamble energy is E_s = sum of s_I^2 + s_Q^2 = 781,935.

Slot Schedule
~~~~~~~~~~~~~

Decimated samples r(j) are counted from j = 0 at the first ``in_valid``
after the core domain leaves reset. A sample waits in the input register
until the previous slot is in its last cycle or over, and its slot of 64
cycles starts on the next cycle. Steps are counted from 0 in the slot. A
slot that starts late is not shortened, so the jitter of the FIR outputs
only delays slots, and the lag from ``in_valid`` to the slot start stays
within the jitter. The history SRAM (64x64) holds one sample per word with
its energy beside it (bits 63:32 energy, 31:16 I, 15:0 Q). In the slot of
sample j it is accessed as listed below.

==========  =====================================================================
Steps       Access
==========  =====================================================================
0 to 62     reads of r(j - 63) to r(j - 1), oldest first
63          write of r(j) and its energy over the word of r(j - 64)
==========  =====================================================================

The slot computes the correlation and energy of the window ending at r(j)
and, on a separate multiplier, the metric of the window ending at r(j - 1).
The events that a testbench sees are listed below.

========  =========================================================================
Step      Event
========  =========================================================================
8         ``tick`` for window j - 1, with its coarse hit on ``hit``
9 to 11   window flags for that window accepted from the sync control
13        ``done`` and ``peak`` with ``peak_age`` when that window closes a search
49        ``demod_valid`` with r(j - 17), and ``demod_sync`` if it is the peak sample
========  =========================================================================

Correlation and Energy
~~~~~~~~~~~~~~~~~~~~~~

For the window ending at sample j the correlator computes, exactly,

   P_I(j) = sum over n = 0 to 63 of r_I(j - 63 + n) s_I(n) + r_Q(j - 63 + n) s_Q(n)

   P_Q(j) = sum over n = 0 to 63 of r_Q(j - 63 + n) s_I(n) - r_I(j - 63 + n) s_Q(n)

   R(j) = sum over i = max(0, j - 63) to j of r_I(i)^2 + r_Q(i)^2

which is P(d) = sum r(d + n) s*(n) and R(d) of the paper with d = j - 63.
The three products of one sample are s_I (r_I + r_Q), r_Q (s_I - s_Q) and
r_I (s_I + s_Q), and P is accumulated in 31 bits and R in 38 bits without
rounding. R is a running sum that adds the energy of r(j) and subtracts the
energy stored with r(j - 64). Words that have not been written since reset
reach neither the energy nor an output or a hit.

Normalization and Threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metric M(d) = abs(P)^2 / (R E_s) is evaluated without a divider on
16-bit values. The widths and steps are listed below in order.

========================  ======  ===================================================
Value                     Bits    Definition
========================  ======  ===================================================
k(j)                      4       smallest k in 0 to 11 with R >> 2k below 2^16
Rn(j)                     16      R >> 2k, unsigned
Pn_I(j), Pn_Q(j)          16      P_I >> (k + 3) and P_Q >> (k + 3), signed, floor
Q(j)                      32      Pn_I^2 + Pn_Q^2, unsigned
hit(j)                    1       4 Q > TAU x Rn, compared on 34 bits, and j at least 63
========================  ======  ===================================================

The common shift keeps the ratio of Q to Rn. Because abs(P)^2 is at most
R E_s and E_s is below 2^20, Pn always fits 16 bits. TAU is the THRESHOLD
register. The comparison stands for abs(P)^2 > 16 TAU R, so TAU is
M_th E_s / 16, and its reset value is round(0.16 x 781,935 / 16) = 7,819
(``THRESHOLD_RESET``) for the paper's M_th = 0.16. The largest TAU stands for
M_th = 1.34.

Neighbouring Band
~~~~~~~~~~~~~~~~~

A preamble in band k - 1 or k + 1 reaches the correlator of a chain tuned to
band k only through the transition band of the CIC, FIR1 and FIR2. Its
nearest subcarriers lie 0.69 MHz (band k - 1) and 0.71 MHz (band k + 1) from
the tuned centre, beyond the pass edge of 0.5625 MHz, and what passes is
offset by 1.25 MHz from the reference, so it correlates weakly with it. The
half-band feeds only the FFT and takes no part here. The figures below were
measured on the bit-exact model of the NCO, mixer, CIC, FIR1, FIR2 and
correlator.

=====================================================================  ==================================
Figure                                                                 Value
=====================================================================  ==================================
Rejection of a band k - 1 preamble, output power against band k        14.07 dB
Rejection of a band k + 1 preamble, output power against band k        15.45 dB
Largest metric M from a neighbouring-band preamble                     0.053, against M_th = 0.16
Bursts of a neighbouring-band preamble that give a coarse hit          0 of 14,000, below 2.2 x 10^-4
                                                                       at 95% confidence
Bursts that give a hit after a retune away from their band             2,281 of 2,800, the latest 57
                                                                       samples after the retune
=====================================================================  ==================================

The rejection is the mean output power of eight preamble copies at band k
over that of the same copies at the neighbouring band, with the chain tuned
to k, no noise and the first and last copy left out. It is the same within
0.01 dB for every k, and band k - 1 leaks more because the preamble has one
more subcarrier above its centre than below. For the hit rate, each burst
holds three preamble copies at the levels of the testbench run mask_held
(preamble gain 1,400, noise gain 128 and a tone of gain 120 at the tuned
centre). The burst start within a preamble period, the NCO and tone phases
and the decimation phase are drawn at random for each burst, and 1,000
bursts are run for each of the 14 pairs of tuned and neighbouring band. A
burst counts as a hit when any window whose newest sample lies in the burst,
or up to 80 samples after it, exceeds TAU. The bound is the one-sided
Clopper-Pearson limit for no hit in 14,000 bursts. The windows of a burst
overlap, so the rate is given per burst.

Because the metric is normalized by the window energy, a window whose oldest
10 or so samples still hold a matched preamble and whose newer samples are
weak exceeds M_th. After a retune away from a band while its preamble
arrives, windows that end up to about 57 samples after the retune can
therefore hit on the new band. In the testbench run mask_held the timeout
to band 6 came during the late band 5 copies, and one window 52 samples
after the band change hit on band 6. The model, with the retune placed 463
+- 8 adc cycles after the newest sample of the first window of those copies
that hit on band 5, as in that run, gives one or two hits 64 or 65 windows
after that window at every decimation phase. With the chain on band 6
throughout, the same copies give no hit. Such a hit on an enabled band
starts a search that ends in HOLD, where the next window 64 samples later
finds no peak and search resumes. With HOLD.PEAKS at 0 it would move to
SYNC and mark the sample with ``demod_sync``.

The figures come from ``model/neighbour_band.py`` at commit 8e58151, run
from the repository root as ``python3 -m model.neighbour_band --trials
1000`` (seed 1, about four minutes).

Fine Search
~~~~~~~~~~~

The sync control marks the windows of a search with the flags
``window_first``, ``window_take`` and ``window_last`` after each ``tick``.
The first window taken becomes the best. Each later window d replaces the
best b when

   Q(d) Rn(b) > Q(b) Rn(d)

with both 48-bit products exact, so a tie keeps the earlier window. The
search has found a peak when at least one of its windows was a coarse hit.
When the last window is taken, ``done`` is high for one cycle with ``peak``
set if a peak was found, and ``peak_age`` gives the number of windows taken
after the best one.

Output Delay and Sync Sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The baseband output is delayed by 17 samples, 2L for the widest search
window and one for the metric, which is computed in the slot after its
sample. In the slot of sample j, r(j - 17) is taken from the read stream as
it passes, so the delay needs no storage, and ``demod_valid`` is high for
one cycle in step 49 with ``demod_i`` and ``demod_q``. The first output is
r(0), in the slot of sample 17.

The sample that belongs to a peak is the newest sample of the best window,
r(d + 63) for the matched preamble copy r(d) to r(d + 63). When
``sync_mark`` answers a ``done``, ``demod_sync`` is raised together with
``demod_valid`` on that sample, 16 - ``peak_age`` outputs later (in the same
slot when ``peak_age`` is 16). ``demod_sync`` is never high without
``demod_valid``.

With slots that start in the cycle after their sample arrives,
``demod_valid`` for r(j) follows the ``in_valid`` of r(j + 17) by 50 cycles,
that is 17 x 64 + 50 = 1,138 core cycles after the ``in_valid`` of r(j).

Correlator Reset
~~~~~~~~~~~~~~~~

While the core reset is asserted ``demod_valid``, ``demod_sync``, ``tick``,
``hit``, ``done`` and ``peak`` are low and ``demod_i/q`` are 0. The history
SRAM is not cleared. After reset the first ``tick`` comes in the slot of
sample 1, the first possible hit is for the window ending at sample 63, and
the first ``demod_valid`` is in the slot of sample 17.

Correlator Ports
~~~~~~~~~~~~~~~~

The ports of ``rxfe_correlator`` are listed below. SPAN (L) is a parameter
with the value 8 and must match that of the sync control.

=================  =====  =====  =============================================================
Port               Dir    Bits   Function
=================  =====  =====  =============================================================
``clk``            in     1      ``core_clk``
``rst_n``          in     1      core reset, active low
``in_valid``       in     1      one cycle high per decimated sample (FIR2 output)
``in_i/q``         in     16     decimated sample, signed
``threshold``      in     16     TAU, from the THRESHOLD register
``window_first``   in     1      the window starts a search (with ``window_take``)
``window_take``    in     1      the window of the last ``tick`` belongs to the search
``window_last``    in     1      the window ends the search (with ``window_take``)
``sync_mark``      in     1      one cycle high to mark the peak of the last ``done``
``tick``           out    1      one cycle high per window, step 8
``hit``            out    1      coarse hit of that window, valid with ``tick``
``done``           out    1      one cycle high when a search ends, step 13
``peak``           out    1      the search found a peak, valid with ``done``
``peak_age``       out    5      windows after the best one, valid with ``done``
``demod_i/q``      out    16     delayed baseband, signed
``demod_valid``    out    1      one cycle high per output sample, step 49
``demod_sync``     out    1      high with ``demod_valid`` on the peak sample
=================  =====  =====  =============================================================

The window flags must arrive between the ``tick`` and step 11 of the same
slot, and ``sync_mark`` between step 13 and step 48.

Sync Control
------------

States
~~~~~~

``rxfe_sync_ctrl`` has the three states of the paper, with the codes of
STATUS.STATE: SEARCH (0), HOLD (1) and SYNC (2). Each transition is made on
a ``tick`` from the correlator (one per decimated sample), on a ``done``,
or when RUN is low, and every output changes on the core edge that ends the
cycle of that event. The counters are listed below.

=============  =====  ================================================================
Counter        Bits   Counts
=============  =====  ================================================================
waited         16     samples in SEARCH outside a fine search, towards the timeout
taken          4      windows taken by the current search in SEARCH
since          16     samples since the last peak, saturating at 65,535
confirmed      4      peaks found in HOLD
=============  =====  ================================================================

Normal Operation
~~~~~~~~~~~~~~~~

In SEARCH a coarse hit starts a fine search over that window and the next L
windows (L + 1 in all). The waited counter holds while the search runs. When
the search ends, the state moves to HOLD, or straight to SYNC if HOLD.PEAKS
is 0. HOLD keeps the band and takes the windows at 64 - L to 64 + L samples
after the last peak. A peak found there counts as confirmed, and the peak
that brings the count to HOLD.PEAKS moves the state to SYNC. In SYNC the
windows repeat every 64 samples from the last peak, and every peak found
is marked with ``demod_sync``. The band is kept for FRAME samples after the
last peak, and then the state returns to SEARCH. A peak moves the reference
to its own sample, so since becomes ``peak_age`` at each peak.

Every transition is listed in the following table. TIMEOUT, HOLD.PEAKS and
FRAME are the register values, and a window condition applies to since + 1,
the count of the sample of the ``tick``.

========  ====================================  ========  ====================================================
State     Event and condition                   Next      Action
========  ====================================  ========  ====================================================
any       RUN low                               SEARCH    every counter cleared, no window, no timeout
SEARCH    tick, no search, no hit, waited + 1   SEARCH    waited + 1
          below TIMEOUT
SEARCH    tick, no search, no hit, waited + 1   SEARCH    timeout, with waited cleared, band set and a
          at least TIMEOUT                                retune pulse
SEARCH    tick with hit, no search              SEARCH    search starts with first and take, taken = 1
SEARCH    tick during a search                  SEARCH    take, last when taken = L, taken + 1
SEARCH    done with peak, HOLD.PEAKS = 0        SYNC      since = ``peak_age``, ``sync_mark``
SEARCH    done with peak, HOLD.PEAKS above 0    HOLD      since = ``peak_age``, confirmed cleared
HOLD      tick                                  HOLD      since + 1, take for since + 1 in 56 to 72, first at
                                                          56 and last at 72
HOLD      done with peak, confirmed + 1 at      SYNC      since = ``peak_age``, ``sync_mark``
          least HOLD.PEAKS
HOLD      done with peak, confirmed + 1 below   HOLD      since = ``peak_age``, confirmed + 1
          HOLD.PEAKS
HOLD      done without peak                     SEARCH    waited cleared
SYNC      tick, since + 1 at least FRAME        SEARCH    waited cleared, no window flags
SYNC      tick, since + 1 below FRAME           SYNC      since + 1, take for since + 1 of 56 or more with
                                                          (since + 1) mod 64 in 56 to 63 or 0 to 8, first at
                                                          a remainder of 56 and last at a remainder of 8
SYNC      done with peak                        SYNC      since = ``peak_age``, ``sync_mark``
SYNC      done without peak                     SYNC      none
========  ====================================  ========  ====================================================

A search in SEARCH always finds its peak, because its first window is a hit.
A window still open when RUN falls or the frame expires is dropped, and the
next search starts with a new first window. A TIMEOUT of 0 acts as 1.

Band and Retune
~~~~~~~~~~~~~~~

A detector decision is accepted on the core edge after ``decision_seq``
toggles while ``noise_valid`` is high, and ``decision_band`` is then stored.
On a timeout the band register takes the last accepted decision, or keeps
its value if none has been accepted since reset. The band register drives
``demod_band`` and the retune word, and ``retune`` is high for one cycle,
registered on the same edge as the band. A timeout retunes even when the
band does not change. Retunes happen only in SEARCH with RUN high, so the
band is locked in HOLD and SYNC. The band resets to 0.

The band register takes the accepted decision only if that band's bit of
BAND_MASK is 1 at the edge of the timeout. Otherwise the band keeps its
value, as when no decision has been accepted, and the retune pulse is
still given. The bit is read from the register file at that edge, so a
BAND_MASK write on the timeout edge or later is not seen by that timeout.

In SEARCH a coarse hit starts a fine search only if the band's bit of
BAND_MASK is 1 at that edge, so the block never synchronizes on a band that
is disabled while it searches. Peaks in HOLD and SYNC count whatever
BAND_MASK holds. A band that is disabled while it is held (HOLD) or
synchronized (SYNC) stays tuned until the hold fails or the frame ends.
Back in SEARCH no hit on it counts, so the search times out TIMEOUT samples
later. The detector's first decision after the return comes about 193
samples later, so a shorter TIMEOUT keeps the disabled band at its first
timeout and leaves it at a later one. With no band
enabled, or after a core reset onto a disabled band 0, the block searches
on its band without taking a hit, and each timeout keeps the band and
sends its word again.

FFT Clock Gate
~~~~~~~~~~~~~~

``fft_enable`` is the registered value of

   RUN and (SEARCH or (SYNC and since + 192 at least FRAME))

so the FFT and detector clocks stop in HOLD and SYNC and restart three
windows (192 samples) before the frame time expires. ``fft_restart`` is high
with ``fft_enable`` in the first four cycles after each rise of
``fft_enable``, which includes the rise after RUN is set, so that the FFT and
detector restart their window count. Both are low in reset.

Special Cases
~~~~~~~~~~~~~

While ``noise_valid`` is low, decisions are not accepted, but the search and
its timeouts go on and a timeout keeps the band. While RUN is low the state
machine stays in SEARCH with its counters cleared, no window is taken, no
timeout or retune is made, ``fft_enable`` is low and the band holds. A
``demod_sync`` already scheduled for a peak found before RUN fell is still
given, and the baseband output continues. ``quiet`` is ``demod_quiet``
registered on ``core_clk``, and it is 0 while the core reset is asserted.

Sync Control Ports
~~~~~~~~~~~~~~~~~~

The ports of ``rxfe_sync_ctrl`` are listed below.

==================  =====  =====  ============================================================
Port                Dir    Bits   Function
==================  =====  =====  ============================================================
``clk``             in     1      ``core_clk``
``rst_n``           in     1      core reset, active low
``run``             in     1      CONTROL.RUN
``timeout``         in     16     TIMEOUT, N_c in decimated samples
``hold_peaks``      in     4      HOLD.PEAKS
``frame_time``      in     16     FRAME, in decimated samples
``band_mask``       in     8      BAND_MASK.ENABLE, bit c enables band c
``demod_quiet``     in     1      quiet slot from the demodulator
``quiet``           out    1      ``demod_quiet`` registered, to the FFT and detector
``decision_band``   in     3      latest band decision of the detector
``decision_seq``    in     1      toggles with each decision
``noise_valid``     in     1      the noise table is complete
``corr_tick``       in     1      ``tick`` of the correlator
``corr_hit``        in     1      ``hit`` of the correlator
``corr_done``       in     1      ``done`` of the correlator
``corr_peak``       in     1      ``peak`` of the correlator
``corr_peak_age``   in     5      ``peak_age`` of the correlator
``window_first``    out    1      the window of the last tick starts a search
``window_take``     out    1      the window of the last tick is taken
``window_last``     out    1      the window of the last tick ends the search
``sync_mark``       out    1      mark the peak of the last ``done``
``retune``          out    1      one cycle high on a timeout
``band``            out    3      band register, ``demod_band``
``state``           out    2      STATUS.STATE
``fft_enable``      out    1      FFT and detector clock gate enable
``fft_restart``     out    1      window count restart of the FFT and detector
==================  =====  =====  ============================================================
