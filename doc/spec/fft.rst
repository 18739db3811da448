.. ============================================================================
.. fft.rst : 1024-point radix-2^2 SDF FFT
.. ============================================================================

FFT
===

The FFT ``rxfe_fft`` is a 1,024-point radix-2^2 single-path delay-feedback
pipeline on the gated clock ``fft_clk``. It takes one complex sample from the
half-band decimator every fourth cycle, transforms back-to-back windows of
1,024 samples, and returns every bin of every window, one bin every fourth
cycle, in bit-reversed order with its natural index. Each stage pair halves
its result once, so the output is the DFT divided by 32, saturated to
``FFT_WIDTH`` bits.

Ten butterflies in five pairs hold delay lines of 512 down to 1 samples. The
512 and 256 lines use the 512x32 and 256x32 SRAMs, the 128 line uses a 64x64
SRAM with two samples per word, the 64 line uses the second 64x64 SRAM, and
the lines of 32 samples and less are flops. A twiddle multiplier follows each
of the first four pairs and uses one real multiplier over the four cycles of a
sample.

Ports
-----

The ports are listed below. All are on ``fft_clk`` except the three inputs
of the stage clock gates, which are on the core clock.

===============  =========  ==========  ==================================================
Port             Direction  Width       Description
===============  =========  ==========  ==================================================
``clk``          in         1           ``fft_clk``
``root_clk``     in         1           core clock ahead of the FFT gate, for the stage gates
``gate_enable``  in         1           enable of the FFT gate
``scan_en``      in         1           opens every stage gate in scan shift
``rst_n``        in         1           core reset, active low
``restart``      in         1           synchronous restart, from sync control or the link reset
``in_valid``     in         1           ``in_i``, ``in_q`` and ``in_quiet`` hold a new sample
``in_i``         in         FFT_WIDTH   real part, two's complement
``in_q``         in         FFT_WIDTH   imaginary part, two's complement
``in_quiet``     in         1           quiet-slot flag, sampled with each sample
``out_valid``    out        1           high for one cycle with each bin
``out_index``    out        10          natural bin index k
``out_i``        out        FFT_WIDTH   real part of bin k, held until the next bin
``out_q``        out        FFT_WIDTH   imaginary part of bin k, held until the next bin
``out_first``    out        1           first bin of a window (k = 0)
``out_last``     out        1           last bin of a window (k = 1023)
``out_quiet``    out        1           quiet tag of the window, constant over its bins
``out_discard``  out        1           the window is the first after reset or restart
===============  =========  ==========  ==================================================

Samples and windows
-------------------

The FFT runs on a grid of slots of exactly four cycles, because every stage
works on a fixed cycle of the slot. After reset, and after ``restart`` falls,
the grid waits for ``in_valid``. That sample starts the grid and becomes slot
0, and each later slot takes the sample that arrived since the previous slot.
The half-band decimator delivers a sample every fourth cycle, so in normal
operation every slot takes exactly one new sample, one cycle after its
``in_valid``. Window w is made of slots 1024 w to 1024 w + 1023.

Two special cases keep the grid running:

* A slot for which no sample arrived takes the value 0 with ``in_quiet`` low.
* A sample that arrives before the slot has taken the previous one replaces
  it.

The quiet tag of a window is the ``in_quiet`` of its first sample AND the
``in_quiet`` of its last sample, each sampled in its ``in_valid`` cycle.

``restart`` is a synchronous level. While it is high the grid is stopped, the
slot count returns to 0, a held sample is dropped, pending window tags are
cleared, no bin is output and a sample presented with ``in_valid`` is ignored.
Bins of windows that were in progress are not output afterwards.
The next window to be output after reset or restart carries ``out_discard``
on all of its bins. Reset has the same effect.

``restart`` is also high while the link reset of the core side is
asserted, as during an adc reset alone, when no sample arrives.
The FFT then forms no window of the zeros that it would take in empty
slots, and once samples flow again its grid starts on the first of them
with the first window discarded.

Stage order and arithmetic
--------------------------

The bins of a window follow from its 1,024 samples alone. The delay lines are
never cleared, but a line location is always written by a window before that
window reads it, so stale or power-up contents reach only bins that are not
output. Window 0 is still marked for discard as the system requires.

The transform is described on a sequence v of 1,024 complex integers, which
starts as the window's samples in slot order. Pair p = 1 to 5 works on blocks
of N = 1024 / 4^(p-1) consecutive elements. Within each block, with H = N/2
and Q = N/4:

1. First butterfly (line H): for m = 0 to H - 1, A[m] = h(v[m] + v[m + H]) and
   B[m] = h(v[m] - v[m + H]), where h(u) = floor(u / 2) with the lowest bit
   set when u is odd. h rounds half to odd, which needs no carry and cannot
   overflow. Real and imaginary parts are treated alike.
2. Second butterfly (line Q): take group k1 = 0 as A and group k1 = 1 as B.
   For n = 0 to Q - 1, a = group[n] and b = group[n + Q], with b replaced by
   -j b = (b_q, -b_i) in group k1 = 1. The outputs are a + b (k2 = 0) and
   a - b (k2 = 1), without scaling.
3. Order: the result for (k1, k2, n) is placed at block position
   t = H k1 + Q k2 + n.
4. Twiddle, pairs 1 to 4: the element at block position t is multiplied by
   W^e, W = exp(-j 2 pi / 1024), with e = 4^(p-1) n (k1 + 2 k2) mod 1024.
   For a + j b and table values c = C_cos(e), s = C_sin(e), the results are
   re = sat(floor((a c + b s + 4096) / 8192)) and
   im = sat(floor((b c - a s + 4096) / 8192)), each saturated to
   ``FFT_WIDTH`` + p bits. This rounds half up.

After pair 5 the sequence position t holds bin k = bitrev10(t), which is
saturated to ``FFT_WIDTH`` bits and output in position order.

The widths that follow from this are listed below, with W = ``FFT_WIDTH``. No
value overflows except where saturation is stated.

======  ===============  ================  ==============  =================
Pair    Input width      Line width        Pair output     Twiddle output
======  ===============  ================  ==============  =================
1       W                W + 1             W + 1           W + 1
2       W + 1            W + 2             W + 2           W + 2
3       W + 2            W + 3             W + 3           W + 3
4       W + 3            W + 4             W + 4           W + 4
5       W + 4            W + 5             W + 5           none, saturated to W
======  ===============  ================  ==============  =================

A line holds a sample of the pair input or a difference, so both lines of a
pair have width W + p, and the first butterfly output returns to W + p - 1
after halving. A twiddle output saturates only when the complex magnitude of
the input samples comes near full scale in both parts at once.

Twiddle table
-------------

Each twiddle stage reads a quarter-wave cosine table T(i) =
floor(8192 cos(2 pi i / 1024) + 0.5) for i = 0 to 256, a 14-bit unsigned
value with T(0) = 8192 and T(256) = 0. With q = floor(e / 256) and
r = e mod 256, the table gives the values below.

=====  ===============  ===============
q      C_cos(e)         C_sin(e)
=====  ===============  ===============
0      T(r)             T(256 - r)
1      -T(256 - r)      T(r)
2      -T(r)            -T(256 - r)
3      T(256 - r)       -T(r)
=====  ===============  ===============

The four products of a sample are made in the order a c, b s, b c, a s on
one multiplier, and every product is registered. The stage of pair 1 uses all
257 entries, the later stages every 4th, 16th and 64th entry.

Output
------

Bin k of window w is output in slot 1024 w + 1023 + t, where t is the bin's
position (k = bitrev10(t)), so the bins of a window follow each other every
fourth cycle. ``out_valid`` is high for one cycle per bin. ``out_index``,
``out_first`` and ``out_last`` change only with ``out_valid``, and
``out_quiet`` and ``out_discard`` change with the first bin of a window.
``out_i`` and ``out_q`` are valid from the ``out_valid`` cycle until the next
one.

Bin k is at k * 25 MHz / 1024 for k < 512 and at (k - 1024) * 25 MHz / 1024
for k of 512 and more. After the half-band shift, an ADC tone at f lands in
bin round((f - 12.5 MHz) * 1024 / 25 MHz) mod 1024.

At regular input the first bin of a window has ``out_valid`` high 4,124
cycles after the ``in_valid`` of the window's first sample. This is 1,023
slots of delay lines plus 32 cycles of pipeline, and the last bin follows
4,092 cycles later.

Against the exact DFT/32 of the same window, the error per bin measured at
``FFT_WIDTH`` = 12 was at most 5.6 LSB and 1.7 LSB rms, over 40 windows of
noise and tones and for bins that do not saturate.

Schedule and memories
---------------------

Every operation has a fixed cycle after the slot's take cycle, which is the
cycle after ``in_valid``. The schedule is listed below, with the butterfly
cycle of each butterfly and the multiply and sum cycles of each twiddle stage.
A read presented in cycle c returns data in cycle c + 2, and a line is read
and written at the same address in each slot.

=====================  ======  ===============  ==========  ===========  ===========
Stage                  Line    Memory           Work        SRAM read    SRAM write
=====================  ======  ===============  ==========  ===========  ===========
Pair 1, first          512     512x32           1           -1           2
Pair 1, second         256     256x32           2           0            3
Twiddle 1                                       3 to 7
Pair 2, first          128     64x64, packed    8           6, even      9, odd
Pair 2, second         64      64x64            9           7            10
Twiddle 2                                       10 to 14
Pair 3                 32, 16  flops            15, 16
Twiddle 3                                       17 to 21
Pair 4                 8, 4    flops            22, 23
Twiddle 4                                       24 to 28
Pair 5                 2, 1    flops            29, 30
Output                                          31
=====================  ======  ===============  ==========  ===========  ===========

The packed 128 line reads a word in slots of even line position and writes it
in slots of odd position, so its macro sees one read and one write of a
two-sample word every eight cycles. The even sample is held in a register
until its odd partner is ready. The word formats are listed below. Each
component is sign-extended to 16 bits.

===============  ==========  ===============================================
Memory           Line        Word
===============  ==========  ===============================================
512x32           512         [31:16] real, [15:0] imaginary
256x32           256         [31:16] real, [15:0] imaginary
64x64            128         [63:32] even-position sample, [31:0] the next
64x64            64          [31:0] as for 512x32, [63:32] zero
===============  ==========  ===============================================

A flop line of L samples is L words of one sample each, which shift by one
word on the stage's butterfly cycle. Each stage has one clock gate, which
opens on its butterfly cycle while the grid runs and ``gate_enable`` is high.
The line, the output register and the SRAM write data of the stage are
clocked through it, so they load once per slot. Each twiddle stage has three
gates, one for the first product of each part (two cycles in four), one for
the real part and one for the imaginary part (one cycle in four each). Both
parts are read by the next butterfly in its butterfly cycle. The sample
register at the FFT input has a gate of its own, which opens on the take
cycle.

The butterfly selects, the SRAM requests and the twiddle load step are
decoded one cycle ahead from the next state of the slot counter into
registers beside each stage. Within the stages the counter then reaches only
these registers, the SRAM addresses and the twiddle exponents.
