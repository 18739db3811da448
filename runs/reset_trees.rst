.. ============================================================================
.. reset_trees.rst : planned reset trees, clock gates found by pattern
.. ============================================================================

Planned reset trees
===================

The run "Planned reset trees" takes the RTL of release 1.0 through the
whole flow with the clock tree stage rebuilt for the gates of release 1.1.
It has the one gate of release 1.0, so it shows what the new stage does to
the released design before the gated RTL arrives.

1 Cause
-------

In release 1.0 the placer's timing repair strung every synchronized reset
through chains of small buffers, and the later repairs kept them. The core
reset reached ``u_sync_ctrl`` through 38 buffers, 22 of them sg13g2_buf_1,
and its tree took 6.6 ns at the slow corner. The reset report on the
release layout gives::

  func     u_core_rst       core     327     124    38   6.565    9.366     2.187    2.372
  func     core_link        core     553     136    30   5.915    9.229     2.277    1.255

The columns are pins, buffers, depth, tree delay, arrival at the pin,
recovery slack and removal slack, in ns where they are times.

2 Fix
-----

* The clock tree stage takes the repair buffers out of each reset and
  builds a planned tree in their place, as the Reset Trees section of the
  specification describes, and marks it don't-touch for the repairs.
* Every gate that matches ``u_fft_gate.u_cell`` or ``*u_bank_gate.u_cell``
  takes its domain from the controller that clocks it, stands beside that
  controller and roots branches of its own.
* A tap gets a level of split buffers only where the tree builder hung more
  than eight buffers on it.
* The balance brings early branches up to 0.1 ns ahead of the domain's
  latest tap.
* ``make reset-report`` checks the depth, recovery and removal of every
  reset tree in each mode at both corners. ``make reset-report-bad`` plants
  twelve buffers ahead of one core reset pin and fails for that tree's
  depth alone. The clock report checks every gate's enable as well.

3 Results
---------

The figures before and after are listed below, at the slow corner with the
flow's extraction unless stated otherwise. Removal is taken at the fast
corner.

========================================  =====================  =====================
Figure                                    Release 1.0            Planned reset trees
========================================  =====================  =====================
Core insertion, func / shift / capture    2.271 / 2.398 / 2.600  2.114 / 2.254 / 2.440
Skew core / adc / cfg                     0.238 / 0.186 / 0.117  0.334 / 0.177 / 0.093
Setup WNS, func, after the ECO            +0.601 ns              +0.607 ns
Hold WNS after the ECO, every mode        +0.103 ns              +0.109 ns
Core reset depth / tree delay             38 / 6.565 ns          6 / 1.248 ns
Core reset recovery / removal             +2.187 / +0.946 ns     +7.450 / +0.555 ns
Buffers in the five reset trees           939                    346
Cells of the routed netlist               56,572                 54,741
Global route overflow                     106 t                  102 t
Detailed route violations                 0                      0
========================================  =====================  =====================

The core skew grew by 0.1 ns because the balance now stops short of the
latest tap, and the core insertion fell by 0.16 ns in every mode. The least
removal margin of any mode is 0.477 ns, at the cfg tree in capture at the
fast corner.

4 Not checked
-------------

Sign-off, the gate-level benches and the equivalence proof were not run on
this layout. The floorplan check traces ``scan_en`` to the scan flops
alone, so the gates' test enables are not yet in it.
