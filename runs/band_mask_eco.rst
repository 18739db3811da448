.. ============================================================================
.. band_mask_eco.rst : ECO runs of the band mask register
.. ============================================================================

Band Mask ECO
=============

Release 1.2 adds BAND_MASK to the routed release 1.1 database by the
scripted stages of the specification, section Band Mask ECO. Each stage
saves a checkpoint in build/eco/flow, and the whole ECO, from the checked
start to the GDS, takes about a minute at eight threads. The runs below
decided the patch, its placement and its repair. Figures are the flow's,
on its extraction at each corner's capacitance scale, unless sign-off is
named.

1 Cone Copy Against a Patch by Hand
-----------------------------------

The changed registers' fan-in cones were first taken from the resynthesized
netlist, reusing every start net that equals a new net under 512 random
patterns (make eco-cone-size). That gave 383 cells and changed 41
endpoints, but none in the register file, whose changes need an address of
0x028, which random patterns almost never give. Matching by net name is not
possible, since synthesis numbers its nets anew. The patch was therefore
written by hand on the start's netlist (eco/eco_patch.py), with the nets it
needs found by function, and checked by simulation against the patched
RTL with half of the patterns forced to a BAND_MASK access.

=========================  =========  ===========  =============  ============
Patch                      Flops      Other cells  Pins moved     Cells swept
=========================  =========  ===========  =============  ============
Cone copy (measured)       17         366          41 endpoints   not run
First patch by hand        17         275          52             235
Final patch                17         290          53             235
=========================  =========  ===========  =============  ============

A planted fault (make eco-patch-bad, one a21o of the read data made an
a21oi) fails the patch check on the read data bit it drives:

::

  FAIL  rdata[3] next: 512 of 512 patterns differ

2 First Routed ECO
------------------

The first routed ECO was judged at global route: setup -0.102 ns at the
FFT stage 3 output of release 1.1, which global route reads about 0.2 ns
worse than extraction, and hold +0.067 ns. The clock report of the routed
ECO gave the insertion and skew of release 1.1 in every mode (core capture
2.631 ns). Three faults were found and mended before the final run.

- The control bank's gate tree had room for three more flops, so
  BAND_MASK moved to the free-running cfg clock with a load enable
  (RTL of the patch changed). A first leaf choice took the cfg mux's own
  output, 1 ns ahead of the leaves, which failed hold on the next chain
  flop by 0.27 ns; only nets that drive flops and no buffer count as leaves
  now.
- The scan inputs of the new flops missed the routed hold margin of
  0.08 ns by up to 0.01 ns, so each gets a delay cell.
- The cfg reset tree had no leaf with room, so one new leaf buffer hangs
  from a net of the tree with room.

The design review then found that a disabled band carrying frames is never
left (case B1). The coarse hit is now gated by the current band's enable,
which added five cells and moved one pin. With it the decision path missed
setup by 0.05 ns at the routed check, through four buffers that the drive
repair strung on each of the two selects of 37 loads. The selects now reach
their multiplexers through one stage of eight buffers each.

Hold repair padded 190 endpoints that met hold narrowly and found no room
for them, so the ECO's repair runs each repair only on a miss of its own,
and mends a hold miss with a delay cell ahead of the pin.

3 Final ECO
-----------

The final ECO's stages gave the lines below.

::

  Patch: 17 flops, 290 gates added, 53 pins moved, 235 cells swept
  ECO patch end: 347 cells added, 235 swept, 594 nets to route, 235 nets removed
  ECO repair func start: setup 0.022 ns, hold 0.086 ns, 0 limit violations
  ECO repair func end: setup 0.064 ns, hold 0.086 ns, 0 limit violations
  ECO repair shift start: setup 16.123 ns, hold 0.069 ns, 0 limit violations
  ECO repair shift end: setup 16.123 ns, hold 0.087 ns, 0 limit violations
  ECO repair capture start: setup 0.063 ns, hold 0.087 ns, 0 limit violations
  ECO repair capture: nothing to repair

4 Sign-off Trial of the ECO
---------------------------

``signoff run signoff/rxfe_eco.toml -j 8 --only`` with every check but the
lock, the bench, coverage and mutants ran on the final ECO layout (the
layout of commit c2799b0) in 135 minutes. Every check passed except
gatesim, whose axi run still probed 0x028 as unmapped in the testbench of
that copy, and the goals that need the bench's figures. Its main lines are
listed below.

::

  PASS  frozen       7 of 7 items passed, 598 s
  PASS  slack        63 of 63 items passed, 587 s
  PASS  equiv        6 of 6 items passed, 350 s
  PASS  lvs          14 of 14 items passed, 3343 s
  PASS  drc          3 of 3 items passed, 8106 s
  FAIL  gatesim      22 of 24 items passed, 2028 s
          fail final/test=axi: ... read of unmapped 0x028 ...

The figures against release 1.1 are listed below.

=============================  ============  ============
Figure                         Release 1.1   ECO trial
=============================  ============  ============
Setup, slow (ns)               +0.088        +0.086
Setup of the new arg max (ns)  n/a           +0.121
Hold, every mode (ns)          +0.089        +0.069
Power at the workload (mW)     41.17         41.33
IR drop, VDD                   0.055%        0.055%
Cells added / removed / moved  n/a           352 / 235 / 0
Nets rerouted                  n/a           989
Clock pin slew, typical (ps)   79.3          114.3
=============================  ============  ============

The worst setup endpoint is still stage 3's output register of the FFT. The
worst hold endpoint is the data input of a new ``mask_taken`` flop in shift
at the fast corner, where the cfg and core trees meet. The clock pin slew
rose to 114.3 ps at ``mask_taken[7]``, whose nearest ``fft_clk`` leaf with
room stands further away than its neighbours'; it stays under the limit of
150 ps. The own checks on this layout (clock, reset and scan_en reports,
capture slack, controller simulation with delays, scan shift, four-state
simulation, pin table, hold and extraction against sign-off, both
equivalence runs, hand-off views and their checks) all passed.

The ECO was built again from a clean checkout of commit 048e1e0, with the
bench runs of the patch complete, and signed off whole. Every figure above
and the layout picture came out the same. That run
and its release run are recorded in the run record Release 1.2.
