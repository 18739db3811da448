.. ============================================================================
.. power_release_1_1.rst : power of release 1.1 against release 1.0
.. ============================================================================

Power of Release 1.1
====================

Release 1.1 draws 41.17 mW in sign-off's power check, over the same
workload run of the locked testbench at the typical corner, against 73.74 mW
for release 1.0 and a goal of at most 59.0 mW. The figure comes from the
sign-off run with ``--only`` power (and the other recorded checks) of the
layout of commit 9aa1433, which is the layout that the release commit
builds. The tables were made by ``scripts/power_table.py`` from the
per-instance tables of that run and of the whole sign-off run of commit
bb844c2 (release 1.0), in the classes of the run record "Power of Release
1.0".

1. Classes
----------

The power of both releases is listed below by class, in mW.

===========================  ===========  ===========  ======
Class                        Release 1.0  Release 1.1  Change
===========================  ===========  ===========  ======
Flop clock pins              38.83        14.11        -24.72
Clock network                14.23        9.97         -4.26
Data nets                    9.16         6.99         -2.17
SRAMs                        9.16         8.90         -0.26
Flop outputs                 2.35         1.18         -1.17
Leakage                      0.01         0.02         +0.01
Total                        73.74        41.17        -32.57
===========================  ===========  ===========  ======

Most of the cut is in the flop clock pins: 6,865 of the 8,081 register and
SRAM clock pins now sit behind a gate (the clock report of the run "Release
1.1 layout", the FFT and detector gate included), and the 113 bank gates
open on a quarter of the core edges or fewer. The clock network falls by less, since the trunks
from the controllers still toggle on every edge up to the gates, and the
gates' own branches add 270 trunk and balance buffers. Its parts are listed
below.

=================================  ============  ============  ============  ============
Cells                              1.0 count     1.0 mW        1.1 count     1.1 mW
=================================  ============  ============  ============  ============
Leaf buffers                       1,299         8.81          1,059         4.52
Tree buffers above the leaves      219           3.08          80            1.04
Trunk, root, feed and scan         127           2.29          664           4.08
Bank gates                         0             0             113           0.28
Controllers and the FFT gate       16            0.05          16            0.06
=================================  ============  ============  ============  ============

The data nets fall because the digit-serial lines no longer shift data on
every edge and the products and accumulators of the FIRs and the twiddles
load only on their steps.

2. Units
--------

The units are listed below, in mW.

===============  ===========  ===========
Unit             Release 1.0  Release 1.1
===============  ===========  ===========
u_fft            24.84        12.75
u_correlator     8.90         7.16
u_fir1           5.97         1.40
u_detector       5.80         2.87
u_halfband       4.78         2.88
u_fir2           2.88         0.40
u_regs           1.31         0.17
u_delay          1.26         1.24
u_cic            1.18         0.72
Other units      2.58         1.60
Clock network    14.23        9.97
===============  ===========  ===========

3. Register Banks
-----------------

The eleven banks that the record of release 1.0 picked are listed below,
with their flops and power in both releases.

==================================  =========  =========  =========  =========
Bank                                1.0 flops  1.0 mW     1.1 flops  1.1 mW
==================================  =========  =========  =========  =========
FFT stage 5 line                    915        5.92       832        1.50
FIR1 words                          768        3.97       768        0.04
FFT stage 6 line                    467        2.98       416        0.75
FFT stage 7 line                    245        1.54       224        0.42
Half-band odd line                  216        1.52       216        0.41
Detector band sums                  256        1.33       256        0.03
FIR2 words                          256        1.29       256        0.01
Half-band even line                 132        0.89       132        0.24
FFT stage 8 line                    133        0.82       112        0.21
Register file NCO words             256        0.55       256        0.00
FFT stages 9 and 10 lines           140        0.89       90         0.18
Total                               3,784      21.69      3,558      3.80
==================================  =========  =========  =========  =========

The FFT and half-band lines still load one word in four cycles, so a
quarter of their clock power stays. The FIR words, band sums and NCO words
are written once per pair, per bin of their band, or per register write, and
their power has all but gone.

4. Not Checked
--------------

The activity comes from a run without cell delays, so glitch power is left
out, as sign-off notes. The workload is the locked testbench's own run;
other traffic, such as a long hold of one band, was not measured.
