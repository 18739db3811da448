.. ============================================================================
.. halfband.rst : quarter-rate shift and half-band decimator
.. ============================================================================

Half-Band Decimator
===================

The half-band decimator ``rxfe_halfband`` turns the raw 12-bit ADC samples,
which arrive from the raw-sample crossing at about one every second core
cycle, into complex samples at 25 MS/s, one every fourth core cycle, for the
FFT. It multiplies the real samples by (-j)^n, which shifts the spectrum by
-12.5 MHz so that the bands at 2 to 12 MHz land at -10.5 to -0.5 MHz. A 35-tap
half-band low-pass filter then removes the image of the negative frequencies,
and every second sample is kept. After the shift the real part is zero at odd
samples and the imaginary part at even samples, so the real output is a
delayed copy of one even sample and the imaginary output is a 9-pair
symmetric filter over the odd samples.

The output keeps the ADC step at ``FFT_WIDTH`` = 12, so a full-scale real tone
gives a complex amplitude of half scale (1,024). Other widths scale the output
by 2^(FFT_WIDTH-12).

Ports
-----

The ports are listed below. All are on the core clock.

=============  =========  ===========  ==================================================
Port           Direction  Width        Description
=============  =========  ===========  ==================================================
``clk``        in         1            core clock
``rst_n``      in         1            reset, active low (the crossing's link reset)
``scan_en``    in         1            opens both clock gates of the unit while high
``in_valid``   in         1            ``in_sample`` holds a new ADC sample
``in_sample``  in         12           ADC sample, two's complement
``out_valid``  out        1            high for one cycle with each output sample
``out_i``      out        FFT_WIDTH    real part, valid only while ``out_valid`` is high
``out_q``      out        FFT_WIDTH    imaginary part, valid only while ``out_valid`` is high
=============  =========  ===========  ==================================================

Sample grid
-----------

The filter works on a fixed grid. The first ``in_valid`` after reset starts it,
and a sample is taken every second cycle from two cycles after that first
arrival. The takes are numbered n = 0, 1, 2 and so on. Even takes fill the
real path and odd takes the filter path, and output m is computed from takes
up to 2m + 1.

Arriving samples wait in a two-entry queue. A take removes the oldest entry,
so in normal operation the queue delays each sample by two cycles and absorbs
a one-cycle wobble of the crossing in either direction. Two special cases
keep the grid running:

* A take from an empty queue uses the value 0.
* A sample that arrives while the queue holds two samples and no take is made
  in that cycle is dropped.

Output m appears with ``out_valid`` high exactly 8 cycles after take 2m + 1,
so outputs come every fourth cycle once the grid runs. With samples arriving
every second cycle, ``out_valid`` for output m is high 12 cycles after the
``in_valid`` of sample 2m.

Filter
------

The filter is h[k], k = 0 to 34, with h[17] = 1/2, the other even-lag taps
zero, and the odd-lag taps given below in units of 2^-13. The taps come from
``model/halfband_taps.py``, which fits a minimax response with reweighted
least squares and then adjusts the rounded integers.

===  ======================  ===========
t    Lag from centre         h * 2^13
===  ======================  ===========
0    +/- 1                   2592
1    +/- 3                   -825
2    +/- 5                   450
3    +/- 7                   -278
4    +/- 9                   177
5    +/- 11                  -110
6    +/- 13                  67
7    +/- 15                  -37
8    +/- 17                  21
===  ======================  ===========

The quantized response is given in the next table, measured on a dense
frequency grid from the integer taps.

=====================================  ====================
Property                               Value
=====================================  ====================
Passband, 0 to 10.5 MHz                within +/- 0.021 dB
Stopband, 14.5 to 25 MHz               at most -52.4 dB
Gain at DC                             1.0022
=====================================  ====================

Arithmetic
----------

Let x[n] be take n as a signed integer, with x[n] = 0 for n < 0 because reset
clears the sample lines, and let s = 25 - FFT_WIDTH. The magnitudes
c = (2592, 825, 450, 278, 177, 110, 67, 37, 21) are used because the signs of
the taps and of the shift cancel for every pair. Output m is computed as
follows.

1. Pair sums: d[t] = x[2m - 15 + 2t] - x[2m - 17 - 2t] for t = 0 to 8, each a
   13-bit value.
2. Filter sum: S = 2^(s-1) + sum over t of c[t] d[t], exact in 27 bits. Taps 0
   to 7 use two multipliers over four cycles, tap 8 is 16 d + 4 d + d.
3. Imaginary part: ``out_q`` = sat((-1)^(m+1) * floor(S / 2^s)).
4. Real part: ``out_i`` = sat((-1)^m * r(x[2m - 16] * 2^(FFT_WIDTH-13))), where r
   rounds half to even and is exact for ``FFT_WIDTH`` of 13 or more.

Here sat() clamps to the range -2^(FFT_WIDTH-1) to 2^(FFT_WIDTH-1) - 1. The
sum S rounds half up, which differs from rounding half to even only when S is
an exact half, a case too rare to bias the spectrum. The real part rounds half
to even because at ``FFT_WIDTH`` = 12 every odd sample is an exact half.

Up to rounding and saturation, the output equals 2^(FFT_WIDTH-12) times
z[m] = sum over k of h[k] y[2m + 1 - k], with y[n] = (-j)^n x[n].

Reset
-----

While ``rst_n`` is low the queue is empty, the grid is stopped, the sample
lines hold zeros and ``out_valid`` is low. After reset the first output
appears 12 cycles after the first ``in_valid``. Outputs 0 to 16 use the zeros
left by reset as earlier samples.
