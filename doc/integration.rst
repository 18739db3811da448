.. ============================================================================
.. integration.rst : notes for the chip integrator
.. ============================================================================

=================================
Sheetflood-RXFE Integration Notes
=================================

.. sectnum::

Block
=====

Sheetflood-RXFE is delivered as a hard macro in IHP SG13G2 for the strip
between the transmit path to the north and the OFDM demodulator to the
south. Its outline is 3,764.64 by 941.22 um, frozen with the RTL, and
the LEF view gives the same size. Its function, clocks and resets are
given in the Sheetflood-RXFE Specification, and the behaviour at its ports
and registers in the Sheetflood-RXFE Interface document.

Hand-off Views
==============

The views are built by ``make handoff`` from a clean checkout and are
written to ``build/handoff/``. They are listed below.

=======  ============================================  ===============================================
View     Content                                       Corners or modes
=======  ============================================  ===============================================
GDS      merged layout of the block, SRAMs included    one
LEF      abstract with outline, pins and obstructions  one
Liberty  timing abstract of the block                  slow_1p08V_125C, fast_1p32V_m40C, typ_1p20V_25C
Netlist  final Verilog netlist with scan               one
SPEF     sign-off's extraction of the routed block     maximum, minimum and typical RC
SDC      block constraints                             func, shift, capture
=======  ============================================  ===============================================

The SRAMs have no Liberty view at -40 C. The block's fast-corner views are
therefore built with the SRAMs at their fast_1p32V_m55C view, in the flow as
in sign-off, and the chip's fast corner should use the block's view as
delivered.

The Liberty views are written one corner a session, each from sign-off's
SPEF of that corner and from constraints without the port drivers, so
that the chip times its own drivers and no view carries another corner's
clock-to-output.

Pins
====

The pins are placed by interface, as listed below. Each edge lists its
ports in order, from south to north on the west and east edges and from
west to east on the south edge. Every pin, with its direction, clock and
budget, is listed in the Ports section of the Sheetflood-RXFE Interface
document.

=====  =======================  =====================================  =====  ======  ==============
Edge   Interface                Ports                                  Count  Layer   Span (um)
=====  =======================  =====================================  =====  ======  ==============
West   ADC, clocks, core reset  core_rst_n, core_clk, cfg_clk,         17     Metal3  40 to 560 from
                                adc_rst_n, adc_clk, adc_data[11:0]                    the south
South  demodulator              demod_quiet, demod_valid, demod_sync,  38     Metal2  1420 to 2170
                                demod_band[2:0], demod_i[15:0],                       from the west
                                demod_q[15:0]
East   test                     occ_core_double, occ_adc_double,       21     Metal3  20 to 940 from
                                test_mode, scan_en, scan_clk,                         the south
                                scan_in[7:0], scan_out[7:0]
East   AXI4-Lite                cfg_rst_n, s_axi_aw*, s_axi_w*,        107    Metal3  shared with
                                s_axi_b*, s_axi_ar*, s_axi_r*                         test
North  none                                                            0
=====  =======================  =====================================  =====  ======  ==============

The demodulator port leaves the south edge below the correlator.
demod_band changes on the core edge at which the sync control records a
timeout, so in search it leads the first baseband sample taken on the new
band by the latency of the receive chain. In hold and sync the band does
not change.

The block's constraints drive the clock pins with sg13g2_buf_8 and every
other input with sg13g2_buf_4, and load every output with 10 fF. In the
shift and capture modes every port other than the test pins is timed at
16 ns against scan_clk.

Clocks
======

The four clocks are listed below.

========  =========  ===============================================  ======================================
Clock     Frequency  Source                                           Relation
========  =========  ===============================================  ======================================
core_clk  100 MHz    board oscillator through a chip pad              main clock
adc_clk   50 MHz     converter data clock, returned with the samples  asynchronous to core_clk
cfg_clk   50 MHz     chip clock unit, core_clk divided by 2           synchronous to core_clk, edges aligned
scan_clk  25 MHz     test pad                                         asynchronous
========  =========  ===============================================  ======================================

The chip's clock unit must give cfg_clk as core_clk divided by 2, with its
rising edges aligned to rising edges of core_clk at the block pins. The
register file is read directly by core logic and core status is read
directly by the register file, so the constraints declare cfg_clk a clock
generated from core_clk at the cfg_clk pin and time the paths between the
two as synchronous. Any difference between the two arrivals at the pins
comes out of the margin of those paths and must be checked in the chip's
own timing.

At-speed capture uses the block's two clock controllers, one on core_clk
and one on adc_clk, which pass one or two functional-rate pulses chosen by
occ_core_double and occ_adc_double. The cfg domain captures on scan_clk.
test_mode is static during a test, and scan_clk is held low while scan_en
changes. The full capture protocol, including the minimum time that scan_en
must stay low, is given in the Capture Protocol section of the
Sheetflood-RXFE Specification.

The eight scan chains are split by domain: six on core, one on adc and one
on cfg. The clock controllers' own flops are not on a chain.

Power
=====

VDD and VSS are brought out as vertical straps on TopMetal1, which are the
block's supply pins. TopMetal2 is left to the chip, which connects its grid
to these straps. Signals are routed on Metal2 to Metal5, and Metal1 holds
only the cell pins and rails.

The specification's limit on static drop is 3% on each rail, measured from
the block's TopMetal1 pins. The drops of the block and of the chip grid
add, so the chip must budget its own grid on top of the block's figure. The
block's drop has not yet been measured. It will be given here from the
sign-off run of the routed block.

Resets
======

Each domain has its own active-low reset, and every domain reset is
asserted and released synchronously to its own clock through a two-stage
reset synchronizer. A reset therefore takes effect only while its clock
runs. ``core_rst_n`` and ``adc_rst_n`` each clear both sides of the
crossings between the core and adc domains, so each of them must be held
low with both core_clk and adc_clk running. The resets are independent and
may be asserted and released in any order. The minimum low time of each pin
and what every port does while each reset is asserted and after it ends are
given in the Resets section of the Sheetflood-RXFE Interface document.

After a core reset no band is decided until the demodulator has signalled a
quiet slot on demod_quiet, because the detector needs a noise table. After
a cfg reset RUN is 0, and the block stays in search with the FFT stopped
until software writes RUN to 1.
