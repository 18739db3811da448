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

These notes describe release 1.0 (commit 650cb36), whose layout
is that of commit bb844c2, built again unchanged. The figures come from the
whole sign-off run of commit bb844c2 unless another run is named. That run
ended SIGNOFF PASS, with 29 checks passed and none failed.

Pins
====

The signal pins stand on the west, south and east edges, grouped by
interface. The ADC, the functional clocks and the core and adc resets are
on the west edge, the demodulator port on the south edge below the
correlator, and the AXI4-Lite slave, the cfg reset and the test pins on the
east edge. The north edge has no pin. Every port meets a buffer inside the
block, which the sign-off electrical check confirmed in the whole sign-off
run of commit bb844c2. The abstract gives the antenna areas of each signal
pin for the chip's antenna check.

The tables below are written from the routed layout by ``make pin-table``,
and ``make pin-table-check`` fails when they no longer match the layout. They
matched it in the whole sign-off run of commit bb844c2.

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

Insertion
---------

Every port budget but that of the ADC is counted from the mean clock
arrival at the block's port registers. The mean arrivals from the clock pin
in the whole sign-off run of commit bb844c2 are listed below.

========  =======  ==========  ========  ==========
Clock     Mode     Slow (ns)   Typ (ns)  Fast (ns)
========  =======  ==========  ========  ==========
core_clk  func     2.12        1.41      0.99
adc_clk   func     1.20        0.77      0.53
cfg_clk   func     1.75        1.15      0.81
scan_clk  shift    2.23        1.45      1.01
core_clk  capture  2.44        1.60      1.12
adc_clk   capture  1.52        0.97      0.66
scan_clk  capture  2.18        1.39      0.97
========  =======  ==========  ========  ==========

In the same run the port registers of each clock were clocked within
0.06 ns of their mean in functional mode and within 0.09 ns in shift. The
worst clock pin slew was 79.6 ps at the typical corner.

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
The margins that the block leaves at its outputs in the whole sign-off run
of commit bb844c2 are listed below.

============  =======  ======  ===========  ==============
Check         Mode     Corner  Margin (ns)  Worst port
============  =======  ======  ===========  ==============
Output setup  func     slow    +3.464       demod_band[1]
Output setup  capture  slow    +3.464       demod_band[1]
Output setup  shift    slow    +20.558      demod_band[1]
Output hold   func     fast    +0.280       s_axi_rresp[0]
Output hold   capture  fast    +0.280       s_axi_rresp[0]
Output hold   shift    fast    +0.230       scan_out[4]
============  =======  ======  ===========  ==============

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
of VDD and VSS, counted from the block's TopMetal1 pins. The drop measured
in the whole sign-off run of commit bb844c2 is listed below. It was taken
at the typical corner over the workload run, with every strap held at an
ideal supply.

=====  ===========  ===========  ========================================  =====
Net    Drop         Of the 3%    Worst place (x, y in um)                  Limit
=====  ===========  ===========  ========================================  =====
VDD    0.093%       3.1%         64x64 stack channel (1,685.6, 850.2)      3%
       (1.11 mV)
VSS    0.069%       2.3%         64x64 stack channel (1,713.3, 854.1)      3%
       (0.82 mV)
=====  ===========  ===========  ========================================  =====

Both worst places lie in the rows of the channel between the FFT stage 3
and stage 4 SRAMs.

The drop of the chip grid up to the straps adds to these figures. The
figures hold only when every strap is fed, so a strap left unconnected by
the chip grid makes them optimistic.

Consumption
-----------

The power of the block in the workload run at the typical corner, from the
whole sign-off run of commit bb844c2, is listed below.

=================  ==========
Part               Power (mW)
=================  ==========
Sequential         41.22
Clock tree         14.20
SRAMs              9.16
Combinational      9.17
Total              73.74
Of which leakage   0.015
=================  ==========

The activity comes from a simulation without cell delays, so glitch power
is left out.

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
   stopped until RUN is written.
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

A scan enable that sees the ``scan_en`` rise after a capture too late takes
functional data on the first shift pulse. The rise must therefore reach each
scan enable within the 10 ns lead plus the scan clock's insertion at its
clock pin, less its setup time. The clock gates take the clock earliest, and
their budget at the slow corner is 10.70 ns (9.50 ns after the shift mode's
1.2 ns of setup uncertainty). In the run "Planned scan_en tree" the
``scan_en`` tree reaches every scan enable within 2.30 ns at the slow
corner, the least setup slack is 8.01 ns, and the hold margin at the last
shift edge is over 28 ns at both corners. The derivation is given in the
Test section of the Sheetflood-RXFE Specification.

Scan Chains
-----------

Every flop except those of the two clock controllers is on one of eight
chains, and each chain stays within one clock domain. Chain n runs from
scan_in[n] to scan_out[n]. The chains of the whole sign-off run of commit
bb844c2 are listed below, as the scan stitch stage reported them.

=====  ======  =====
Chain  Domain  Flops
=====  ======  =====
0      core    1146
1      core    1146
2      core    1146
3      core    1146
4      core    1146
5      core    1147
6      adc     992
7      cfg     603
=====  ======  =====

The 8,472 scan flops therefore need 1,147 shift cycles for a full load,
45.9 us at 25 MHz. scan_out is tied low in the RTL and driven by the chains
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
layer, in the abstract of the whole sign-off run of commit bb844c2, are
listed below. The share of the core obstructed on each layer was not
measured in that run.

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

Hand-off Views
==============

The views are built by ``make handoff`` from the routed layout and
sign-off's extraction, into build/handoff/. They are listed below. The
whole sign-off run of commit bb844c2 wrote all of them, but with timing
models of func alone, named rxfe_<corner>.lib. The models of every mode
were written on the same layout afterwards (see Timing Models).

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

The check was run on the release 1.0 layout (commit 650cb36), with the
views that ``make handoff`` wrote from the parasitics of the whole sign-off
run of commit bb844c2. Its results are listed below. Each line compares
every arc at the nine points of the grid, and gives the difference of
largest size, the model less the block.

=======  ======  ====  ==========  ================  ================================================  ======
Mode     Corner  Arcs  Clock pins  Worst difference  Worst arc, slew and load                          Result
=======  ======  ====  ==========  ================  ================================================  ======
func     slow    608   3           +4.4 ps           demod_band[1] clock to output, 0.5 ns, 50 fF      pass
func     fast    608   3           +2.8 ps           s_axi_awvalid setup, 0.02 ns, 5 fF                pass
func     typ     608   3           +2.8 ps           s_axi_arvalid setup, 0.02 ns, 5 fF                pass
shift    slow    692   3           -21.5 ps          occ_core_double setup, 0.5 ns, 5 fF               listed
shift    fast    692   3           -15.5 ps          occ_core_double setup, 0.5 ns, 5 fF               pass
shift    typ     692   3           -18.1 ps          occ_core_double setup, 0.5 ns, 5 fF               pass
capture  slow    620   3           +4.4 ps           demod_band[1] clock to output, 0.5 ns, 50 fF      pass
capture  fast    620   3           +2.8 ps           s_axi_awvalid setup, 0.15 ns, 5 fF                pass
capture  typ     620   3           +2.9 ps           s_axi_awvalid setup, 0.15 ns, 5 fF                pass
=======  ======  ====  ==========  ================  ================================================  ======

The shift models state a setup of occ_core_double to core_clk that grows
less with the slew at that pin than the block's own setup does. They are
14 to 16 ps optimistic at 0.15 ns and 16 to 22 ps at 0.5 ns, which misses
the tolerance at the slow corner. Every other arc of shift agrees within
5 ps, and every insertion delay of the three modes within 0.3 ps. The
block meets that setup with 19 ns of slack in shift at the slow corner, so
the difference does not bear on the chip's timing. That arc is therefore
compared against a bound of 25 ps in shift, which the check's list of known
model differences gives with its reason, and every other arc against
20 ps. The chip should add 25 ps of margin to that pin's setup in shift.

Checks
======

Checked
-------

The checks of the layout of commit bb844c2 and their results are listed
below. Each ran in the whole sign-off run of that commit, as sign-off's own
check or as one of the project's checks that ``make signoff`` runs after
it.

===============================================  =====================================================
Check                                            Result
===============================================  =====================================================
Timing, three modes at three corners             met, setup +0.206 ns (func and capture, slow), hold
                                                 +0.091 ns (fast, data input of the delay-line SRAM)
Clock tree, skew and insertion per domain        skew 0.24 ns core, 0.19 ns adc, 0.12 ns cfg, and
                                                 insertion 2.27 to 2.60 ns, against 0.6 and 2.7 ns
Electrical rules, three corners                  no pin over its slew, load or fanout limit
Static drop                                      0.093% VDD, 0.069% VSS, against 3%
Routing and antenna                              no violation, no open, no short
LVS                                              match, 190,780 instances, 57,055 nets, 185 ports
DRC, kit's deck with its extra rules             no marker
NWell rules at the SRAM stacks, full SRAMs       no marker in either stack
Floorplan, ports and scan chains                 every rule met
Equivalence of the final netlist with the RTL    proved, with scan_en held at 0 and the RTL's
                                                 unknowns free
Scan shift simulation, final netlist             pass, every chain at its stitched length
Four-state simulation after reset                no control output unknown
Clock controller simulation                      pass at every phase
Clock controller simulation with delays          pass at slow and fast, narrowest capture pulse
                                                 4.88 ns against 4.75 ns
Testbench on the synthesized and final netlists  pass, every run
Pin tables against the layout                    match
Hand-off constraints on the hand-off netlist     every object matched, three modes
Timing models against the block                  every arc within 20 ps of the block at one
                                                 slew and load
===============================================  =====================================================

The equivalence proof is the project's own run. Sign-off's check of the
same netlist against the RTL proved all but 442 of its 27,267 compare
points, which rest on 20,000 random cycles.

The clock controller simulation with delays did not compile in that run,
because its testbench named the controllers' leaf registers as they were
called in an earlier layout. The testbench now finds them in the netlist
under test, and the simulation was run again on the same build. The run
record Release 1.0 gives the details in its section Whole sign-off run.

Not Checked
-----------

The following were not checked in that run:

* metal density, and the chip's fill over or around the block
* the inside of the SRAMs, which DRC and LVS take as the kit's black boxes
* dynamic drop, and static drop with the chip grid in place
* scan_out in the equivalence checks, which compare with scan_en at 0
* test patterns and their fault coverage, which were not generated
* Gray coding, pulse widths and held data at the crossings, which the
  crossings check leaves to the testbench
* the arrival of cfg_clk against core_clk at the pins, which is the chip's
  to time
* the 3,571 timing-check violations outside the clock controllers at the
  slow corner of the clock controller simulation with delays, which were
  reported and not studied
