.. ============================================================================
.. spare_cells.rst : spare cell placement and clock sinks behind macros
.. ============================================================================

Spare Cells and Clock Sinks
===========================

Release 1.3 lays the block out again with spare cell groups on a grid
(specification, section Release 1.3). Four layouts were routed from the
folded RTL before the flow was kept. Figures with "flow" are the routed
repair's own slow-corner timing. Skew and insertion come from make
clock-report on the routed layout.

1 Spares Legalized
------------------

The first stage placed 97 groups on a 200 by 150 um grid after global
placement and let detailed placement legalize them. Eight groups stood in
the channels of the 64x64 stack, which are full of stage 3 and stage 4 read
path logic. Legalization pushed that logic aside, and some of it crossed the
middle macro. The routed repair could not mend the long wires that
followed:

::

  u_fft.u_stage_3.out_q[2]$_DFF_P_/D      2.51    3.67   -1.16 (VIOLATED)
  ECO func end: setup -0.468 ns, hold 0.087 ns, 3 limit violations, -53% of a limit in hand

2 Spares in Free Sites
----------------------

The stage moved to the end of detailed placement, where each spare takes
the free site nearest its group's node and no other cell moves. The grid
became 19 by 7 cells, 115 groups. The routed repair then ended at +0.441 ns
(flow), but the clock report failed core skew (0.642 ns at slow), and a
sign-off run without DRC failed the clock slew limit:

::

  fail slew/func/typ_1p20V_25C: 286.89 ps (at most 150), u_fft.u_stage_3.g_sram.g_packed.write_sample[17]$_DFF_P_/CLK; 12 of 8098 pins over

That register stood in the lower channel of the stack, alone on a leaf
buffer in the upper channel, so its clock wire ran round the middle macro.
Detailed placement had put it in the upper channel. Hold repair in the
clock tree stage moved it 98 um down, because rows were packed there and
cells make way for hold buffers in this flow (RSZ-9483 in the stage log).

3 No Spares in the Stack Channels
---------------------------------

With the stack channels closed to spares (106 groups) and the clock fix of
section 4, timing was clean, but 768 cells were more than 200 um from a
spare of some kind, the worst 366 um, all of them in the stack channels.
The channel groups therefore stay.

4 Sinks Behind a Macro
----------------------

After the clock tree stage's last repair, every sink that a macro separates
from its leaf buffer now moves to the nearest leaf of its branch on its own
side with a free pin. The run below, "First routed layout with spares",
moved 16 sinks and left 3 without a free pin. It is the layout of release
1.3.

=====================================  ===========  ===========  ==========  ============  ===========
Run                                    Setup, flow  Hold, flow   Core skew   Capture ins.  Spare reach
=====================================  ===========  ===========  ==========  ============  ===========
Spares legalized                       -0.468 ns    +0.087 ns    n/a         n/a           n/a
Spares in free sites                   +0.441 ns    +0.079 ns    0.642 ns    n/a           within 200
No spares in the stack channels        +0.437 ns    +0.076 ns    0.356 ns    2.528 ns      366 um
First routed layout with spares        +0.571 ns    +0.078 ns    0.416 ns    2.637 ns      174.9 um
=====================================  ===========  ===========  ==========  ============  ===========

One more variant was routed, with leaves of seven sinks so that every leaf
would keep a pin for a spare flop. Its skew was 0.314 ns, but core capture
insertion rose to 2.691 ns of the 2.7 ns limit, so leaves stay at eight.
In the kept layout 502 of the 1,042 leaves have a free pin.

The spare tie nets crowd the stack channels. Global routing of the kept
layout ends with 687 tracks of overflow (release 1.1: 61, the layout
without channel spares: 56), and detailed routing still ends with no
violation.
