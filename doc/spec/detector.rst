.. ============================================================================
.. detector.rst : band detector
.. ============================================================================

Band Detector
=============

The band detector (``rxfe_detector``) implements the band-detection
statistic of section 3.2 of "Implementation of a Multi-frequency
Synchronization System Based on Dynamic Band Detection". It measures the
power of every FFT bin, averages it over windows, divides it by a stored
noise spectrum and sums the result over the bin range of each band. At the
end of each window the enabled band with the largest sum is reported as the
decision c*.

The detector runs on ``fft_clk``, the core clock behind the FFT and detector
clock gate, and takes one bin in four cycles. Two 1024x32 single-port
tables hold the state of the bins. The power table holds the averaged power
S[k] during search and the sum of the quiet windows during a quiet slot.
After the first quiet slot the noise table holds a complete set of
reciprocals R[k] of the noise power, so one 16 x 16 multiply normalizes a
bin. Both tables are addressed by the natural bin index k.

In this section W stands for ``FFT_WIDTH`` and F = 32 - 2W for the number of
fraction bits of S (8 at W = 12). Powers of two are written 2^x, and floor()
rounds toward minus infinity.

Ports
-----

The ports are listed below. Every input is sampled at the rising edge of
``clk``, and every output changes only on that edge.

==================  ===  =====  ===============================================================
Port                Dir  Width  Function
==================  ===  =====  ===============================================================
``clk``             in   1      ``fft_clk``
``rst_n``           in   1      core reset, active low, asserted and released on ``clk``
``restart``         in   1      FFT restart from the sync control, high in the first cycles
                                after the gated clock starts again, or while the link reset
                                is asserted
``in_valid``        in   1      a bin is presented
``in_index``        in   10     natural bin index k, in bit-reversed order within a window
``in_i``            in   W      real part of the bin, two's complement
``in_q``            in   W      imaginary part of the bin, two's complement
``in_first``        in   1      first bin of a window
``in_last``         in   1      last bin of a window
``in_quiet``        in   1      the window is quiet (``demod_quiet`` was high at its first and
                                last input sample)
``in_discard``      in   1      the window is the first after a reset or restart of the FFT
``quiet_now``       in   1      the registered ``demod_quiet`` level
``avg_shift``       in   3      averaging shift a
``noise_log2``      in   4      m, where a noise sum holds up to 2^m windows (bit 3 unused)
``noise_eps``       in   16     noise guard eps, in power LSBs
``band_lo``         in   80     lower bin lo_c of band c in bits 10c + 9 to 10c
``band_hi``         in   80     upper bin hi_c of band c in bits 10c + 9 to 10c
``band_mask``       in   8      BAND_MASK.ENABLE, bit c enables band c
``noise_valid``     out  1      a complete reciprocal set is in the noise table
``decision_band``   out  3      the latest reported decision c*, held
``decision_seq``    out  1      toggles once for every reported decision
==================  ===  =====  ===============================================================

Bin Stream
----------

A window is a run of 1,024 bins from one with ``in_first`` high to one with
``in_last`` high, in which every index occurs once. Bins must be presented
at least four clock cycles apart, because every bin takes one read and one
write of each table. ``in_quiet`` and ``in_discard`` are read with the first
bin of a window only.

A bin is taken when ``in_valid`` is high, ``restart`` is low and either
``in_first`` is high or a window is open. A taken first bin opens a window,
and a taken last bin closes it. Bins that are not taken are ignored, so a
window whose first bin was presented during a restart is skipped whole.

Number Formats
--------------

Every quantity is unsigned, and all arithmetic is exact unless the table
gives a saturation.

=============  ==============================================  ===========================================
Quantity       Format                                          Value
=============  ==============================================  ===========================================
P[k]           2W bits, integer                                I^2 + Q^2, at most 2^(2W - 1)
S[k]           32 bits, F fraction bits                        averaged power, S[k] / 2^F in power LSBs
Quiet sum      32 bits, integer, saturates at 2^32 - 1         sum of P[k] + eps over the quiet windows
R[k]           mR in bits 15 to 0, xR in bits 21 to 16,        mR * 2^(-xR), close to n / sum[k]
               bits 31 to 22 are 0
Z[k]           22 bits, 8 fraction bits, saturates at          S[k] R[k], Z[k] / 256 is the power of the
               2^22 - 1                                        bin over its noise power plus eps
T_c            32 bits, integer                                sum of Z[k] over band c, never overflows
=============  ==============================================  ===========================================

P[k] fills the top 2W bits of a power word (P * 2^F < 2^32), so the average
keeps F bits below the power LSB. A constant P is then approached to within
(2^a - 1) / 2^F of a power LSB, which is below half an LSB at W = 12.

Table Operation
---------------

The kind of a window is chosen at its first bin (see Window Control). Every
taken bin of the window then updates the tables as given below, where S is
the word that the power table holds at index k, a is ``avg_shift`` and eps
is ``noise_eps``.

===========  ======================================  =======================  ================
Kind         Power table word written                Noise table              Decision
===========  ======================================  =======================  ================
Quiet first  P + eps                                 not accessed             none
Quiet add    min(S + P + eps, 2^32 - 1)              not accessed             none
Pass         P * 2^F                                 R written from S         none
First        P * 2^F                                 R read                   when noise_valid
Average      S + floor((P * 2^F - S) / 2^a)          R read                   when noise_valid
Discard      not accessed                            not accessed             none
Ignore       not accessed                            not accessed             none
===========  ======================================  =======================  ================

The average is computed in signed arithmetic of 33 bits. Its result lies
between P * 2^F and S, so it needs no saturation. With eps constant a quiet
sum of n windows is the sum of P over the windows plus n * eps, and R is
therefore close to n / (sum of P + n * eps).

Noise Reciprocal
~~~~~~~~~~~~~~~~

A pass writes R[k] from the quiet sum D read at index k and the number n of
windows in the sum (1 to 128). The reciprocal comes from a table of 128
values, without refinement, in these steps::

   D  = 1 if the sum is 0 (only possible with eps = 0), else the sum
   e  = floor(log2 D), from 0 to 31
   i  = floor(D * 2^(7 - e)) - 128, the seven bits below the leading one
   Tv = round(2^24 / (257 + 2i)), from 32,832 to 65,281
   N  = n * Tv
   L  = bit length of N, from 16 to 23
   mR = floor(N / 2^(L - 16))
   xR = 32 + e - L, from 9 to 47

Tv is the reciprocal at the centre of the table's segment, and the
quotients 2^24 / (257 + 2i) have no halves, so the rounding has no ties.
The relative error of R against n / D is at most 0.4%, which is small beside
the spread of a noise estimate over at most 128 windows.

Normalized Power
~~~~~~~~~~~~~~~~

A bin of a First or Average window is normalized with the power word S' that
it has just written and the R[k] read from the noise table::

   Ls = bit length of S', from 0 to 32
   mS = S' and sS = 0 if Ls is 16 or less, else mS = floor(S' / 2^(Ls - 16)) and sS = Ls - 16
   M  = mS * mR
   r  = xR + F - 8 - sS
   Z  = min(floor(M * 2^(-r)), 2^22 - 1)

A shift r of zero or less comes only with sS of 5 or more, and Z then
saturates. Z saturates at 16,384 times the noise power (42 dB), which also
limits the weight of a narrow interferer in a band sum.

Band Sums and Decision
~~~~~~~~~~~~~~~~~~~~~~

T_c is the sum of Z[k] over the bins of the window with lo_c <= k <= hi_c,
compared as unsigned numbers. A band with lo_c > hi_c is empty and has
T_c = 0, and ranges may overlap.

Each window is decided with a mask of its own, the taken mask. It is a
register of eight bits on ``clk``, which is loaded from ``band_mask`` on the
edge that starts the arg max of the window (see Timing), so a change of
BAND_MASK never takes effect within a window. A band is enabled in the
window if its bit of the taken mask is 1. The decision c* is the lowest
enabled c whose T_c equals the largest sum of the enabled bands, so a tie
goes to the lower band. A disabled band is never decided, however large
its sum.

When the last bin of a First or Average window has been taken, the decision
is reported if ``noise_valid`` is high at that time (see Timing) and the
taken mask enables at least one band. A report loads c* into
``decision_band`` and toggles ``decision_seq``. A window whose last bin is
not taken, or whose taken mask enables no band, reports nothing, and
``decision_band`` and ``decision_seq`` keep their values, as they do while
``noise_valid`` is low.

Window Control
--------------

Normal Operation
~~~~~~~~~~~~~~~~

In search every used window is of kind Average and reports its decision.
When a quiet slot begins, the first quiet window starts a sum in the power
table, which from then on holds no signal estimate, and no decision is
reported. Quiet windows are added until the sum holds 2^m windows, where m
is ``noise_log2``. The window after the last one summed is the pass. It is
either the first non-quiet window or the window after the 2^m-th quiet
window. The pass writes R[k] for every bin and restarts the power table
with S = P of its own bins. Decisions resume with the window after the
pass. ``noise_valid`` rises with the last write of the first pass after
reset and stays high until the next reset.

The first window after a reset or restart is flagged by the FFT with
``in_discard`` and is discarded. The first window used after it writes
S = P instead of averaging (kind First).

Long Quiet Slot
~~~~~~~~~~~~~~~

A quiet slot can last longer than 2^m windows. Its pass then falls on a
quiet window, and the slot is closed. The noise table is written once per
slot, so further quiet windows of a closed slot are ignored and report no
decision. The first non-quiet window ends a closed slot and is of kind
First, because the power table then holds the noise power of the pass
window.

A closed slot also ends when ``quiet_now`` has been seen low, so that a new
slot can start even if no non-quiet window comes between the two. A window
reaches the detector about one window after its samples entered the FFT,
so a quiet window that arrives shortly after the fall may still hold
samples of the closed slot. A quiet window therefore starts a new slot only
if the fall was seen before the first bin of the previous window, and is
ignored otherwise. The rules under Classification give the exact edges.

Classification
~~~~~~~~~~~~~~

The window control keeps the state listed below. Every register takes its
reset value when ``rst_n`` is low.

=================  =====  ================================================================
State              Reset  Meaning
=================  =====  ================================================================
open               0      a window is open
fresh              1      the power table holds no signal estimate
n                  0      number of quiet windows in the sum (0 to 128)
pass count         0      n of the latest pass
closed             0      the slot is closed
fell               0      ``quiet_now`` was seen low since the slot was closed
fell before        0      fell as it was at the previous first bin
noise_valid        0      a complete reciprocal set is in the noise table
=================  =====  ================================================================

At the edge that takes a first bin, the kind of the window is given by the
first row of the following table whose condition holds, with q =
``in_quiet`` and d = ``in_discard``. The last column gives the state that
the same edge writes.

===  ============================================  ===========  ====================================
Row  Condition                                     Kind         State written
===  ============================================  ===========  ====================================
1    d = 1                                         Discard      n = 0, fresh = 1, closed = 0
2    closed = 1, q = 1 and fell before = 0         Ignore
3    n > 0, q = 1 and n < 2^m                      Quiet add    n = n + 1
4    n > 0                                         Pass         pass count = n, n = 0, fresh = q,
                                                                closed = q
5    q = 1                                         Quiet first  n = 1, fresh = 1, closed = 0
6    fresh = 1                                     First        fresh = 0, closed = 0
7    otherwise                                     Average      closed = 0
===  ============================================  ===========  ====================================

The same edge sets fell before to 0 if the window is a Pass with q = 1, and
otherwise to fell OR NOT ``quiet_now``. At every edge with ``restart`` low,
fell becomes NOT ``quiet_now`` OR (fell AND NOT c), where c is 1 only at the
edge that takes the first bin of a Pass with q = 1. The value of fell on
the right of these rules is the one before the edge.

Restart and Reset
~~~~~~~~~~~~~~~~~

At every edge with ``restart`` high no bin is taken, and the open window is
closed without a decision. The same edge sets n, closed, fell and fell
before to 0 and fresh to 1. The tables, pass count, ``noise_valid``, the
taken mask, ``decision_band`` and ``decision_seq`` keep their values. Bins
taken before the restart complete their table writes, and a window whose
last bin was taken before it still reports its decision.

A restart during a quiet slot drops the sum, and the next quiet window
starts a new one. A restart during a pass leaves the reciprocals written so
far in place. The noise table then holds a mix of the new and the previous
set, and ``noise_valid`` keeps its value. After a reset it therefore stays
low until a pass completes.

``rst_n`` sets every register of the detector to its reset value, so
``noise_valid``, ``decision_band`` and ``decision_seq`` are 0 and the taken
mask is 0xFF. The tables are not cleared, and no decision is reported until
a pass has completed. The cfg reset does not reach the taken mask.

Timing
------

The steps of a bin are listed below, counted in edges after edge E that
takes the bin. A table access is given at the edge at which the macro
samples it.

=========  ========================================  ==========================  ==================
Edge       First and Average                         Pass                        Quiet
=========  ========================================  ==========================  ==================
E + 1      I^2                                       I^2                         I^2
E + 2      Q^2, power table read                     Q^2, power table read       Q^2, read (add)
E + 3      P and the table operand                   P and the table operand     P + eps
E + 4      new S, noise table read                   new S, Tv and n             new sum
E + 5      power table write, S normalized           power table write, n Tv     power table write
E + 6      mS and mR                                 noise word
E + 7      mS mR                                     noise table write
E + 8      Z and band flags
E + 9      band sums, two bands an edge, to E + 12
E + 10     arg max, two bands an edge, to E + 13
=========  ========================================  ==========================  ==================

The latencies follow from the schedule and are listed below. They hold for
every ``FFT_WIDTH``.

==================================================================  ===============
Event                                                               Edges after E
==================================================================  ===============
taken mask loaded, E takes a last bin                               9
``decision_band`` and ``decision_seq`` change, E takes a last bin    13
``noise_valid`` rises, E takes the last bin of the first pass       7
==================================================================  ===============

A decision is reported at edge E + 13 if ``noise_valid`` is high before
that edge. A pass writes the noise table at E + 7 and the next window reads
it no earlier than E + 8, so the window after a pass uses the new set.

The configuration inputs are read as bins pass the steps. ``noise_log2`` is
read at the edge that takes a first bin, ``noise_eps`` at edge E + 3,
``avg_shift`` at edges E + 3 and E + 4, and ``band_lo`` and ``band_hi`` at
edge E + 8. A change while bins are in flight can therefore mix the old
and the new setting within one window. ``band_mask`` is read once per
window, into the taken mask at edge E + 9 of its last bin, four edges
before the decision. A BAND_MASK value written on a cfg edge before that
edge applies to the window, and one written on that edge or later applies
from the next window.

The path from the BAND_MASK flops (cfg) to the taken mask is a synchronous
cfg-to-core path. It is timed against one core period of 10 ns with the
setup uncertainty, and has no path exception. The path from the same
flops to the sync control's band register is timed in the same way.

Implementation
--------------

The detector has two multipliers, each with a registered output. I^2 and
Q^2 share one W x W signed multiplier on consecutive cycles. A 16 x 16
unsigned multiplier forms n Tv in a pass and mS mR in search. The kind,
flags and index of a bin are written once, into one of two words in turn,
because bins come at least four cycles apart and the eight steps of the
schedule hold at most two of them.

Each band sum is a 32-bit register of its own. The four pairs of bands
pass two shared adders in turn, so that every pair passes once in the four
cycles of a bin. A sum is clocked through its own clock gate, which opens
only on the edges that clear the sum or add a bin of its band. The arg max
reads the pair that left the adders on the edge before, two bands an edge,
and orders the pairs by a key that holds, from the top bit down, e_c, T_c
and 7 - c, where e_c is band c's bit of the taken mask. An enabled band
therefore ranks above every disabled one, and among the enabled bands the
lower band wins a tie. The decision is loaded only if the top bit of the
winning key is 1.

The taken mask is clocked on ``fft_clk`` without a gate of its own and
keeps its value while the FFT and detector clocks are stopped. A restart
neither loads nor clears it. It is loaded on the ninth running edge after
the window's last bin, with ``band_mask`` as it is on that edge, even
where the clock stopped in between.
