.. ============================================================================
.. clocking.rst : clocks, reset synchronizers, crossings, capture
.. ============================================================================

Clocking
========

The block has three functional clocks and one test clock. ``core_clk``
(100 MHz) and ``adc_clk`` (50 MHz) each pass through a clock controller,
which gives the functional clock in functional mode, ``scan_clk`` in shift
and one or two functional-rate pulses in at-speed capture. ``cfg_clk``
(50 MHz, ``core_clk`` divided by 2 with aligned edges) passes through a
single clock mux, which gives ``scan_clk`` whenever ``test_mode`` is high.
The fft clock is the core controller's output through one more clock gate.
Clock gates are the kit's latch-based gate sg13g2_slgcp_1 and clock muxes
are the kit's sg13g2_mux2_2, each behind its own wrapper.

Clock Paths
-----------

The path from each clock pin to its sinks is listed below.

=============  ====================================  ========================================  =================================
Clock          Path from the pin                     Cells on the path                         Sinks
=============  ====================================  ========================================  =================================
core_clk       core controller (``u_occ_core``)      gate (capture only), scan mux, mode mux   core logic, correlator SRAM
fft clock      core controller, FFT gate             as core_clk, then one gate                FFT, detector, their six SRAMs
adc_clk        adc controller (``u_occ_adc``)        gate (capture only), scan mux, mode mux   adc logic, delay buffer SRAM
cfg_clk        cfg mux (``u_cfg_mux``)               one mux                                   register file
scan_clk       east pin to the three muxes           as above                                  every scan flop in shift
=============  ====================================  ========================================  =================================

In functional mode ``core_clk`` and ``adc_clk`` reach their sinks through
the mode mux alone. The clock gate of a controller lies only on the capture
path.

Modes
-----

The mode is set by ``test_mode`` and ``scan_en``, as the following table
shows. ``test_mode`` is static during a test and changes only while the
block is idle.

=========  =========  =======  ===============================  ===================================
Mode       test_mode  scan_en  core and adc domains             cfg domain
=========  =========  =======  ===============================  ===================================
func       0          0        ``core_clk``, ``adc_clk``        ``cfg_clk``
shift      1          1        ``scan_clk``                     ``scan_clk``
capture    1          0        one or two functional pulses     one ``scan_clk`` pulse
=========  =========  =======  ===============================  ===================================

The FFT gate takes ``scan_en`` as its test enable, so it passes ``scan_clk``
in shift and follows its functional enable in capture.

Clock Controller
----------------

Each controller contains a two-stage synchronizer of ``scan_en`` on its own
functional clock, a two-bit pulse counter on the same clock, a clock gate on
the functional clock and two clock muxes. The scan mux, selected by
``scan_en``, gives ``scan_clk`` in shift and the gated clock in capture. The
mode mux, selected by ``test_mode``, gives the functional clock in
functional mode and the scan mux output in test mode.

While the synchronized ``scan_en`` is high, the counter is loaded with 1,
or with 2 when ``double_pulse`` is high, and the gate is closed. Let E be
the first functional edge at which the synchronizer output is low. The gate
enable is high from E while the counter is not zero, and the counter counts
down on each following edge. The latch of the gate is transparent while the
clock is low, so the gate passes the full high phase of the clock from the
edge E + T (T is the functional period), and from E + 2T as well with a
double pulse. The gate then stays closed until ``scan_en`` has risen and
fallen again, however long ``scan_en`` stays low.

The controller's flops are cleared asynchronously while ``test_mode`` is
low and are not on a scan chain. ``test_mode`` is static during a test, so
this clear needs no synchronizer. In functional mode the gate is therefore
closed and the counter is 0. After ``test_mode`` rises, ``scan_en`` must be
high for at least three functional cycles before the first capture.

The latency of the pulses after the fall of ``scan_en`` at the pin is
derived below. A late-resolving first stage takes the low ``scan_en`` one
edge later, and the worst case includes it.

=============================================  ===================  =========  =========
Event after the fall of scan_en                Edges                core (ns)  adc (ns)
=============================================  ===================  =========  =========
First stage takes the low level                within T, or 2T      20         40
Second stage takes it (edge E)                 one edge later       30         60
First pulse rises                              E + T                40         80
Single pulse falls                             E + 1.5T             45         90
Second pulse falls                             E + 2.5T             55         110
=============================================  ===================  =========  =========

The first pulse therefore rises between 2T and 4T after ``scan_en`` falls,
and every pulse has ended 5.5T after it, which is 55 ns for core and 110 ns
for adc.

Capture Protocol
----------------

The scan mux is a plain mux, so it must switch only while both of its
inputs are low. Raising ``scan_en`` while the gated clock is high would cut
an at-speed pulse, and a cfg capture pulse among the core and adc pulses
would make the values captured between cfg and the other domains depend on
phase. The tester must therefore follow the rules below at every capture.
The margins of 10 ns cover the difference between the insertion delays of
``scan_en`` and of the clocks at the muxes.

==========================================================  ==================================
Rule                                                        Value
==========================================================  ==================================
``scan_clk`` is low whenever ``scan_en`` changes            at least 10 ns from either edge
``occ_core_double``, ``occ_adc_double`` change              only while ``scan_en`` is high,
                                                            at least 40 ns before it falls
``scan_en`` low time                                        at least 160 ns
``scan_clk`` pulses while ``scan_en`` is low                exactly one (the cfg capture)
Rise of the cfg capture pulse after ``scan_en`` falls       at least 120 ns
Fall of the cfg capture pulse before ``scan_en`` rises      at least 10 ns
==========================================================  ==================================

The 120 ns leaves 10 ns after the last adc pulse in the worst case of
110 ns. With a ``scan_clk`` high time of 20 ns and 10 ns before ``scan_en``
rises, the minimum low time is 140 ns, which is rounded up to four
``scan_clk`` periods. With tester cycles of 40 ns in which ``scan_clk`` is
high from 10 to 30 ns and ``scan_en`` changes at the start of a cycle, a
capture is four cycles with ``scan_en`` low and ``scan_clk`` pulsing only in
the fourth, from 130 to 150 ns after ``scan_en`` falls.

Under these rules both controllers give exactly the programmed number of
pulses at every phase of the three clocks. When capture is entered, the
scan mux switches while ``scan_clk`` is low and the gate is still closed,
because the gate opens no earlier than one functional cycle after the
synchronized fall. When capture is left, ``scan_en`` rises after the last
pulse has ended and the gate has closed. No pulse at a controller output,
high or low, is therefore shorter than the functional half period (5 ns for
core, 10 ns for adc) while entering or leaving capture.

The core and adc pulses see the cfg flops with their shifted values, and
the cfg pulse then sees the core and adc flops with their captured values.
Pattern generation must model the capture in this order.

Reset Synchronizers
-------------------

Every domain reset, and every copy of a reset taken into the other domain
for a crossing, comes from its own reset synchronizer. The five instances
are listed below.

==================  ===============  ============  ===================================================
Instance            Clock            Pin           Output drives
==================  ===============  ============  ===================================================
``u_core_rst``      core             core_rst_n    core logic, and the core side of the crossings
``u_adc_rst``       adc              adc_rst_n     adc capture, delay buffer, mixer, CIC, and the adc
                                                   side of the crossings
``u_cfg_rst``       cfg              cfg_rst_n     register file
``u_adc_rst_core``  core             adc_rst_n     core side of the crossings
``u_core_rst_adc``  adc              core_rst_n    adc side of the crossings
==================  ===============  ============  ===================================================

The core side of the crossings (both FIFO read sides, both handshake
sources, the half-band and the FIR stages) takes the AND of the core reset
and the copy of the adc reset. The adc side (both FIFO write sides, both
handshake destinations and the NCO) takes the AND of the adc reset and the
copy of the core reset.

A reset synchronizer samples its pin with two flops that have no clear of
their own, so the reset is both asserted and released on a clock edge of its
domain. Every clear pin of the domain sees a reset that changes only on that
clock's edge, and static timing covers every path that the reset starts.
The reset therefore takes effect only while the domain's clock runs, and
the domain sees it 2 to 3 cycles after the pin: on the second rising edge
of its clock after the pin changes, or on the third when the first stage
resolves late. At power-up the clock must run for at least three cycles
with the pin low before the domain's flops hold their reset values.

``core_rst_n`` and ``adc_rst_n`` each reach both domains, and both sides of
every crossing must be in reset at the same time for the resend after
release to be exact. Each of these two pins must therefore be held low for
at least 80 ns (four adc cycles) with both clocks running. ``cfg_rst_n``
must be held low for at least three cfg cycles.

In test mode the output of each reset synchronizer is its pin, taken
through a mux after the second stage. A pattern shifted through the
synchronizer flops therefore never resets the domain.

Crossings
---------

Every signal that crosses between asynchronous clocks uses one of the
schemes listed below. The cfg and core clocks are related and their paths
are timed, so they have no crossing.

==================  ====================  ===========================================  =========================
From, to            Signals               Scheme                                       Unit
==================  ====================  ===========================================  =========================
adc to core         raw samples           FIFO, 8 words of 12 bits, Gray pointers      ``rxfe_async_fifo`` (raw)
adc to core         CIC output            FIFO, 4 words of 32 bits, Gray pointers      ``rxfe_async_fifo`` (bb)
core to adc         NCO word              toggle handshake, word held until            ``rxfe_retune_sync``
                                          acknowledged
core to adc         delay setting         second toggle handshake, value held until    ``rxfe_config_sync``
                                          acknowledged
pins to every       resets                reset synchronizer                           ``rxfe_reset_sync``
domain
scan_clk to core,   ``scan_en``           two-stage synchronizer in each controller    ``rxfe_occ``
adc
test pins           ``test_mode``,        static during a test                         ``rxfe_occ``
                    ``occ_*_double``
==================  ====================  ===========================================  =========================

Every two-stage synchronizer is an ``rxfe_sync_cell``, whose first stage
drives only its second stage. Each flop that takes data across a crossing
has its enable derived from a synchronizer output of its own domain. The
constraints bound the paths of the Gray pointers, the toggles and the held
data to 10 ns, so the bits of a pointer arrive within one core cycle of each
other and held data is stable before its toggle has passed the
synchronizer.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

The write side stores a word in a flop array and advances a binary and a
Gray pointer, each one bit wider than the array address. Each Gray pointer
crosses to the other side through one synchronizer per bit. The read side
has an output register, which is loaded from the head of the array only
when the synchronized write pointer shows a word there and the register is
empty or being read. ``rd_valid`` is high while the output register holds a
word, and ``rd_ready`` takes it. A FIFO therefore holds its array depth plus
one word.

A word written on an adc edge is in the output register after the third
core edge that follows, or the fourth when a first stage resolves late,
provided the register is free. The
write side sees the read pointer two or three adc edges after the read. A
word offered while ``wr_full`` is high is dropped.

A write into a full FIFO never happens at the design's rates. The raw FIFO
is written on every adc edge and read on every core edge that finds a word,
at twice the write rate. The round trip from a write to the write side
seeing the read of that word is at most 100 ns (five adc cycles) with late
first stages on both sides, so at most six of the eight words are ever
occupied. The baseband FIFO is written once per eight adc cycles, so it
never holds more than one of its four words.

Either side's reset clears that side's pointers, and the read side clears
its output register. A reset of the write side moves its Gray pointer by
more than one step, so the read side must enter reset no later than that
change can pass its synchronizer. This holds because the read clock (core)
is twice as fast as the write clock (adc) and both sides take their resets
through two-stage synchronizers.

Retune Handshake
~~~~~~~~~~~~~~~~

The retune handshake carries the 32-bit NCO word from core to adc. On a
``send`` pulse the source registers ``src_word`` and toggles its request on
the same core edge (the launch). The destination synchronizes the request
and raises ``dst_load`` for one adc cycle when it differs from the
acknowledge flop, which takes the synchronized request on the next edge.
``dst_word`` is the source's held word, which the NCO takes on that edge.
The acknowledge toggle returns to the source through another synchronizer,
and the source holds the word until it arrives.

The retune timing is listed below. T is the core edge at which the sync
control records a timeout, changes the band and raises ``send``.

=============================================  ===================================  ============================
Step                                           Edge                                 Time after T (ns)
=============================================  ===================================  ============================
Word registered, request toggled (launch)      core edge T + 1                      10
First stage takes the request                  first adc edge after the launch      10 to 30
``dst_load`` high                              from the second adc edge             30 to 50
NCO takes the word                             third adc edge after the launch      50 to 70 (90 with a late
                                                                                    first stage)
=============================================  ===================================  ============================

The NCO therefore holds the new word 2.5 to 3.5 adc cycles after the
timeout edge, or 4.5 at most. The first three steps of the retune budget
(see Retune Budget) allow 4.5 adc cycles for this, so one adc cycle is
left, or none with a late first stage.

The request is in flight from the launch until the source sees the
acknowledge, at most 8 core cycles (11 with late first stages). ``src_busy``
is high while a request is in flight or pending. A ``send`` while a request
is in flight is kept pending and launched on the first core edge after the
acknowledge returns, with the ``src_word`` of that edge, so several sends
while busy give one transfer of the latest word. Timeouts are at least 64
core cycles apart, so a send is pending only around a reset.

The pending flag is set by the source's reset. When the core side of the
crossings leaves reset, the source therefore launches the word of the
current band once by itself, and the NCO takes it on the third adc edge
after the adc side has left reset. The held word has no reset, so a load
that the destination makes while the source enters reset sees a steady word.

Configuration Handshake
~~~~~~~~~~~~~~~~~~~~~~~

The configuration handshake carries the delay setting (``WIDTH`` bits) from
core to adc with the same toggle scheme and its own synchronizers, so a
transfer in flight never delays a retune. The source launches whenever
``src_value`` differs from the value last sent and no request is in flight,
and once after its reset. The destination register ``dst_value`` takes the
held value on the third adc edge after the launch and holds it between
transfers. It resets to 830, the reset value of DELAY, so the adc side has a
defined delay before the first transfer.

A change of ``src_value`` is launched on the first core edge after it, or
after the acknowledge of the transfer in flight. If the value changes
several times during one transfer, only the value present at the next
launch is sent.
