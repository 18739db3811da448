.. ============================================================================
.. scan_en_tree.rst : planned scan_en tree and its check against the protocol
.. ============================================================================

Planned scan_en tree
====================

The run "Planned scan_en tree" takes the gated RTL of release 1.1 through the
whole flow with ``scan_en`` rebuilt as a planned tree in the clock tree
stage. It is compared with the same commit built before the change.

1 Cause
-------

In release 1.0 the clock tree stage's repair rebuilt ``scan_en`` into a
chain 35 cells deep, which reached some scan enables 4.4 ns after the first
shift edge that follows a capture (Clock Controllers with Delays, section 3).
No mode timed it, because each holds ``scan_en`` constant. The layout's own
constraints gave ``scan_en`` the tester window of the other test inputs,
with a minimum delay of 0 ns, which asks for about 2 ns of hold at the scan
enables. On the gated RTL the repair therefore put delay cells between the
port buffer and the tree and sized most of the stitch's tree down to
sg13g2_buf_1. The slowest scan enable saw ``scan_en`` 7.91 ns after the pin
at the slow corner.

2 Fix
-----

* The clock tree stage takes every buffer behind the port buffer out and
  builds a planned tree in their place, with the procedures of the reset
  trees: a root buffer beside the port buffer, a trunk of sg13g2_buf_16 to
  the centroid of each 400 um band of loads, and under each tap a tree of
  sg13g2_buf_8 and sg13g2_buf_4 with eight loads a buffer. The gates' test
  enables are loads of it, in place of the small tree per domain. The tree,
  the port buffer and its net are don't-touch for the repairs.
* The layout's constraints let ``scan_en`` change only where the protocol
  does, 30 ns after a ``scan_clk`` rise, which is 10 ns before the next.
* ``make scan-en-delay`` checks setup at the first shift edge and hold at
  the last for every scan enable at the slow and fast corners.
  ``make scan-en-delay-bad`` plants 24 delay cells ahead of the deepest
  scan enable and fails for that pin's setup alone::

    FAIL  slow setup: 1 of 8187 scan enables late, worst -5.608 ns at u_cic.comb2\[1\]\[21\]$_DFF_PN0_/SCE

* The floorplan check traces the test enable of every gate to ``scan_en``
  and fails on an odd number of inverters. ``make check-floorplan-bad``
  plants an inverter ahead of one gate's test enable.
* A core domain with more than 64 gates on feed buffers stopped the clock
  tree stage, so the feeds now hang eight to an upper feed.

3 Results
---------

The figures of both layouts are listed below, from the flow's extraction at
each corner's scale. The delays run from the pin change to the scan enable
without uncertainty or derates, and the slacks include them.

========================================  ==================  ==================
Figure                                    Before              Planned tree
========================================  ==================  ==================
Tree depth (cells) / buffers              13 / 1,585          9 / 1,206
Delay to the scan enables, slow           1.283 to 7.909 ns   1.130 to 2.296 ns
Delay to the scan enables, fast           0.502 to 2.830 ns   0.495 to 1.084 ns
Setup slack at the first shift edge,      +2.370 / +6.700 ns  +8.009 / +8.448 ns
slow / fast
Hold slack at the last shift edge,        +29.223 / +29.557   +28.296 / +29.219
slow / fast
Setup after the ECO, func / capture       +0.267 / +0.411 ns  +0.143 / +0.120 ns
Hold after the ECO, worst mode            +0.083 ns           +0.081 ns
Global route overflow                     103 t               124 t
Detailed route violations                 0                   0
========================================  ==================  ==================

The tightest pin is the test enable of the FFT stage 5 gate, whose clock
arrives 0.89 ns after the ``scan_clk`` pin at the slow corner. The constraint
change alone moved the placement, and the clock insertion of every domain
rose by about 0.2 ns at the slow corner (core in func from 2.587 to
2.803 ns). A control run on the new placement with the old gate enable trees
gave 2.793 ns and a setup slack after the ECO of -0.158 ns in func, so these
moves come from the placement and not from the tree. The cfg insertion rose
by a further 0.13 ns in func against that run. The clock report's insertion
limit of 2.70 ns fails in shift and capture on both layouts, and in func on
the new one.

4 Not checked
-------------

Sign-off and the controller simulation with delays were not run, since no
parasitics of sign-off exist for this layout. The classes shift_entry and
power_up of that simulation may now match no violation, and their counts
are open. The check was run on sign-off's SPEF only in form, with the flow's
own extraction written as SPEF, and a SPEF of another layout was seen to
fail it.
