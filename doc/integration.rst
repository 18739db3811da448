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
south. It takes 12-bit ADC samples at 50 MS/s, and gives complex baseband
at 1.5625 MS/s with a band index and a sync strobe to the demodulator. It
is configured through an AXI4-Lite slave. The outline is 3,764.64 by
941.22 um and was frozen with the RTL. The eight SRAMs stand in a row along
the north edge, and the logic fills a band of about 586 um along the south
edge.

The function, clocking and capture protocol are given in the
Sheetflood-RXFE Specification, and every port and register in the
Sheetflood-RXFE Interface document.

These notes describe release 1.5 beside release 1.4. Release 1.5 is a
second metal-only ECO, on the routed layout of release 1.4: while the adc
side is in reset, the FFT and the band detector are held in restart, so no
window of missing samples is formed (see Release 1.5 in the
specification, and Reset of adc Alone in the Interface document). Two more
spare cells carry the change on Metal1 to Metal4, and it adds no flop, no
clock sink and no port load, so the cells, their places, the fill, every
base layer, the pins, the outline, the register map, the supply straps,
the scan chains and the clock insertion delays are those of release 1.4.

Release 1.4 (commit 3b540c5) is a metal-only ECO on the routed layout of
release 1.3: after a band change the sync control takes no coarse hit and
makes no timeout for 80 ticks (see Release 1.4 in the specification). Its
logic is made of twelve spare cells wired on Metal1 to Metal4 (see Spare
Cells), so its layout is that of release 1.3 but for one scan chain, which
grows by a flop. The timing models of releases 1.4 and 1.5 carry the
delay of each port net's growth with slew, so the margin that release 1.3
asked for at the reset pins in shift is no longer needed (see Timing
Models).

Release 1.3 (commit 6c9d504) is laid out again from the RTL, into which the
band mask of release 1.2 has been folded, and it holds spare cells for
later metal-only changes. It keeps the outline, the pins, the function and
the register map of release 1.2.

Release 1.2 (commit 048e1e0) adds the register BAND_MASK as a functional ECO
on the routed layout of release 1.1. It keeps the pins, the outline, the
placement of every release 1.1 cell, the clock trees and every latency at
the ports, and at BAND_MASK's reset value the block behaves as release 1.1
at every port except the read data of offset 0x028. The register is
described in the Register Map section of the Sheetflood-RXFE Interface
document. Release 1.1 (layout of commit 9aa1433) clocks most register banks
through clock gates and writes the registers that hold samples once per
sample, which brought the power at the workload from the 73.74 mW of
release 1.0 down to 41.17 mW.

The figures of releases 1.4 and 1.5 come from the whole sign-off run of
signoff/rxfe_eco.toml and the project's own checks that ``make signoff``
ran on the ECO layout of each (see the run records Release 1.4 and Release
1.5), each named by its make target. The figures of release 1.3 come from the whole sign-off run of
release 1.3 and from the project's own checks on its layout. The figures of
release 1.2 come from the whole sign-off run and the own checks of ``make
signoff`` on commit 048e1e0, in which every check passed. Where release 1.1 is named, its figures come from the sign-off runs
of the release 1.1 layout unless another run is named.

Pins
====

The signal pins stand on the west, south and east edges, grouped by
interface. The ADC, the functional clocks and the core and adc resets are
on the west edge, the demodulator port on the south edge below the
correlator, and the AXI4-Lite slave, the cfg reset and the test pins on the
east edge. The north edge has no pin. Every port meets a buffer inside the
block, which the electrical check of the whole sign-off run of release 1.3
confirmed. The abstract gives the antenna areas of each
signal pin for the chip's antenna check.

The tables below are written from the routed layout by ``make pin-table``,
and ``make pin-table-check`` fails when they no longer match the layout. They
match the release 1.2 layout and the release 1.3 layout, both of which keep
every pin of release 1.1.

.. include:: pins.rst

Clocks
======

Sources
-------

The four clocks are listed below.

========  =========  ===============================================  ======================================
Clock     Frequency  Source                                           Relation
========  =========  ===============================================  ======================================
core_clk  100 MHz    board oscillator through a chip pad              main clock
adc_clk   50 MHz     converter data clock, returned with the samples  asynchronous to core_clk
cfg_clk   50 MHz     chip clock unit, core_clk divided by 2           synchronous to core_clk, edges aligned
scan_clk  25 MHz     test pad                                         asynchronous to all
========  =========  ===============================================  ======================================

The chip's clock unit must deliver cfg_clk as core_clk divided by 2, with
every rising edge of cfg_clk aligned to a rising edge of core_clk at the
block pins. The register file is read directly by core logic and core
status is read directly by the register file, so the paths between the two
domains are timed as synchronous and have no synchronizer. The block's
constraints declare cfg_clk a clock generated from the core_clk pin at the
cfg_clk pin, although no path joins the two pins inside the block. In the
chip's constraints cfg_clk must be generated at the clock unit's divider
from the same source as core_clk, so that these paths are timed with both
real arrivals. Any difference between the two arrivals at the pins comes
out of the margin of those paths and must be checked in the chip's timing.
Since release 1.2 the paths from BAND_MASK to the band detector and to the
sync control's band register join them, timed in one core period with no
exception.

Gating
------

Since release 1.1 most register banks are clocked through one of 113 bank
gates, which join the FFT and detector gate of release 1.0. Every gate
stands beside the clock controller of its domain and takes the domain's
root clock behind it, so the chip sees no gate at the block's pins and the
insertion delays below include the gates. The test enable of every gate is
scan_en, so every gate is open in shift and the scan chains shift through
the gated banks. The gates and their enables are given in the Clock Gating
section of the Sheetflood-RXFE Specification.

Insertion
---------

Every port budget but that of the ADC is counted from the mean clock
arrival at the block's port registers. The ECO of release 1.2 moved no mean
arrival of release 1.1 by more than 0.01 ns. The mean arrivals from the
clock pin of releases 1.1 and 1.3 are listed below in ns, for release 1.3
from the clock check of its whole sign-off run.

========  =======  ========  ========  ========  ========  ========  ========
Clock     Mode     Slow 1.1  Slow 1.3  Typ 1.1   Typ 1.3   Fast 1.1  Fast 1.3
========  =======  ========  ========  ========  ========  ========  ========
core_clk  func     2.04      2.00      1.35      1.32      0.94      0.91
adc_clk   func     1.38      1.39      0.88      0.90      0.60      0.61
cfg_clk   func     2.00      2.00      1.32      1.32      0.93      0.92
scan_clk  shift    2.24      2.16      1.46      1.41      1.01      0.98
core_clk  capture  2.39      2.34      1.56      1.52      1.08      1.05
adc_clk   capture  1.69      1.70      1.08      1.09      0.73      0.74
scan_clk  capture  2.19      2.10      1.40      1.34      0.96      0.92
========  =======  ========  ========  ========  ========  ========  ========

The spread of the port registers about their mean and the worst clock pin
slew are listed below. The spread is the largest over the clocks and
corners of the mode, and the slew is taken at the typical corner.

=====================  =======================  ==============================
Figure                 Release 1.2              Release 1.3
=====================  =======================  ==============================
Port registers, func   within 0.09 ns           within 0.09 ns
Port registers,        within 0.12 ns           within 0.11 ns
capture
Port registers, shift  within 0.17 ns           within 0.15 ns
Clock pin slew         114.3 ps, at the flop    97.8 ps, at the flop
                       u_detector.u_bands.      u_fft.u_stage_3.out_i[6]
                       mask_taken[7]
=====================  =======================  ==============================

Constraints
===========

Modes
-----

The block is timed in three modes, each with its own constraints, as the
following table shows.

=======  =========  =======  ==================================  =================================================
Mode     test_mode  scan_en  Clocks (period)                     Ports timed
=======  =========  =======  ==================================  =================================================
func     0          0        core_clk (10 ns), adc_clk (20 ns),  ADC on adc_clk, demodulator on core_clk,
                             cfg_clk (core_clk / 2), scan_clk    AXI4-Lite on cfg_clk, test pins on scan_clk
                             (40 ns)
shift    1          1        scan_clk (40 ns), also applied at   every port but core_clk, adc_clk and scan_clk
                             the core_clk and adc_clk pins       on scan_clk, cfg_clk included
capture  1          0        core_clk, adc_clk and scan_clk      ADC and demodulator as in func, every other
                                                                 port but the clocks on scan_clk, cfg_clk
                                                                 included
=======  =========  =======  ==================================  =================================================

In shift the controllers' own flops see static inputs only, so their
clock pins are timed at the scan_clk rate. In capture the register file
runs on scan_clk, and its paths to and from core are bounded to one
scan_clk period.

Setup uncertainty is 3% of each period (0.30 ns for core_clk, 0.60 ns for
adc_clk and cfg_clk, 1.20 ns for scan_clk), and hold uncertainty is 50 ps.
Cell and wire delays are derated by 5% early and late.

Budgets
-------

The neighbours of the block must meet the budgets listed below. An input
budget gives the window after the reference edge in which the neighbour's
data, with its wire, may change. It must have settled by the maximum and
must not change before the minimum. The maximum of an output budget is the
time before the next edge that the neighbour and its wire may take for
setup, and its minimum of 0.0 ns means that they may ask for no hold after
the edge.

=============  =============================  ===========================  ==============  ==============
Interface      Ports                          Reference edge               In (ns)         Out (ns)
=============  =============================  ===========================  ==============  ==============
ADC            adc_data                       adc_clk at the pin           2.0 to 9.0
Demodulator    demod_*                        core_clk, mean arrival       0.0 to 4.0      0.0 to 4.0
AXI4-Lite      s_axi_*                        cfg_clk, mean arrival        0.0 to 10.0     0.0 to 10.0
Test, func     scan_en, test_mode, scan_in,   scan_clk, mean arrival       0.0 to 16.0     0.0 to 16.0
               occ_*, scan_out
Tester         shift and capture, as listed   scan_clk, mean arrival       0.0 to 16.0     0.0 to 16.0
               under Modes
Resets         core_rst_n, adc_rst_n,         none, asynchronous           bound 10.0
               cfg_rst_n                                                   (func)
=============  =============================  ===========================  ==============  ==============

The ADC budget counts from the adc_clk pin because the converter returns
its clock with the data. The reset pins enter only through reset
synchronizers, and in func the block bounds each reset path to them to
10 ns without clock latency. In func and capture the paths from scan_in
and the occ pins to the functional clocks, and from the chain tails to
scan_out, are bounded to 40 ns with their hold taken off.

The block was signed off with every clock pin driven by sg13g2_buf_8,
every other input by sg13g2_buf_4, and every output loaded with 10 fF. A
weaker driver or a larger load must be covered by the chip's own timing,
within the slews and loads that the timing models hold for (see Timing
Models).
The margins that the block leaves at its outputs are listed below, for
each release from its whole sign-off run.

============  =======  ======  ========  ===============  ========  ===============
Check         Mode     Corner  1.2 (ns)  Worst port, 1.2  1.3 (ns)  Worst port, 1.3
============  =======  ======  ========  ===============  ========  ===============
Output setup  func     slow    +2.759    demod_band[0]    +3.305    demod_band[0]
Output setup  capture  slow    +2.759    demod_band[0]    +3.305    demod_band[0]
Output setup  shift    slow    +19.858   demod_band[0]    +20.400   demod_band[0]
Output hold   func     fast    +0.393    s_axi_rdata[27]  +0.175    s_axi_rdata[6]
Output hold   capture  fast    +0.393    s_axi_rdata[27]  +0.175    s_axi_rdata[6]
Output hold   shift    fast    +0.351    s_axi_rdata[27]  +0.123    s_axi_rdata[6]
============  =======  ======  ========  ===============  ========  ===============

The ECO of release 1.2 added three loads to the net of the band register
that drives demod_band, which took 0.49 ns of its output setup margin. In
release 1.3 the band register drives two pins, a gate and a buffer that
carries its other loads, so the margin is 0.55 ns above that of release
1.2. The output hold margins of release 1.3 are 0.22 ns (func and capture)
and 0.23 ns (shift) below those of release 1.2, and every output keeps a
positive hold margin at every corner.

Power
=====

Hook-up
-------

VDD and VSS leave the block as vertical straps on TopMetal1, which are its
supply pins (see Supply Pins). TopMetal2 is left to the chip, whose grid
must reach every strap of both nets through vias from TopMetal2. Inside the
block the straps feed horizontal Metal5 straps over the rows and across
each SRAM, and these feed the Metal1 rails. Signals use Metal2 to Metal5.

Static Drop
-----------

The block's share of the chip's IR budget is a static drop of 3% on each
of VDD and VSS, counted from the block's TopMetal1 pins. The drop was taken
at the typical corner over the workload run, with every strap held at an
ideal supply. The worst drop of each release is listed below, from its
whole sign-off run.

=====  =======  ==================  ==========================================
Net    Release  Drop                Worst place (x, y in um)
=====  =======  ==================  ==========================================
VDD    1.2      0.0545% (0.65 mV)   64x64 column, channel between the
                                    correlator and stage 4 SRAMs
                                    (1,677.4, 744.2)
VDD    1.3      0.0618% (0.74 mV)   logic band under the 64x64 column
                                    (1,914.1, 563.1)
VSS    1.2      0.0507% (0.61 mV)   logic band under the 64x64 column
                                    (1,963.6, 377.7)
VSS    1.3      0.0742% (0.89 mV)   logic band under the 64x64 column
                                    (2,014.0, 378.3)
=====  =======  ==================  ==========================================

In release 1.3 the worst drop takes 2.1% of the budget on VDD and 2.5% on
VSS (release 1.2: 1.8% and 1.7%). In the two rows of read registers under
the pin edge of each SRAM, ``make rail-drop`` on the same analysis gives at
most 0.53 mV on VDD and 0.40 mV on VSS in release 1.3, and 0.59 mV and
0.42 mV in release 1.2, in both releases under the correlator SRAM.

The drop of the chip grid up to the straps adds to these figures. The
figures hold only when every strap is fed, so a strap left unconnected by
the chip grid makes them optimistic.

Consumption
-----------

The power of the block in the workload run at the typical corner is listed
below for three releases, each from its whole sign-off run or, for release
1.1, from the sign-off runs of its layout. Every release listed meets the
goal of at most 59 mW.

=================  ===============  ===============  ===============
Part               1.1 (mW)         1.2 (mW)         1.3 (mW)
=================  ===============  ===============  ===============
Sequential         15.33            15.38            15.35
Clock tree         9.94             10.03            9.70
SRAMs              8.90             8.90             8.90
Combinational      6.99             7.02             7.19
Total              41.17            41.33            41.15
Of which leakage   0.016            0.016            0.016
=================  ===============  ===============  ===============

Summed by unit from the per-instance power of the same runs by
``scripts/power_table.py``, SRAMs included, the FFT takes 12.75 mW of
release 1.1 and 12.88 mW of release 1.3, and the correlator 7.16 mW and
7.17 mW. The power of every unit and class of release 1.1 is given in the
run record Power of Release 1.1. A gated bank draws clock power only on
the edges where its gate opens, so the figures hold for the activity of the
workload run. The activity comes from a simulation without cell delays, so
glitch power is left out.

Resets
======

Each domain has its own active-low reset pin, and a reset of one domain
leaves the others running. Every domain reset is asserted and released
synchronously to its own clock through a two-stage reset synchronizer, on
the second rising edge of that clock after the pin changes, or on the third
when the first stage resolves late. A reset therefore takes effect only
while its clock runs. The resets are independent and may be asserted and
released in any order. What each pin needs is listed below.

============  ============  =========================  ====================================================
Pin           Domain        Minimum low time           Clocks that must run while low
============  ============  =========================  ====================================================
core_rst_n    core          80 ns                      core_clk and adc_clk
adc_rst_n     adc           80 ns                      core_clk and adc_clk
cfg_rst_n     cfg           3 cfg_clk cycles           cfg_clk
============  ============  =========================  ====================================================

core_rst_n and adc_rst_n each clear both sides of every FIFO and handshake
between core and adc, so each must be held low with both clocks running.
At power-up each clock must run for at least three cycles with its pin low
before the domain's flops hold their reset values.

A start from power-up that meets these rules takes the steps below.

1. Start core_clk, adc_clk and cfg_clk with all three reset pins low, and
   hold the pins low for at least 80 ns.
2. Release the pins in any order. Once both core and adc are out of reset,
   the core resends the delay setting and the current band's NCO word, so
   the adc settings are restored a fixed number of cycles after the later
   release.
3. Write the configuration through AXI4-Lite and set CONTROL.RUN to 1.
   After a cfg reset RUN is 0, and the block stays in search with the FFT
   stopped until RUN is written. BAND_MASK resets to 0xFF with every band
   enabled, so it needs no write unless bands are to be left out.
4. Wait for a quiet slot on demod_quiet. After a core reset no band is
   decided until the detector has a noise table from a quiet slot.

What every port does while each reset is asserted and after it ends is
given in the Resets section of the Sheetflood-RXFE Interface document. In
test mode each domain reset comes straight from its pin, so the three
reset pins must be held high while patterns are shifted and captured.

Test
====

Protocol
--------

test_mode selects test mode and is static during a test. After test_mode
rises, scan_en must stay high for at least three functional cycles before
the first capture. In shift every scan flop runs on scan_clk at up to
25 MHz. In capture the core and adc domains each receive one or two
functional-rate pulses from their clock controllers, chosen by
occ_core_double and occ_adc_double, and the cfg domain receives one
scan_clk pulse. The tester must keep to the rules below at every capture.

==========================================================  ===================================
Rule                                                        Value
==========================================================  ===================================
scan_clk low whenever scan_en changes                       at least 10 ns from either edge
occ_core_double and occ_adc_double change                   only while scan_en is high, at
                                                            least 40 ns before it falls
scan_en low time                                            at least 160 ns
scan_clk pulses while scan_en is low                        exactly one, the cfg capture pulse
Rise of the cfg capture pulse after scan_en falls           at least 120 ns
Fall of the cfg capture pulse before scan_en rises          at least 10 ns
==========================================================  ===================================

The first functional pulse rises 2 to 4 functional periods after scan_en
falls, and every pulse has ended 55 ns after it for core and 110 ns for
adc. With tester cycles of 40 ns, in which scan_clk is high from 10 to
30 ns and scan_en changes at the start of a cycle, a capture takes four
cycles with scan_en low and the cfg pulse in the fourth, from 130 to
150 ns after scan_en falls. The core and adc pulses see the cfg flops with
their shifted values, and the cfg pulse then sees the core and adc flops
with their captured values, so pattern generation must model the capture
in that order. The derivation is given in the Capture Protocol section of
the Sheetflood-RXFE Specification.

In capture every clock gate follows its functional enable, which the shift
has loaded, so pattern generation must model the gates as well.

A scan enable that sees the ``scan_en`` rise after a capture too late takes
functional data on the first shift pulse. The rise must therefore reach each
scan enable within the 10 ns lead plus the scan clock's insertion at its
clock pin, less its setup time. The clock gates take the clock earliest and
set the tightest budget, 10.70 ns at the slow corner (9.50 ns after the
shift mode's 1.2 ns of setup uncertainty), as derived in the Test section
of the Sheetflood-RXFE Specification. ``make scan-en-delay`` times every
scan enable against this rule with sign-off's parasitics. On the release
1.3 layout the ``scan_en`` tree is nine cells deep with 1,207 buffers and
reaches the 8,204 scan enables of the flops and gates within 1.02 to
2.61 ns at the slow corner and 0.47 to 1.28 ns at the fast corner. The
least setup slack is 7.72 ns at the slow corner, at a read data flop of the
correlator history, and 8.24 ns at the fast corner, at a write flop of FFT
stage 4. The hold slack at the last shift edge is at least 28.79 ns. On the
release 1.2 layout the same check gave a setup slack of 8.13 ns at the slow
corner and a hold slack of at least 28.91 ns.

Scan Chains
-----------

Every flop except those of the two clock controllers is on one of eight
chains, and each chain stays within one clock domain. Chain n runs from
scan_in[n] to scan_out[n]. The chains of both layouts are listed below,
for release 1.2 as the ECO's patch stage joined its 17 new flops to the
chains of their domains, and for releases 1.3 and 1.4 from ``make
check-floorplan`` on each layout. The spare flop that release 1.4 takes into
use (``spare_17_2_flop_core``, which holds ``blank_done``) stands on chain
2 between ``u_sync_ctrl.since[7]`` and ``u_sync_ctrl.since[8]``.

=====  ======  ===========  ===========  ===========
Chain  Domain  Flops (1.2)  Flops (1.3)  Flops (1.4)
=====  ======  ===========  ===========  ===========
0      core    1080         1081         1081
1      core    1081         1081         1081
2      core    1081         1081         1082
3      core    1082         1081         1081
4      core    1082         1081         1081
5      core    1081         1082         1082
6      adc     992          992          992
7      cfg     611          611          611
=====  ======  ===========  ===========  ===========

Releases 1.2 and 1.3 hold 8,090 scan flops and releases 1.4 and 1.5 hold
8,091, on the same chains.
Each needs 1,082 shift cycles for a full load, 43.3 us at 25 MHz, because
the longest chain keeps 1,082 flops. Pattern generation must take in the
new flop on chain 2. The other spare flops are on no chain (see Spare
Cells). scan_out is tied low in the RTL and driven by the chains
in the netlist.

Keep-outs
=========

The core stands 4.80 um inside the west and east edges and 7.56 um inside
the south and north edges. The SRAMs stand against the north edge of the
core and reach 340 um (362 um for the 512x32 and 256x32 column) down from
it. Inside the block, placement blockages 20 um wide stand along every side
of each SRAM column.

Two stacks hold a lower SRAM under an upper one: the 256x32 under the
512x32, and the two lower 64x64s of the 64x64 column. No cell row stands
within 20 um above the north edge of each lower SRAM, across the SRAM and
its side keep-outs. Row pieces shorter than 154.2 um are dropped, which
leaves the strip between the FFT columns without rows. These keep-outs are
held in the layout and do not concern the chip.

The abstract obstructs each layer where the block's own shapes lie, rather
than with one rectangle over the whole block. Its obstructions on each
layer, in the abstract of release 1.1, are listed below. The share of the
core obstructed on each layer was not measured.

==========  ==============================================
Layer       Extent
==========  ==============================================
Metal1      whole core
Metal2      whole core, with free tracks
Metal3      whole core, with free tracks
Metal4      whole core, with free tracks
Metal5      whole core, with free tracks
TopMetal1   x = 23.30 to 3,730.70 um over the full height
TopMetal2   none
==========  ==============================================

The views were extracted and timed with nothing routed above the block. The
chip must therefore route over the block on TopMetal2 only, although the
abstract leaves free tracks on Metal2 to Metal5. The chip's wires reach the
signal pins from outside the outline, on the pin's own layer.

Spare Cells
===========

Placement
---------

The layout of release 1.3 holds groups of spare cells, so that a later
change of the logic can be made in the metal layers alone. Its figures
come from the run "First routed layout with spares", and it keeps every
pin of release 1.2 (``make pin-table-check`` passed on it). The groups
stand on a grid of 19 by 7 cells over the core, and each holds the cells
listed below.

===============================  ========================  =====================================================
Kind in the name                 Cell                      Per group
===============================  ========================  =====================================================
``mux2_a``, ``mux2_b``           ``sg13g2_mux2_1``         2
``a21o``                         ``sg13g2_a21o_1``         1
``a22oi``                        ``sg13g2_a22oi_1``        1
``nor2b``                        ``sg13g2_nor2b_1``        1
``and2``                         ``sg13g2_and2_1``         1
``xnor2``                        ``sg13g2_xnor2_1``        1
``nand2``                        ``sg13g2_nand2_1``        1
``inv``                          ``sg13g2_inv_1``          1
``buf``                          ``sg13g2_buf_4``          1
``delay``                        ``sg13g2_dlygate4sd3_1``  1
``flop_core``, ``flop_adc``,     ``sg13g2_sdfrbp_1``       one for each clock domain with a flop within 200 um
``flop_cfg``
``tie_0`` to ``tie_4``           ``sg13g2_tielo``          3 to 5, each holding at most eight inputs low
===============================  ========================  =====================================================

Every input of a spare is tied low by its group's tie cells, and every
output is open. The spare flops therefore sit in reset with their clock
low, draw no clock power and are on no scan chain. The groups and their
cells are counted below by region, from the spare table. The west and east
regions are those of the Floorplan section of the Sheetflood-RXFE
Specification, and the other groups stand between them, eight of them in
the channels of the 64x64 stack.

=======  ======  ===========  =============================  =========
Region   Groups  Logic cells  Spare flops (core, adc, cfg)   Tie cells
=======  ======  ===========  =============================  =========
West     20      220          25 (5, 20, 0)                  85
Between  88      968          97 (87, 5, 5)                  361
East     7       77           6 (0, 0, 6)                    27
Total    115     1,265        128 (92, 25, 11)               473
=======  ======  ===========  =============================  =========

Every placed standard cell has a spare of each logic kind within 174.9 um,
and every flop a spare flop of its domain within 174.3 um, measured
between cell centres (Manhattan). The spares take 27,907 um^2, which
raises the core's utilization from 52.33% to 53.13%. They are fixed and
don't-touch, as are their tie nets, so the flow's repair never sizes,
moves or removes them.

Finding Spares
--------------

The name of a spare gives its group's column and row on the grid, counted
from the core's south-west corner, and its kind. Logic cells are named
``spare_<column>_<row>_<kind>``, flops ``spare_<column>_<row>_flop_<domain>``
and tie cells ``spare_<column>_<row>_tie_<n>`` (``spare_09_2_xnor2`` is the
``xnor2`` of the group in column 9, row 2). The table doc/spare_cells.csv
lists every spare with its kind, type, place in um, group and region.
``make spare-table`` writes it from the final layout, and ``make
spare-table-check`` fails when it differs from the layout, when a group is
incomplete or a spare is not tied, and when a cell or flop has no spare of
a kind within 200 um.

The project's checks treat a spare as unused while every input sits on a
tie cell's net. Once a spare is wired in, the floorplan, clock and
``scan_en`` checks take it as any other cell.

Metal-only Changes
------------------

A metal-only change keeps the placement of every cell, the base layers and
the supply grid, with the TopMetal1 straps that are the block's supply
pins. Only the signal wires and vias from Metal1 to Metal5 change. The
change takes its cells from the groups nearest the logic that it alters,
which the spare table gives by place.

Each input of a spare that the change uses is taken off its tie net and
wired to its driver. The tie cell stays in place, and it keeps holding any other
pins that remain on its net. The spare's output is then routed to its load.

A spare flop also needs a clock, a reset and a place on a scan chain. Its
clock pin joins the nearest leaf of its domain's clock tree that has a
free pin (fewer than eight loads). About half of the leaves have
one (502 of the 1,042 leaf nets of the routed layout). The flop's skew and
hold are then judged by sign-off and by ``make clock-report``. Its reset
pin joins a leaf of its domain's reset tree, and its scan enable a leaf of
the ``scan_en`` tree. The floorplan check fails a wired-in spare flop that
is on no chain, so the flop is stitched between two neighbouring flops of
its domain's chain. That chain then grows by one flop, which pattern
generation must take in.

A spare taken into use keeps its name, because the sign-off of a
metal-only change compares every cell with the start by name, and a
renamed cell reads as one removed and one added. Releases 1.4 and 1.5 keep
the names of their fourteen spares. The capture constraints find the register
file's flops by their synthesized names (``u_regs.*$*``), so a register
file flop made from a spare must be added to them by its spare name.

The touched nets are then routed again incrementally by the router, and
the changed layout must pass sign-off and the equivalence run against the
changed RTL. ``make spare-table-check`` takes the list of the spares in
use (``SPARE_USED``, eco/used_spares.txt for releases 1.4 and 1.5): it requires
exactly those to be wired, every other spare to stay tied with its output
open, and it reports the reach of each kind that is left.

A metal-only change can move or resize no cell and can use only the
spares within reach of its logic. A larger change still needs placement.
The band mask of release 1.2, for example, took 94 multiplexers in the
detector area, where the 18 groups within 200 um hold 36.

Spares Used by Releases 1.4 and 1.5
-----------------------------------

Release 1.4 took the twelve spares listed below from groups 17_2 and 17_3,
beside the sync control, and release 1.5 took two more from group 16_3.
Each keeps its name, and eco/used_spares.txt lists them for the spare
check. Their nets are given in the specification, sections Release 1.4 and
Release 1.5.

========================  ====================  =======================================
Spare                     Cell                  Function
========================  ====================  =======================================
``spare_17_2_xnor2``      ``sg13g2_xnor2_1``    band[0] unchanged
``spare_17_3_xnor2``      ``sg13g2_xnor2_1``    band[1] unchanged
``spare_17_2_inv``        ``sg13g2_inv_1``      band[2] Q inverted
``spare_17_2_mux2_a``     ``sg13g2_mux2_1``     band[2] changes
``spare_17_2_nand2``      ``sg13g2_nand2_1``    band[0] or band[1] changes
``spare_17_2_a21o``       ``sg13g2_a21o_1``     band change
``spare_17_3_a21o``       ``sg13g2_a21o_1``     blanking ends or has ended
``spare_17_2_nor2b``      ``sg13g2_nor2b_1``    next value of ``blank_done``
``spare_17_2_flop_core``  ``sg13g2_sdfrbp_1``   ``blank_done``, on chain 2
``spare_17_3_and2``       ``sg13g2_and2_1``     hit term gated by ``blank_done``
``spare_17_3_inv``        ``sg13g2_inv_1``      timeout compare inverted
``spare_17_3_nand2``      ``sg13g2_nand2_1``    timeout compare gated by ``blank_done``
``spare_16_3_inv``        ``sg13g2_inv_1``      restart register's output inverted
``spare_16_3_nand2``      ``sg13g2_nand2_1``    ``fft_hold``, the restart or the link reset
========================  ====================  =======================================

Release 1.4 rerouted 33 nets and release 1.5 five more, and both changed
wiring on Metal1 to Metal4 and Via1 to Via3 alone. Metal5, Via4, TopVia1, TopMetal1 and every base layer
equal those of release 1.3, and no new wire runs in the channels of the
64x64 stack. The spare delay cell ``spare_17_2_delay`` stays unused,
because every new path meets hold. Every other spare is tied and open as
in release 1.3.

The groups that gave a cell now lack it, so the reach of four kinds rose
above 200 um for some cells, as listed below from ``make
spare-table-check`` on the ECO layout of each release. Every other kind,
and the spare flops of every domain, stay within 174.9 um. A later change
to the sync control or its neighbours must take these kinds from the next
groups out.

=======  ======================  ======================  ======================
Kind     Worst reach after 1.4   Worst reach after 1.5   Cells beyond 200 um
                                                         after 1.5
=======  ======================  ======================  ======================
xnor2    226.9 um                226.9 um                287
a21o     224.2 um                224.2 um                208
nand2    225.7 um                227.3 um                285
inv      222.2 um                230.8 um                294
=======  ======================  ======================  ======================

Hand-off Views
==============

The views are built by ``make handoff`` from the routed layout and
sign-off's extraction, into build/handoff/. They are listed below. The
views of release 1.3 were written from its layout by ``make handoff``, with
the parasitics of the whole sign-off run of release 1.3. Those of release
1.2 were written from the ECO layout by ``make signoff`` on commit 048e1e0,
with the parasitics of its whole sign-off run.

=========  ==================================  =============================================  ================================
View       Files                               Content                                        Corners or modes
=========  ==================================  =============================================  ================================
GDS        rxfe.gds                            merged layout with the SRAMs' own layouts      one
LEF        rxfe.lef                            abstract with outline, pins, antenna areas     one
                                               and obstructions
Netlist    rxfe.v                              final netlist with the scan chains             one
Liberty    rxfe_<mode>_<corner>.lib, as        timing model of one mode at one corner         func, shift, capture at
           rxfe_func_slow.lib                                                                 slow_1p08V_125C, fast_1p32V_m40C,
                                                                                              typ_1p20V_25C
SPEF       rxfe_slow.spef, rxfe_fast.spef,     sign-off's extraction of the routed block      maximum, minimum and typical RC
           rxfe_typ.spef
SDC        rxfe_func.sdc, rxfe_shift.sdc,      constraints of the mode with the port budgets  func, shift, capture
           rxfe_capture.sdc
=========  ==================================  =============================================  ================================

The SRAMs have no timing view at -40 C, so the fast-corner views were built
with the SRAMs at their fast_1p32V_m55C view, in the flow as in sign-off.
The chip's fast corner should use the block's view as delivered. The
maximum and minimum RC corners scale the kit's nominal capacitance by 1.12
and 0.88.

The timing models and the constraints leave out the port drivers, because
a model would count them into every arc and the drivers named are cells of
the slow corner. The chip times its own drivers. The constraints count
each budget from the clock pin of a port register that stands for the mean
arrival, so they serve every corner.

Timing Models
=============

Content
-------

A Liberty model is written for each mode at each corner, every one in a
session of its own, from the flat routed netlist with sign-off's SPEF of
that corner and the mode's constraints without drivers. Every input holds
setup and hold arcs to the clock that captures it, every output holds
clock-to-output arcs from the rising edge, and every clock pin holds its
insertion delay as clock tree path arcs, its minimum pulse width and its
minimum period. The pins listed below have no arcs.

=======  ========================================================
Mode     Pins without arcs
=======  ========================================================
func     scan_clk, scan_en, test_mode
shift    cfg_clk, scan_en, test_mode
capture  cfg_clk, scan_en, test_mode
=======  ========================================================

In every mode the two lowest address bits of each AXI4-Lite channel have no
arcs either. In shift the tester's clock reaches the block at core_clk,
adc_clk and scan_clk, and the model gives each of the three pins the arcs
and the insertion delay of the registers behind it. The chip must therefore
time shift with that clock defined at all three pins, as the hand-off
constraints of shift define it.

The setup and hold tables include the block's 5% early and late derates,
but the clock-to-output and clock tree path tables do not. The chip must
therefore derate the block instance's cell delays by 0.95 early and 1.05
late, with no check derate, and must apply the same factors to the
insertion delays where its clock tree tool reads them.

The models hold none of the block's path exceptions, so the chip must
repeat the bounds of the mode (40 ns without clock latency and no hold, or
10 ns for the resets in func). In func these are the bounds on scan_in,
occ_core_double, occ_adc_double, scan_out and the three resets. In capture
they are the bounds on scan_in, occ_core_double, occ_adc_double,
core_rst_n and adc_rst_n to core_clk and adc_clk, and on scan_out from
those clocks. Shift has none.

Range
-----

The models hold for the input slews and output loads below, at every pin
and in every mode. A slew outside this range, or a load outside it, must
be timed with the netlist and the extraction.

===========================  ===============
Quantity                     Range
===========================  ===============
Input slew, clock pins too   0.02 to 0.5 ns
Load on each output          5 to 150 fF
===========================  ===============

Check
-----

``make handoff-check`` places each model under a top that holds the block
once, as the chip will, and compares it with the block's own timing in the
same mode and at the same corner. It compares the setup and hold of every
input, the early and late clock to output of every output, each for a
rising and a falling data edge, and the early and late insertion delay at
every clock pin. A port that the block bounds by an exception is left out.
Both sides are timed at every point of the grid below, with the slew set on
every input and the load on every output, and every comparison must agree
within 20 ps. The grid takes both ends of the range and one point between,
and its points lie between the models' table indices, so that the tables'
interpolation is tested as well.

==========  ====================
Quantity    Points
==========  ====================
Input slew  0.02, 0.15, 0.5 ns
Load        5, 50, 150 fF
==========  ====================

The check is seen to fail on a copy of each mode's slow model whose arcs to
demod_valid are 100 ps late. It is also seen to fail on a copy of the func
slow model in which those arcs are 100 ps late only at loads of 0.1 pF and
more, at the loads of 50 and 150 fF alone, which a comparison at the lowest
load would pass.

Results
-------

The check was run on the release 1.4 and 1.5 layouts by ``make
handoff-check``, with the views that ``make handoff`` wrote from sign-off's
parasitics of each ECO layout, and gave the same results on both to the
tenth of a picosecond. The models are those of the model writer
with each setup and hold table moved along the constrained pin's slew by
the growth of its port net's delay with slew (``HANDOFF_MODELS =
port-wires``, see the run record Reset Pins in the Shift Models). Its
results are listed below. Each line compares every arc at the nine points
of the grid, and gives the difference of largest size, the model less the
block.

=======  ======  ====  ==========  ================  ================================================  ======
Mode     Corner  Arcs  Clock pins  Worst difference  Worst arc, slew and load                          Result
=======  ======  ====  ==========  ================  ================================================  ======
func     slow    608   3           +2.5 ps           s_axi_rdata[6] clock to output, 0.02 ns, 150 fF   pass
func     fast    608   3           +1.5 ps           s_axi_wvalid setup, 0.02 ns, 5 fF                 pass
func     typ     608   3           +2.8 ps           demod_band[0] clock to output, 0.5 ns, 150 fF     pass
shift    slow    692   3           -4.5 ps           core_rst_n setup, 0.5 ns, 5 fF                    pass
shift    fast    692   3           +2.0 ps           demod_band[0] clock to output, 0.5 ns, 150 fF     pass
shift    typ     692   3           -3.1 ps           core_rst_n setup, 0.5 ns, 5 fF                    pass
capture  slow    620   3           +3.0 ps           demod_i[2] clock to output, 0.5 ns, 50 fF         pass
capture  fast    620   3           +1.9 ps           demod_band[2] clock to output, 0.5 ns, 150 fF     pass
capture  typ     620   3           +2.8 ps           demod_band[0] clock to output, 0.5 ns, 150 fF     pass
=======  ======  ====  ==========  ================  ================================================  ======

Every arc of releases 1.4 and 1.5 agrees within 4.5 ps, and the check's
list of known model differences no longer holds the reset pins. The chip
needs no added margin on any pin of either release.

The same check on the release 1.3 layout, with the writer's own tables,
gave the results below.

=======  ======  ====  ==========  ================  ================================================  ======
Mode     Corner  Arcs  Clock pins  Worst difference  Worst arc, slew and load                          Result
=======  ======  ====  ==========  ================  ================================================  ======
func     slow    608   3           +2.5 ps           s_axi_rdata[6] clock to output, 0.02 ns, 150 fF   pass
func     fast    608   3           +1.4 ps           s_axi_wvalid setup, 0.02 ns, 5 fF                 pass
func     typ     608   3           +2.8 ps           demod_band[0] clock to output, 0.5 ns, 150 fF     pass
shift    slow    692   3           -25.7 ps          core_rst_n setup, 0.5 ns, 5 fF                    listed
shift    fast    692   3           -19.5 ps          core_rst_n setup, 0.5 ns, 5 fF                    pass
shift    typ     692   3           -22.6 ps          core_rst_n setup, 0.5 ns, 5 fF                    listed
capture  slow    620   3           +3.0 ps           demod_i[2] clock to output, 0.5 ns, 50 fF         pass
capture  fast    620   3           +1.9 ps           demod_band[2] clock to output, 0.5 ns, 150 fF     pass
capture  typ     620   3           +2.8 ps           demod_band[0] clock to output, 0.5 ns, 150 fF     pass
=======  ======  ====  ==========  ================  ================================================  ======

In shift the models of release 1.3 give core_rst_n and adc_rst_n a setup
to scan_clk that is shorter than the block's. The difference reaches
17.0 ps at an input slew of 0.15 ns and 25.7 ps at 0.5 ns, and at 0.5 ns it
exceeds the 20 ps bound at the slow corner (12 comparisons) and the typical
corner (12 comparisons). The check takes these arcs against a listed bound
of 30 ps with their reason, as it takes occ_core_double at 25 ps, because
the model writer's setup grows less with input slew than the block's, and
the block meets recovery at these pins in shift with 17.9 ns to spare. The
models are optimistic on these arcs, so the chip must add 26 ps to the
setup of both pins in shift, or time them with the netlist and the
extraction. Every other arc of release 1.3 agrees within 4.0 ps. The
margin applies to release 1.3 alone.

The same check on the release 1.2 layout ran in ``make signoff`` on commit
048e1e0, with the views that ``make handoff`` wrote from the parasitics of
its whole sign-off run, and gave the results below.

=======  ======  ====  ==========  ================  ================================================  ======
Mode     Corner  Arcs  Clock pins  Worst difference  Worst arc, slew and load                          Result
=======  ======  ====  ==========  ================  ================================================  ======
func     slow    608   3           +5.0 ps           demod_band[0] clock to output, 0.5 ns, 50 fF      pass
func     fast    608   3           +2.0 ps           demod_band[0] clock to output, 0.5 ns, 150 fF     pass
func     typ     608   3           +3.0 ps           demod_band[1] clock to output, 0.5 ns, 150 fF     pass
shift    slow    692   3           +9.8 ps           demod_band[0] clock to output, 0.02 ns, 50 fF     pass
shift    fast    692   3           +2.1 ps           demod_band[0] clock to output, 0.5 ns, 150 fF     pass
shift    typ     692   3           +3.1 ps           demod_band[1] clock to output, 0.02 ns, 150 fF    pass
capture  slow    620   3           +10.0 ps          demod_band[0] clock to output, 0.5 ns, 50 fF      pass
capture  fast    620   3           +2.1 ps           demod_band[1] clock to output, 0.5 ns, 150 fF     pass
capture  typ     620   3           +3.0 ps           demod_band[1] clock to output, 0.5 ns, 150 fF     pass
=======  ======  ====  ==========  ================  ================================================  ======

The worst arcs of release 1.2 are those of demod_band, whose register net
the ECO loads with three more pins. The models state them up to 10 ps
late, so they are pessimistic for setup at the chip.

On the release 1.3 layout every insertion delay of the three modes agrees
within 0.3 ps. The check's list of known model differences gives the setup of
occ_core_double in shift a bound of 25 ps with its reason. On the release
1.0 layout the shift models were up to 22 ps optimistic on that arc at
0.5 ns of slew. On the release 1.3 layout it agrees within 0.1 ps at every
point, so the chip needs no added margin on that pin.

Checks
======

Checked
-------

The checks of both layouts and their results are listed below. Each ran
in the whole sign-off run of signoff/rxfe_eco.toml that ``make signoff``
made on the release commit (3b540c5 for release 1.4, 497d9a4 for release
1.5), or as one of the project's own checks that it ran on the ECO layout,
such as ``make clock-report``, ``make occ-gate`` and ``make
scan-en-delay``.

================================================  ==================================  ==================================
Check                                             Release 1.4                         Release 1.5
================================================  ==================================  ==================================
Timing, three modes at three corners              met, the same worst paths, setup    met, setup +0.556 ns (slow, func,
                                                  +0.619 ns and hold +0.094 ns        link reset into the FFT restart),
                                                                                      hold +0.094 ns (fast, the same
                                                                                      path as 1.4)
Clock tree, skew and insertion per domain, slow   the same, with the spare flop as    the same as 1.4, with no sink
corner                                            one more core sink                  added
Clock gate enables, 114 gates, three modes        setup at least +3.392 ns, hold at   setup at least +3.264 ns (detector
                                                  least +0.485 ns                     tag gate, whose enable now takes
                                                                                      the restart), hold at least +0.485
                                                                                      ns
Electrical rules, three corners                   no pin over its limits              no pin over its limits
Static drop                                       0.0618% VDD, 0.0742% VSS            0.0618% VDD, 0.0742% VSS
Power, workload run, typical corner               41.17 mW, goal 59 mW                41.17 mW, goal 59 mW
Routing and antenna                               no violation, open or short         no violation, open or short
LVS                                               match, 185,435 instances, 55,878    match, 185,435 instances, 55,878
                                                  nets, 185 ports                     nets, 185 ports
Frozen layout and ECO goals                       base layers, pins, outline, clock   base layers, pins, outline, clock
                                                  tree (one sink added) and Metal5,   tree (the 1.4 sink) and Metal5,
                                                  Via4, TopVia1 and TopMetal1 kept;   Via4, TopVia1 and TopMetal1 kept;
                                                  0 cells added, removed, moved or    0 cells added, removed, moved or
                                                  resized; 33 nets rerouted           resized; 38 nets rerouted against
                                                                                      1.3
NWell rules at the SRAM stacks                    no marker in either stack           no marker in either stack
Floorplan, ports, scan chains and gate test       every rule met                      every rule met
enables
Equivalence of the final netlist                  proved against the patched RTL,     proved against the patched RTL,
                                                  scan_en at 0; sign-off's equiv      scan_en at 0; sign-off's equiv
                                                  leaves 14 mixer registers           leaves 47 multiplier product
                                                  undecided (a tool row), and its     registers undecided (a tool row),
                                                  rtl check passes                    and its rtl check passes
Scan shift simulation, final netlist              pass, every chain at its length     pass, every chain at its length
Four-state simulation after reset                 no control output unknown           no control output unknown
Clock controller simulation                       pass at every phase                 pass at every phase
Clock controller simulation with delays           pass at slow and fast, 32           pass at slow and fast, 32
                                                  violations at slow in their         violations at slow in their
                                                  classes, none at fast               classes, none at fast
scan_en against the test protocol                 setup +7.675 ns (slow), hold        setup +7.675 ns (slow), hold
                                                  +28.815 ns                          +28.815 ns
Pin tables against the layout                     match                               match
Hand-off constraints                              every object matched, three modes   every object matched, three modes
Timing models against the block                   pass, every arc within 4.5 ps,      pass, every arc within 4.5 ps,
                                                  none listed                         none listed
DRC, kit's deck with its extra rules              0 markers, 862 rules                0 markers, 862 rules
Testbench on the synthesized and final netlists   pass, every run, the new blanking   pass, every run, rst_adc_band
                                                  runs included                       included
Testbench coverage, RTL                           99.0% of lines, 98.5% of branches   99.0% of lines, 98.5% of branches
Mutants, RTL                                      27 of 30, 20 of 20 in control; 9    27 of 30, 20 of 20 in control; 10
                                                  of 9 blanking mutants               of 10 mutants of the patched logic
================================================  ==================================  ==================================

The equivalence proofs are the project's own runs. Sign-off's check of
the release 1.3 netlist against its synthesized netlist proved every one of
its 26,121 compare points. Against the resynthesis of the patched RTL,
sign-off's equiv check proved every output, clock, reset and macro input
of the release 1.4 and 1.5 netlists. It left undecided the next states of
registers that multiplier products feed, whose products the ECO netlist
keeps from the release 1.3 synthesis while the resynthesis builds them
anew: the 14 bits of the mixer's output register in release 1.4, and 47
registers in release 1.5 (``u_mixer.out_q``, ``u_fft.u_twiddle_1.product``
and ``u_halfband.product_b``). Its rtl check against the patched RTL passed
on both, with 329 of 26,124 compare points of release 1.4 resting on
random cycles.

The clock controller simulation with delays sorts each timing check
violation into a class of the bench's list of violation classes, which
gives the cause of each and the window in which it may occur. The method
and the classes of release 1.0 are described in the run record Clock
Controllers with Delays. On the release 1.2 layout the simulation reported
22 violations at the slow corner and none at the fast corner, each in its
class: two before the resets are released, two at FIFO pointer
synchronizers as scan_en rises in func, and 18 at domain resets as
test_mode rises.

On the release 1.3 layout the clock pulses were exact at both corners, and
the fast corner reported no violation. The slow corner reported 32
violations, each in its class: nine before the resets are released, 20 at
the scan_en synchronizers of the clock controllers and three at the FIFOs
in the scan_en window. Three of them are setup checks at two read data
flops of the raw sample FIFO (``u_raw_fifo.rd_data[5]`` and
``u_raw_fifo.rd_data[7]``), missed by 3 to 4 ps, which release 1.3 added to
the classes reset_entry and func_scan_fifo, because they have the same
causes as the synchronizer first stages there.

Not Checked
-----------

The following were not checked on either layout:

* metal density, and the chip's fill over or around the block
* the inside of the SRAMs, which DRC and LVS take as the kit's black boxes
* dynamic drop, and static drop with the chip grid in place
* power at an activity other than that of the workload run
* scan_out in the equivalence checks, which compare with scan_en at 0
* test patterns and their fault coverage, which were not generated
* Gray coding, pulse widths and held data at the crossings, which the
  crossings check leaves to the testbench
* the arrival of cfg_clk against core_clk at the pins, which is the chip's
  to time
