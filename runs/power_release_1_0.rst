.. ============================================================================
.. power_release_1_0.rst : power of release 1.0 by unit and class
.. ============================================================================

Power of Release 1.0
====================

Release 1.0 (commit 650cb36, the layout of commit bb844c2) draws 73.74 mW in
sign-off's power check, over the workload run of the testbench at the
typical corner, with the final netlist and sign-off's own parasitics. The
tables below were made by ``scripts/power_table.py`` from the per-instance
table that the whole sign-off run of bb844c2 wrote (``power/instances.tsv``)
and from the final netlist of that layout. They pick the work of release
1.1.

1. Classes
----------

The power is split into six classes. A flop's internal power is almost all
taken at its clock pin on every edge, whether its data change or not, so it
is counted as the flop clock pins. Flat synthesis names only registers and
instances, so a combinational cell is given the unit of the first named
cell downstream of it.

===========================  ========  =====
Class                        mW        Share
===========================  ========  =====
Flop clock pins              38.83     52.7%
Clock network                14.23     19.3%
Data nets                    9.16      12.4%
SRAMs                        9.16      12.4%
Flop outputs                 2.35      3.2%
Leakage                      0.01      0.0%
Total                        73.74
===========================  ========  =====

The clock network's share is listed below by kind of cell. The leaf buffers
each drive about seven register clock pins, so every register that stops
toggling takes a seventh of a leaf buffer's power with it.

=================================  =====  =====
Cells                              Count  mW
=================================  =====  =====
Leaf buffers                       1,299  8.81
Tree buffers above the leaves      219    3.08
Trunk, root and scan buffers       127    2.29
Controllers and the FFT gate       16     0.05
=================================  =====  =====

2. Units
--------

The units are listed below, largest first, in mW. The clock network
(14.23 mW) belongs to no unit.

===============  ===========  ============  =========  ======  =====
Unit             Flop clock   Flop outputs  Data nets  SRAMs   Total
===============  ===========  ============  =========  ======  =====
u_fft            16.85        1.30          3.37       3.31    24.84
u_correlator     3.25         0.19          1.64       3.82    8.90
u_fir1           5.04         0.18          0.75       0       5.97
u_detector       3.79         0.14          0.67       1.19    5.80
u_halfband       3.35         0.33          1.10       0       4.78
u_fir2           2.35         0.07          0.47       0       2.88
u_regs           1.28         0             0.02       0       1.31
u_delay          0.31         0.04          0.08       0.83    1.26
u_cic            0.96         0.05          0.17       0       1.18
Other units      1.62         0.07          0.89       0       2.58
===============  ===========  ============  =========  ======  =====

3. Register Banks and Load Rates
--------------------------------

The largest register banks are listed below with the rate at which their
contents must change, from the cycle budgets of the specification (section
Sample Rates). Every one of them is clocked on every core edge in release
1.0. The FFT lines and the half-band lines shift a 3-bit or 4-bit digit per
cycle and load a sample every fourth, and the FIR rings and the band sums
turn one word per cycle.

==================================  =====  =====  =====================================
Bank                                Flops  mW     Load rate needed
==================================  =====  =====  =====================================
FFT stage 5 line                    915    5.92   one sample per 4 core cycles
FIR1 ring                           768    3.97   one word of 12 per 32 core cycles
FFT stage 6 line                    467    2.98   one sample per 4 core cycles
FFT stage 7 line                    245    1.54   one sample per 4 core cycles
Half-band odd line                  216    1.52   one sample per 4 core cycles
Detector band sums                  256    1.33   one band pair per bin in a band
FIR2 ring                           256    1.29   one word of 4 per 64 core cycles
Half-band even line                 132    0.89   one sample per 4 core cycles
FFT stage 8 line                    133    0.82   one sample per 4 core cycles
Register file NCO words             256    0.55   register writes only
FFT stages 9 and 10 lines           140    0.88   one sample per 4 core cycles
==================================  =====  =====  =====================================

These banks hold 3,784 flops and take 21.7 mW, with about a further 4 mW in
the leaf buffers that clock them. Written once per sample behind clock
gates, they would take about a quarter of their clock power or less, which
is the work of release 1.1 (specification, section Clock Gating). The
enable banks that synthesis builds with hold multiplexers (2,508 flops,
mostly the correlator, the register file, the FIFOs and the CIC) come next.
