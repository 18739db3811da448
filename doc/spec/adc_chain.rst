.. ============================================================================
.. adc_chain.rst : ADC capture, delay buffer, NCO, mixer and CIC
.. ============================================================================

ADC Chain
=========

The adc domain contains the receive chain up to the baseband crossing. The
capture register takes one 12-bit sample per ``adc_clk`` cycle and feeds both
the raw sample crossing to the spectrum path and the delay buffer. The delay
buffer holds each sample until the band decision for its window is in place.
The mixer multiplies the delayed sample by the NCO's complex oscillator, which
moves the selected band to 0 Hz, and the CIC decimates the result by 8 into
the baseband crossing. Every unit in this section runs on ``adc_clk`` at one
sample per cycle, and only the CIC output runs at 6.25 MS/s.

Cycles in this section are adc cycles. Cycle 0 is the first cycle after the
adc domain leaves reset, and a signal "in cycle n" is its value between the
edge that starts cycle n and the edge that ends it. The latencies of the
units are listed below.

=============  ==========================================  ====================
Unit           From, to                                    Latency (cycles)
=============  ==========================================  ====================
ADC capture    ``adc_data`` at an edge, to ``sample``      1
Delay buffer   ``in_sample`` to ``out_sample``             5 (W + 1)
NCO            ``load`` to the first new ``cos_out``       3
Mixer          ``sample`` and ``cos_in`` to ``out_i``      1
CIC            newest input sample to ``out_valid``        6
=============  ==========================================  ====================

W is the delay setting in words (``delay_words``, DELAY.WORDS), with 0
standing for 1024.

Ports
-----

The ports of the five modules are listed below. Every port is on
``adc_clk``, and the signed ports are two's complement.

===============  ===============  ===  =====  =============================================
Module           Port             Dir  Width  Description
===============  ===============  ===  =====  =============================================
``rxfe_adc_in``  ``rst_n``        in   1      adc reset
``rxfe_adc_in``  ``adc_data``     in   12     ADC pins, signed
``rxfe_adc_in``  ``sample``       out  12     captured sample
``rxfe_delay``   ``rst_n``        in   1      adc reset
``rxfe_delay``   ``in_sample``    in   12     captured sample
``rxfe_delay``   ``delay_words``  in   10     W, from the configuration crossing
``rxfe_delay``   ``out_sample``   out  12     delayed sample
``rxfe_nco``     ``rst_n``        in   1      adc link reset (adc or core)
``rxfe_nco``     ``load``         in   1      one cycle high with a new ``word``
``rxfe_nco``     ``word``         in   32     increment, f / 50 MHz x 2^32
``rxfe_nco``     ``cos_out``      out  14     round(8191 cos), signed
``rxfe_nco``     ``sin_out``      out  14     round(8191 sin), signed
``rxfe_mixer``   ``rst_n``        in   1      adc reset
``rxfe_mixer``   ``sample``       in   12     delayed sample, signed
``rxfe_mixer``   ``cos_in``       in   14     from ``cos_out``
``rxfe_mixer``   ``sin_in``       in   14     from ``sin_out``
``rxfe_mixer``   ``out_i``        out  16     in-phase product, signed
``rxfe_mixer``   ``out_q``        out  16     quadrature product, signed
``rxfe_cic``     ``rst_n``        in   1      adc reset
``rxfe_cic``     ``in_i``         in   16     from ``out_i``
``rxfe_cic``     ``in_q``         in   16     from ``out_q``
``rxfe_cic``     ``out_valid``    out  1      one cycle high with each output
``rxfe_cic``     ``out_i``        out  16     decimated I, signed, held between outputs
``rxfe_cic``     ``out_q``        out  16     decimated Q, signed, held between outputs
===============  ===============  ===  =====  =============================================

ADC Capture
-----------

The capture register takes ``adc_data`` on every adc edge. No logic stands
in front of it, because the pins arrive up to 9.0 ns after the ``adc_clk``
pin. A pin value taken on the edge that ends cycle n is at ``sample`` in
cycle n + 1. While the adc reset is asserted the register holds 0, so
``sample`` is 0 in cycle 0 and the first pin value is taken on the edge
that ends cycle 0.

Delay Buffer
------------

Storage and Slots
~~~~~~~~~~~~~~~~~

The delay buffer uses the 1024x64 SRAM with five samples in each word.
Sample k of a word (k = 0 to 4) is held in bits 12 k + 11 to 12 k, and bits
63 to 60 are written as 0. The buffer works in slots of five cycles, and
slot t covers cycles 5 t to 5 t + 4, and the slot phase is the cycle
number modulo 5. In every slot it writes the five samples of that slot as word t
and reads one older word, as the following table shows.

=====  =========================================================================
Phase  Action
=====  =========================================================================
0      ``in_sample`` is taken as sample 0 of word t
1      ``in_sample`` is taken as sample 1, W is sampled and the read address is
       set to t - W, modulo 1024
2      read request, and ``in_sample`` is taken as sample 2
3      ``in_sample`` is taken as sample 3
4      write request of word t at address t modulo 1024, with ``in_sample`` as
       sample 4 directly from the capture register, and read data arrives
=====  =========================================================================

The word read in slot t is sent out one sample per cycle in slot t + 1,
sample k in phase k. Each SRAM request is driven from registers, and the
read data goes straight into the SRAM wrapper's read register, which holds
it from phase 4 of slot t to phase 3 of slot t + 1.

Delay
~~~~~

With W constant, ``out_sample`` in cycle n equals ``in_sample`` in cycle
n - 5 (W + 1). W = 0 reads the address that is written later in the same
slot. It therefore gives the oldest word in the buffer and acts as
W = 1024. The delay from the ADC pins is one cycle longer, because of the
capture register. Some settings are listed below.

============  =================  ============
W             Delay (samples)    Delay (us)
============  =================  ============
1             10                 0.2
830 (reset)   4,155              83.1
1023          5,120              102.4
0             5,125              102.5
============  =================  ============

Changing the Delay
~~~~~~~~~~~~~~~~~~

W is sampled once per slot, on the edge that ends phase 1, and the word read
with it is sent out in the next slot. A W that is replaced at
``delay_words`` before the edge that samples it is never used. A new W
therefore takes effect at a word boundary, the start of a slot, 4 to 8
cycles after it appears at ``delay_words``. Before that boundary
``out_sample`` follows the old delay and from it the new one. When the delay grows by d words, the last 5 d
samples are given again, and when it shrinks by d words, 5 d samples are
skipped. This happens once at the boundary, and every sample sent out is
still a whole stored sample.

Start after Reset
~~~~~~~~~~~~~~~~~

The SRAM keeps its contents through reset and holds random data after
power-up. The buffer therefore keeps a write pointer and a flag that is set
once all 1,024 words have been written, both cleared by the adc reset. A
word read from an address that has not been written since the reset is sent
out as five samples of 0. After reset ``out_sample`` is 0 for the first
5 (W + 1) cycles and then follows ``in_sample``, exactly as if the input had
been 0 before the reset. The same rule holds after a change of W. A delay
that grows beyond the data written since the reset gives samples of 0 until
the data reaches it. While the adc reset is asserted ``out_sample`` is 0.

NCO
---

The NCO is a 32-bit phase accumulator with a quarter-wave table. The
increment register takes ``word`` on each edge at which ``load`` is high,
and the accumulator adds the increment on every edge. The output frequency is
increment / 2^32 x 50 MHz, so NCO_WORD[c] = round(f_c / 50 MHz x 2^32) places
band c at 0 Hz.

The table phase p is accumulator bits 31 to 22. With quadrant q = p[9:8] and
index i = p[7:0], the outputs are built from the 256-entry table
T(i) = round(8191 sin(2 pi i / 1024)), rounded half away from zero, and from
T(256) = 8191, which lies one past the table. The four quadrants are listed
below.

========  ============  ============
q         ``sin_out``   ``cos_out``
========  ============  ============
0         T(i)          T(256 - i)
1         T(256 - i)    -T(i)
2         -T(i)         -T(256 - i)
3         -T(256 - i)   T(i)
========  ============  ============

The result equals round(8191 sin(2 pi p / 1024)) and
round(8191 cos(2 pi p / 1024)) for every p. The table is read directly from
the accumulator register, and the signed values are registered at
``cos_out`` and ``sin_out``. The outputs in cycle n + 1 therefore belong to
the accumulator in cycle n.

The NCO is reset by the adc link reset, which is asserted when either the
adc or the core reset is. The reset sets the increment and the accumulator
to 0, ``cos_out`` to 8191 and ``sin_out`` to 0, which is the table value at
phase 0. The NCO stays at phase 0 until the core resends the current band's
word on the retune crossing.

Mixer
-----

The mixer multiplies the delayed sample x by the oscillator and rounds each
product to 16 bits:

   out_i = (x cos + 512) >> 10

   out_q = (512 - x sin) >> 10

where the shift is arithmetic. The outputs in cycle n + 1 are computed from
``sample``, ``cos_in`` and ``sin_in`` in cycle n, and the multipliers feed
the output registers directly. The result lies between -16,382 and 16,382.
While the adc reset is asserted both outputs are 0.

Retune Latency
--------------

A retune reaches the NCO as one cycle of ``load`` with the new word. If
``load`` is high in cycle c, the registers take the new word as listed
below.

======================  =====================================  ============
Register                First value that uses the new word     Cycle
======================  =====================================  ============
Increment               the new word                           c + 1
Accumulator             old phase plus one new increment       c + 2
``cos_out``             table value of that phase              c + 3
``out_i``, ``out_q``    first product on the new word          c + 4
======================  =====================================  ============

The first mixer product on the new word is therefore taken on the fourth adc
edge, counting the edge that samples ``load`` as the first. This is two
cycles less than the adc part of the retune budget, because the table takes
one stage and the mixer multiplies straight from the NCO registers.

CIC
---

The CIC is of order 3 with a rate of 8 and a differential delay of 1. Its
integrator and comb registers are 25 bits wide and wrap, which covers the
growth of 3 log2(8) = 9 bits on a 16-bit input. The three integrators run every cycle
from the registered mixer output x, each adding the previous value of the
stage before it. Each output starts a chain of three comb stages on
successive cycles, and the last one rounds the result to 16 bits.

Each output is a 22-tap filter of the input:

   y[j] = (256 + sum over k = 0 to 21 of h_k x[8 j - 4 - k]) >> 9

where x[n] is ``in_i`` (or ``in_q``) in cycle n, x[n] = 0 for n < 0, the
shift is arithmetic, and h is the cube of an 8-sample moving sum, listed
below. The taps add up to 512, so the DC gain is 1. For any 16-bit input
the sum lies within the 25-bit range, and the wrapping never changes a
result.

=========  ===========================================================
k          h_k
=========  ===========================================================
0 to 10    1, 3, 6, 10, 15, 21, 28, 36, 42, 46, 48
11 to 21   48, 46, 42, 36, 28, 21, 15, 10, 6, 3, 1
=========  ===========================================================

``out_valid`` is high in cycles 8 j + 2 (j = 0, 1, 2 and so on), and
``out_i`` and ``out_q`` hold y[j] from cycle 8 j + 2 until the next output.
The newest input in output j is x[8 j - 4], 6 cycles before its
``out_valid``, and output 0 is always 0. The decimation phase follows from
the adc reset alone and does not change with a retune or with the delay.
While the adc reset is asserted ``out_valid`` is low and every register is 0.

Resets
------

The units take the resets listed below. The adc reset is asserted and
released on adc edges, and the link reset is the adc reset combined with a
synchronized copy of the core reset.

============  ==========  ===============================================  ===============================================
Unit          Reset       While asserted                                   After release
============  ==========  ===============================================  ===============================================
Capture       adc         ``sample`` is 0                                  first pin value taken at the end of cycle 0
Delay buffer  adc         ``out_sample`` is 0, write pointer cleared       0 until the delayed data is written, see above
NCO           adc link    phase 0, increment 0                             phase 0 until the resent word is loaded
Mixer         adc         outputs 0                                        products from cycle 1
CIC           adc         registers 0, ``out_valid`` low                   first ``out_valid`` in cycle 2, with 0
============  ==========  ===============================================  ===============================================

A core reset alone resets the NCO but not the mixer. While it lasts,
``out_i`` is the sample scaled by 8191/1024 and ``out_q`` is 0. The
baseband crossing is in reset at the same time and drops these samples.
