.. ============================================================================
.. width_sweep.rst : first synthesis and the choice of FFT_WIDTH
.. ============================================================================

Width sweep
===========

The full RTL was synthesized at the slow corner (slow_1p08V_125C, 10 ns
core clock, registers kept by name) at three values of ``FFT_WIDTH``, to
set the width that comes nearest the planned 32,000 instances. The counts
exclude the eight SRAM macros.

============  ======  =========  ===============  ======================
FFT_WIDTH     Cells   Registers  Cell area (um2)  Estimated slack (ns)
============  ======  =========  ===============  ======================
12            47,272  8,876      793,711          +0.51
11            45,963  8,601      770,586          +0.24
10            45,315  8,480      757,844          +0.16
============  ======  =========  ===============  ======================

No width in the accepted range of 10 to 14 comes near the plan, so the
smallest, 10, is taken. The largest contributors at 10 bits are the FFT
(about 11,000 cells with its four twiddle multipliers), the correlator
(about 7,000), the two FIR stages (about 7,000 together) and the detector
(about 5,500). The outline was lengthened for the measured area, as the
specification's floorplan section derives.

The slack is the synthesis estimate with ideal clocks, so it only shows
that no path is far out. A later placement of the same RTL gave 45,188
cells; the difference to 45,315 was not traced.
