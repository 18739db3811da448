.. ============================================================================
.. timing_models_reset.rst : reset pins' setup in the shift models
.. ============================================================================

Reset Pins in the Shift Models
==============================

On release 1.3 the shift models gave core_rst_n and adc_rst_n a setup to
scan_clk up to 25.7 ps shorter than the block's at 0.5 ns of input slew,
against the 20 ps tolerance of ``make handoff-check``, so both arcs were
listed at 30 ps. The runs below were made on the release 1.3 layout and
its sign-off parasitics. No layout stage ran, because make was pointed at
the release's final database with ``FLOW_DIR`` and given ``-o`` for its GDS.
The block's reports of the check were those of the release run, made from
the same netlist, parasitics and constraints (the SDC of every mode written
again here matched the release's byte for byte).

1 Cause
-------

In shift the setup of both pins comes from the clock gating check at
``u_bb_fifo.g_read.u_bank_gate.u_cell/GATE``, through the core reset tree
and the enable of the gate, at every slew of the grid. Neither the recovery
of the reset flops nor a synchronizer's data pin sets it. Timed with the
slew on one side only, the block's setup is the sum of a data part and a
clock part, and the model's table has the same form.

The clock part of the model agrees with the block within 0.2 ps at every
index. The data part falls short by an amount that grows with slew and
stops growing near 0.3 ns. Each pin's net runs 111 fF of wire from the port
to a single buffer, and the timer's delay through it is 48.3 ps for a step
and 69.7 ps for a slow ramp at the slow corner, a ratio of ln 2. The model
writer states every check with the net's delay of a step, and the shortfall
equals the net's growth at every index. The block's data part, against the
model's, at the slow corner is listed below (core_rst_n, falling, in ps
from a step).

===========  ==========  ==========  ================
Slew (ns)    Block       Model       Net delay growth
===========  ==========  ==========  ================
0.0186       10.2        9.6         0.7
0.0966       59.7        46.9        12.8
0.174        95.2        76.9        18.4
0.3294       146.8       125.8       21.0
0.6408       221.7       200.3       21.4
===========  ==========  ==========  ================

The check's 0.5 ns lies between the indices 0.3294 and 0.6408, where the
data part bends, and reading it there loses another 4.3 to 4.7 ps, which
makes the 25.7 ps. The early delay through the net does not change with
slew, so the hold arcs agree (within 4.0 ps). The nets of every other
data port grow by less than 1 ps.

The writer has no option for its indices. It kept them, and every value,
when the inputs were given 0.15 or 0.5 ns before the model was written, so
neither index points nor the session's slews can remove the shortfall.

2 Attempt 1: Port Net Delays
----------------------------

``make handoff HANDOFF_MODELS=port-wires`` writes each model as the release
does, then times the delay from every data port to each load on its net at
every constrained index of the model, in the same session. Each setup table
is moved along the constrained pin's slew by the net's late growth from a
step, taking the load that grows most, and each hold table by the early
growth of the load that grows least, so that neither turns optimistic on a
net with several loads. It changes every model of every mode.

3 Attempt 2: Checks Timed at Each Slew
--------------------------------------

``make handoff HANDOFF_MODELS=timer-arcs`` finds the data ports whose net
delay grows by more than 1 ps from a step to 0.5 ns (core_rst_n and
adc_rst_n in every mode and corner) and times their setup and hold checks
again at every constrained index, with the query of the check (the check of
least slack to each clock, latency inside the block and the register's own
margin). It adds 0.02 and 0.5 ns to those tables' constrained indices, the
ends of the range that the integration notes allow. The writer's clock axis
is kept, and the timer's value at a step must agree with the writer's
within 0.5 ps. In func and capture both pins are bounded by exceptions, so
only the shift models change.

4 Results
---------

The check's lines for shift before and after are listed below, the first
with the release's models and the two lines of the list, the others with
the same lines of the list.

::

  PASS  shift slow: 692 arcs and 12 insertions at 9 points, worst -25.7 ps at core_rst_n (setup, fall, scan_clk), slew 0.5 ns, load 0.005 pF, tolerance 20 ps, 12 within listed bounds
  PASS  shift slow: 692 arcs and 12 insertions at 9 points, worst -4.5 ps at core_rst_n (setup, fall, scan_clk), slew 0.5 ns, load 0.005 pF, tolerance 20 ps
  PASS  shift slow: 692 arcs and 12 insertions at 9 points, worst +2.7 ps at s_axi_rdata[5] (clock to output, late, rise, scan_clk), slew 0.02 ns, load 0.15 pF, tolerance 20 ps

The worst setup of the two reset pins, model less block, is listed below
with the worst arc of each whole shift model.

======  =========  ===========  ===========  ===========================
Corner  Slew (ns)  Release 1.3  Attempt 1    Attempt 2
======  =========  ===========  ===========  ===========================
slow    0.15       -17.0        -0.3         -0.3
slow    0.5        -25.7        -4.5         +0.2
typ     0.15       -16.2        -0.3         -0.3
typ     0.5        -22.6        -3.1         +0.1
fast    0.15       -15.3        -0.3         -0.3
fast    0.5        -19.4        -1.7         0.0
slow    any arc    -25.7        -4.5 (reset) +2.7 (s_axi_rdata[5] out)
typ     any arc    -22.6        -3.1 (reset) +3.0 (demod_band[0] out)
fast    any arc    -19.5        +2.0         +2.0 (demod_band[0] out)
======  =========  ===========  ===========  ===========================

Both attempts bring the reset arcs within 20 ps at every corner, so their
lines left the check's list of model differences. Every func and capture
model passes with either attempt, the worst at +3.0 ps. The hand-off takes
attempt 1. Attempt 2 puts indices at the check's 0.02 and 0.5 ns, where the
check then reads the timer's own values, so only its 0.15 ns point tests
the table. Attempt 1 keeps the writer's indices, so all three points test
it, and it also covers a port net that grows in a later layout at any pin.
With the two lines removed, attempt 1's check passes every model, and the
release 1.3 models fail it in shift at slow and typical (12 comparisons
each, worst -25.7 and -22.6 ps).

5 Not checked
-------------

The following were not checked:

* the attempts on the release 1.4 layout, whose views will be checked when
  they are written
* the whole ``make signoff`` with the hand-off of attempt 1
* slews between the grid's points other than the table indices above
* hold at a port net with several loads that grow differently, which no
  data port of this layout has
