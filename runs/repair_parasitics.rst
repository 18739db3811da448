.. ============================================================================
.. repair_parasitics.rst : routed repair on sign-off-grade parasitics
.. ============================================================================

Routed Repair on Sign-off Parasitics
====================================

The ECO now times the routed layout with the kit's nominal extraction read
at each corner with a capacitance scale, and repairs to margins of 0.06 ns
for setup and 0.08 ns for hold, where it repaired to 0.60 ns and 0.10 ns on
one nominal model before. The scales were calibrated and the margins derived
on the release 1.0 layout (commit 650cb36, whose layout is byte for byte
that of commit bb844c2), against the parasitics of its whole sign-off run.
Every comparison below uses the worst 1,000 endpoints with sign-off's
parasitics, setup at the slow corner and hold at the fast corner, and the
difference is the flow's slack less sign-off's, so a positive difference
means the flow is optimistic.

1 Cause
-------

Sign-off's three SPEF files are one extraction with the kit's rules and the
technology LEF's via resistance. They are identical but for the capacitance
unit, which is 1.12 pF at the slow corner (maximum RC), 0.88 pF at the fast
corner (minimum RC) and 1 pF at typical. Resistance is the same at every
corner. The flow timed both corners on one nominal extraction, so every
wire at the slow corner lacked 12% of its capacitance. On the long FFT
stage 3 and raw FIFO read paths this made the flow 0.51 ns optimistic.

At nominal RC the two extractions agree closely, as ``make
parasitics-calibrate`` shows. The layer values below are least-squares fits
of each signal net's total capacitance and resistance to its routed length
per layer and its cuts per via layer, over 51,248 signal nets.

=========  ==========  ==============  ============  ===============
Layer      Flow fF/um  Sign-off fF/um  Flow ohm/um   Sign-off ohm/um
=========  ==========  ==============  ============  ===============
Metal1     0.1207      0.1221          0.686         0.689
Metal2     0.1518      0.1497          0.436         0.436
Metal3     0.1533      0.1524          0.439         0.442
Metal4     0.1070      0.1100          0.440         0.440
Metal5     0.1115      0.1094          0.440         0.441
Via1-Via4  n/a         n/a             19.9 to 20.0  20.1
=========  ==========  ==============  ============  ===============

The remaining differences lie in the split of the capacitance and in the
smallest nets. Sign-off keeps 30.5% of its 492.2 pF as couplings and the
flow 50.8% of its 508.8 pF, but the timer counts both as ground, so only
each net's total matters. Sign-off's total is 0.986 of the flow's on the
5,211 nets of 20 fF or more and 0.915 on the 34,180 nets under 5 fF. On
the 118 clock trunk nets of the wide rule, sign-off reads 0.84 of the
flow's capacitance and 1.20 of its resistance. They are left as they are,
and the comparison below includes their effect.

2 Fix
-----

The ECO extracts once with the kit's rules, writes the SPEF and reads it at
each corner from a copy whose capacitance unit carries the corner's scale.
The scales are sign-off's 1.12 and 0.88 times the 0.986 of the long nets,
slow 1.104 and fast 0.868 (``extraction_scales`` of the routed repair
settings). The parasitics are read before the constraints and again after,
as they are read here for sign-off, because the port budgets count from the
mean clock arrival at the time the constraints are read. Per-layer wire
values were not used, because the layout tool applies them to its
estimates only and not to an extraction with a rules file, and because the
layers already agree.

Nets under 20 fF keep up to 9% more capacitance than sign-off gives them,
so the flow stays pessimistic by 0.06 ns on the mean setup endpoint.

3 Flow against sign-off
-----------------------

Timed here with sign-off's parasitics, the final layout's worst setup
endpoint reads +0.202 ns and its worst hold +0.092 ns, against +0.206 ns
and +0.091 ns in the whole sign-off run. The differences before and after
are listed below in ns, before being the
release 1.0 ECO's single nominal model and after the scaled extraction. On
the routed stage, whose nets differ from the extracted layout where the ECO
changed them, paths through any of the 760 changed nets are left out (321
setup and 191 hold endpoints in func). The scan clock buffers of the ECO
take every shift path, so shift is compared on the final layout only.

===========  =======  =====  ======  ======  ======  ======  ======  ======
Layout       Mode     Check  Max     Max     p99     p99     Mean    Mean
                             before  after   before  after   before  after
===========  =======  =====  ======  ======  ======  ======  ======  ======
12_final     func     setup  0.507   0.024   0.439   0.002   0.118   -0.063
12_final     func     hold   0.058   0.016   0.017   0.011   0.003   0.001
12_final     shift    setup  0.403   0.017   0.187   0.004   0.131   -0.024
12_final     shift    hold   0.058   0.041   0.045   0.016   0.003   0.001
12_final     capture  setup  0.507   0.024   0.439   0.007   0.121   -0.064
12_final     capture  hold   0.058   0.016   0.020   0.011   0.003   0.001
10_route     func     setup  0.295   0.020   0.279   0.002   0.099   -0.056
10_route     func     hold   0.027   0.016   0.016   0.009   0.003   0.001
10_route     capture  setup  0.279   0.026   0.265   0.024   0.086   -0.054
10_route     capture  hold   0.027   0.016   0.012   0.009   0.002   0.001
===========  =======  =====  ======  ======  ======  ======  ======  ======

The largest hold difference after the fix is at the AXI read data outputs
in shift, where the capture clock of the output budget lands 0.038 ns
earlier in the flow than with sign-off's parasitics. The budget counts from
the register nearest the mean clock arrival, and the two parasitics pick
different registers. The largest setup difference is at the raw FIFO read
data (func, final layout)::

  0.0240   2.1832   2.1592  -0.0268  -0.0022  u_raw_fifo.rd_data[10]$_DFFE_PN0P_/D (setup)

4 Margins
---------

Each margin is the largest difference after the fix over every mode of both
stages, plus a guard of 0.03 ns for another layout and for the ECO ending
a few ps under its margin once it has routed again, rounded up to 0.01 ns.

=====  ================  =====  ==============  ==============
Check  Worst difference  Guard  Margin before   Margin after
=====  ================  =====  ==============  ==============
Setup  0.026 ns          0.03   0.60 ns         0.06 ns
Hold   0.041 ns          0.03   0.10 ns         0.08 ns
=====  ================  =====  ==============  ==============

5 ECO on the routed layout
--------------------------

The three ECO passes ran on the release 1.0 routed layout, in a build
folder of their own so that the release stages stayed as they were, with
four threads. A control run with the new code, scales of 1 and the old
margins repeated the release ECO's limit and setup repair and added 21 more
hold buffers, 17 of them in shift. The cells that the ECO added and resized
are listed below.

===============================  ==========  ==========  ==========
Figure                           Release     Control     After
===============================  ==========  ==========  ==========
Limit repair, resized / buffers  136 / 130   135 / 131   134 / 140
Setup repair, resized            33          33          19
Hold repair, resized / buffers   54 / 239    43 / 260    37 / 166
Cells added over 10_route        383         405         320
Cell area added (um2)            4,445       4,648       4,126
===============================  ==========  ==========  ==========

The ECO's own timing at the end of each pass was as follows::

  ECO func end: setup 0.058 ns, hold 0.089 ns, 0 limit violations, 26% of a limit in hand, 0 bare input ports
  ECO shift end: setup 14.165 ns, hold 0.075 ns, 0 limit violations, 23% of a limit in hand, 0 bare input ports
  ECO capture end: setup 0.055 ns, hold 0.088 ns, 0 limit violations, 23% of a limit in hand, 0 bare input ports

Setup repair in capture stopped at 0.053 ns on three FFT stage 3
endpoints, where further steps gained less than they cost, and the passes
ended up to 0.005 ns under their margins once routed again. The guard
covers both.

On the scaled extraction the routed layout started at -0.366 ns of setup in
func, on the same FFT stage 3 write paths that failed sign-off on the
layout of commit 177a6c7, where the nominal model read +0.111 ns.

The limit repair now adds more buffers, because its 20% margin was set
for sign-off's maximum RC above the nominal model and the ECO now reads
that maximum RC itself.

6 Checks
--------

``make parasitics-compare`` times each mode three ways and fails where the
ECO's view is more than its margin optimistic. It passed on both stages::

  PASS  func: every difference within the routed margins
  PASS  shift: every difference within the routed margins
  PASS  capture: every difference within the routed margins

``make parasitics-compare-bad`` drops the corner scales from the ECO's view
and must fail for its setup difference, which it did::

  FAIL  func: setup: flow reads up to 0.507 ns more slack than sign-off, over the margin of 0.06 ns, at u_raw_fifo.rd_data[10]$_DFFE_PN0P_/D

``make hold-compare`` now times the ECO's view on the scaled extraction
and reads at most 0.011 ns (func), 0.038 ns (shift) and 0.010 ns (capture)
of hold above sign-off's fast corner alone over its 200 endpoints.

Sign-off was not run on the new ECO result, so the margins are unchecked
there, and the final stage, GDS and equivalence were not rebuilt from it.
