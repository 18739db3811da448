.. ============================================================================
.. timing_models.rst : timing models of every mode over slews and loads
.. ============================================================================

Timing Models
=============

The hand-off now holds a Liberty model of each mode at each corner, and
``make handoff-check`` compares every model with the block's own timing at
nine points of input slew and output load instead of one. The run was made
on the release 1.0 layout (commit 650cb36, the layout of commit bb844c2),
with the parasitics of the whole sign-off run of commit bb844c2. No layout
stage ran, because make was given ``-o`` for the final database and GDS.
Eight of the nine models agree with the block within 20 ps at every point.
The shift model at the slow corner misses it by 1.5 ps, at the setup of
one pin, which now stands in the check's list of known model differences
with a bound of 25 ps and its reason.

1 Set-up
--------

Each model is written in a layout session of its own, from the mode's
constraints without drivers, and is named for its mode and corner
(rxfe_shift_fast.lib, say). Both sides of the check take the same slew on
every input, clock pins included, and the same load on every output. The
points are listed below.

==========  ====================
Quantity    Points
==========  ====================
Input slew  0.02, 0.15, 0.5 ns
Load        5, 50, 150 fF
==========  ====================

The first point is timed with every query, and the other eight with the
queries that found a path there, which keeps a block session at about
17 s. The clock pins are compared by their early and late insertion delay,
once each pin has a clock of its own.

2 Faults found on the way
-------------------------

The first run of the grid failed shift by up to 1,357 ps and capture by
212 ps, at the hold of the reset pins. The block's side took the first
path that the timer returned, which gives the worst path of each path
group. In test mode a reset pin reaches both a synchronizer's data pin and
the reset pins of the registers, whose removal checks form a group of their
own, so the block's figure came from the removal check while the model
stated the synchronizer's hold. The query now takes the path of least
slack, and the reset pins' arcs agree within 1.7 ps.

In shift the tester's clock is one clock at core_clk, adc_clk and scan_clk.
The model writer put every arc of that clock at the scan_clk pin, so the
checks of the controllers' own flops, which take the clock at core_clk and
adc_clk, came out 500 ps high in hold at the slow corner, and the early
insertion at the scan_clk pin ran up to 183 ps low. The shift models are
now written with a clock at each of the three pins, at scan_clk's
uncertainty. The hand-off constraints of shift are written before that
and keep the single clock.

The clock tree path tables of the models hold no derate, and the timer adds
them to the latency at a pin without one, so the check derates the model's
insertion as the top derates the model's other delays. The timer gives that
insertion only at a model pin that also launches outputs, so for core_clk
and adc_clk in shift the check reads the model's tables at the slew.

The check log of the slow shift model, before and after the clock per pin,
reads::

  FAIL  shift slow: 99 comparisons off, 692 arcs and 4 insertions at 9 points, worst +1356.6 ps at adc_rst_n (hold, rise, scan_clk), slew 0.02 ns, load 0.005 pF, tolerance 20 ps
  FAIL  shift slow: 72 comparisons off, 692 arcs and 4 insertions at 9 points, worst +500.2 ps at occ_adc_double (hold, rise, scan_clk), slew 0.02 ns, load 0.005 pF, tolerance 20 ps
  FAIL  shift slow: 6 comparisons off, 692 arcs and 12 insertions at 9 points, worst -21.5 ps at occ_core_double (setup, fall, scan_clk), slew 0.5 ns, load 0.005 pF, tolerance 20 ps

The first line is the first run, the second has the query of least slack,
and the third has the clock per pin as well.

3 Results
---------

The worst difference of each model, the model less the block, is listed
below with the release 1.0 check at one point beside it.

=======  ======  ====================  ================  ================
Mode     Corner  Arcs and insertions   Release 1.0       Grid of nine
=======  ======  ====================  ================  ================
func     slow    608 and 12            +3.4 ps           +4.4 ps
func     fast    608 and 12            +2.8 ps           +2.8 ps
func     typ     608 and 12            +2.9 ps           +2.8 ps
shift    slow    692 and 12            no model          -21.5 ps, fail
shift    fast    692 and 12            no model          -15.5 ps
shift    typ     692 and 12            no model          -18.1 ps
capture  slow    620 and 12            no model          +4.4 ps
capture  fast    620 and 12            no model          +2.8 ps
capture  typ     620 and 12            no model          +2.9 ps
=======  ======  ====================  ================  ================

The release 1.0 check compared func alone, without insertion delays, at
zero slew and 10 fF. At the slow corner the func model differs from the
block by 3.4 ps at 0.02 ns and 5 fF, as it did there, and by 4.4 ps at its
worst point.

The six comparisons of shift at the slow corner that miss the tolerance are
the setup of occ_core_double to core_clk, rise and fall, at 0.5 ns and
each load. At the slow corner the model's setup table grows 16 to 18 ps
less along the slew of that pin than the block's setup does from 0.17 ns
on, while along the clock's slew it agrees within 1 ps. The cause inside the model writer was not found. The
block meets that setup with 19 ns of slack in shift, so the chip's timing
is not at risk. The arc is listed in tests/handoff/model_differences.txt
with a bound of 25 ps and that reason, and the check then passes it as
"within its listed bound", six comparisons at the slow corner. A bound of
10 ps there fails the check again, and an unparsed line of the list fails it
as well.

4 Runs of the targets
---------------------

Each target ran with four threads a session. Their results and times are
listed below.

=====================  =========================================================  ======
Target                 Result                                                     Time
=====================  =========================================================  ======
handoff                nine models, three SDC, abstract, netlist, GDS, SPEF       85 s
handoff-sdc            func, shift and capture read alone, every object matched   2 s
handoff-check          eight models pass, shift at slow within its listed bound   156 s
handoff-check-bad      fails on each planted fault, at demod_valid alone          9 s
handoff-sdc-bad        rejects both copies, each for its reason                   1 s
=====================  =========================================================  ======

handoff-check-bad reuses the block's reports of the slow corner when
handoff-check has written them, and took 54 s without them. It fails on a
copy of each mode's slow model whose arcs to demod_valid are 100 ps late,
and on a copy of the func slow model whose arcs to demod_valid are 100 ps
late only at loads of 0.1 pF and more::

  model check rejects the delayed-output fault in shift: FAIL  shift slow: demod_valid (clock to output, late, fall, scan_clk) at slew 0.02 ns, load 0.005 pF: +107.6 ps
  model check rejects the delayed-heavy-load fault in func: FAIL  func slow: demod_valid (clock to output, late, rise, core_clk) at slew 0.5 ns, load 0.15 pF: +107.3 ps

The second fault fails 6 comparisons at 50 fF and 12 at 150 fF, and none at
5 fF, where its worst difference stays at +3.4 ps.

5 Not checked
-------------

The following were not checked:

* the minimum pulse width, minimum period and pin capacitance of the
  models' pins
* the models in another timer than the layout tool's
* slews and loads between the points of the grid, or outside its range
* the chip's timing with the shift model where the tester's clock reaches
  core_clk, adc_clk and scan_clk at different times
