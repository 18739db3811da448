.. ============================================================================
.. interface.rst : ports, registers and access rules of the block
.. ============================================================================

=========================
Sheetflood-RXFE Interface
=========================

.. sectnum::

Design
======

Sheetflood-RXFE takes 12-bit samples from an ADC at 50 MS/s, finds the one
of eight bands that carries a preamble, and delivers complex baseband at
1.5625 MS/s with a band index and a sync strobe to the OFDM demodulator. It
is configured and observed through an AXI4-Lite slave. The function behind
the ports, the clocking and the capture protocol are given in the
specification.

The block has four clock domains. ``core_clk`` (100 MHz) runs the spectrum
path, the receive chain after the ADC crossing and the demodulator port.
``adc_clk`` (50 MHz, asynchronous to ``core_clk``) runs the ADC capture,
delay buffer, NCO, mixer and CIC. ``cfg_clk`` (``core_clk`` divided by 2,
rising edges aligned) runs the register file, and its paths to and from
the core domain are timed as synchronous. ``scan_clk`` (25 MHz) runs the
scan chains in test mode.

Ports
=====

The ports are listed below. The edge is the side of the block on which the
pin is placed. Budgets are external delays in ns against the clock named,
counted from the mean clock arrival at the block's registers, except for
``adc_data``, whose budget is counted from the ``adc_clk`` pin because the
converter returns its clock with the data. Every signal is active high
unless its name ends in ``_n``.

===================  ===  =====  =====  ========  =====================  ===============================================
Name                 Dir  Width  Edge   Clock     Budget (ns)            Meaning
===================  ===  =====  =====  ========  =====================  ===============================================
``adc_clk``          in   1      west                                    ADC data clock, 50 MHz
``adc_rst_n``        in   1      west   none                             adc domain reset
``adc_data``         in   12     west   adc_clk   in 2.0 min, 9.0 max    ADC sample, signed
``core_clk``         in   1      west                                    core clock, 100 MHz
``core_rst_n``       in   1      west   none                             core domain reset
``cfg_clk``          in   1      west                                    register clock, ``core_clk`` / 2, aligned
``demod_i``          out  16     south  core_clk  out 0.0 min, 4.0 max   baseband I, signed, valid with ``demod_valid``
``demod_q``          out  16     south  core_clk  out 0.0 min, 4.0 max   baseband Q, signed, valid with ``demod_valid``
``demod_valid``      out  1      south  core_clk  out 0.0 min, 4.0 max   one core cycle high with each sample
``demod_band``       out  3      south  core_clk  out 0.0 min, 4.0 max   current band, as STATUS.BAND
``demod_sync``       out  1      south  core_clk  out 0.0 min, 4.0 max   high with the sample at a found preamble peak
``demod_quiet``      in   1      south  core_clk  in 0.0 min, 4.0 max    high during a quiet slot of the MAC
``cfg_rst_n``        in   1      east   none                             cfg domain reset
``s_axi_awaddr``     in   12     east   cfg_clk   in 0.0 min, 10.0 max   write address, byte address
``s_axi_awvalid``    in   1      east   cfg_clk   in 0.0 min, 10.0 max   write address valid
``s_axi_awready``    out  1      east   cfg_clk   out 0.0 min, 10.0 max  write address ready
``s_axi_wdata``      in   32     east   cfg_clk   in 0.0 min, 10.0 max   write data
``s_axi_wstrb``      in   4      east   cfg_clk   in 0.0 min, 10.0 max   write byte strobes
``s_axi_wvalid``     in   1      east   cfg_clk   in 0.0 min, 10.0 max   write data valid
``s_axi_wready``     out  1      east   cfg_clk   out 0.0 min, 10.0 max  write data ready
``s_axi_bresp``      out  2      east   cfg_clk   out 0.0 min, 10.0 max  write response, OKAY or SLVERR
``s_axi_bvalid``     out  1      east   cfg_clk   out 0.0 min, 10.0 max  write response valid
``s_axi_bready``     in   1      east   cfg_clk   in 0.0 min, 10.0 max   write response ready
``s_axi_araddr``     in   12     east   cfg_clk   in 0.0 min, 10.0 max   read address, byte address
``s_axi_arvalid``    in   1      east   cfg_clk   in 0.0 min, 10.0 max   read address valid
``s_axi_arready``    out  1      east   cfg_clk   out 0.0 min, 10.0 max  read address ready
``s_axi_rdata``      out  32     east   cfg_clk   out 0.0 min, 10.0 max  read data
``s_axi_rresp``      out  2      east   cfg_clk   out 0.0 min, 10.0 max  read response, OKAY or SLVERR
``s_axi_rvalid``     out  1      east   cfg_clk   out 0.0 min, 10.0 max  read data valid
``s_axi_rready``     in   1      east   cfg_clk   in 0.0 min, 10.0 max   read data ready
``scan_clk``         in   1      east                                    scan clock, 25 MHz
``scan_en``          in   1      east   scan_clk  in 0.0 min, 16.0 max   1 selects shift, 0 capture
``test_mode``        in   1      east   static    in 0.0 min, 16.0 max   1 selects test mode
``scan_in``          in   8      east   scan_clk  in 0.0 min, 16.0 max   scan chain inputs
``scan_out``         out  8      east   scan_clk  out 0.0 min, 16.0 max  scan chain outputs, driven after scan insertion
``occ_core_double``  in   1      east   static    in 0.0 min, 16.0 max   two core capture pulses instead of one
``occ_adc_double``   in   1      east   static    in 0.0 min, 16.0 max   two adc capture pulses instead of one
===================  ===  =====  =====  ========  =====================  ===============================================

The three reset pins are active low and asynchronous, and each domain takes
its reset through a reset synchronizer (see Resets). In the shift and
capture modes every other port is timed at 16 ns against ``scan_clk``.
``scan_out`` is tied low in the RTL and driven by the scan chains once they
are inserted.

Register Map
============

The registers are reached through a 12-bit byte address with 32-bit data.
Addresses are word aligned, and address bits 1 and 0 are ignored. The
registers are listed below.

===================  ===============  ======  ============================================
Offset               Name             Access  Use
===================  ===============  ======  ============================================
0x000                ID               RO      block identifier
0x004                CONTROL          RW      start of detection and search
0x008                STATUS           RO      sync state, band, noise table, decision
0x00C                DELAY            RW      delay buffer length
0x010                DETECT           RW      averaging and noise window count
0x014                NOISE_EPS        RW      noise floor added per window
0x018                THRESHOLD        RW      correlator threshold
0x01C                TIMEOUT          RW      search timeout
0x020                HOLD             RW      peaks confirmed in hold
0x024                FRAME            RW      frame time after the last peak
0x028                BAND_MASK        RW      bands enabled for decisions and retunes
0x040 + 4c, c = 0-7  BAND_RANGE[c]    RW      bin range of band c
0x060 + 4c, c = 0-7  NCO_WORD[c]      RW      NCO increment of band c
===================  ===============  ======  ============================================

The fields of each register are listed below. Bits not listed read 0, and
writes to them are ignored.

===============  =======  ==============  ===========  ==========================================================
Register         Bits     Field           Reset        Meaning
===============  =======  ==============  ===========  ==========================================================
ID               31:0     ID              0x52584645   fixed, "RXFE" in ASCII
CONTROL          0        RUN             0            1 runs the FFT and search, 0 idles in search with the FFT
                                                       clock stopped and no retunes
STATUS           1:0      STATE           0            0 search, 1 hold, 2 sync
STATUS           6:4      BAND            0            current band, equal to ``demod_band``
STATUS           8        NOISE_VALID     0            1 once a noise table has been written after reset
STATUS           14:12    DECISION        0            latest band decision c*
STATUS           16       DECISION_SEQ    0            toggles with each new decision
DELAY            9:0      WORDS           830          delay buffer delay in words of five samples
DETECT           2:0      AVG_SHIFT       2            power averaging shift a
DETECT           10:8     NOISE_LOG2      3            noise table over at most 2^m quiet windows (m)
NOISE_EPS        15:0     EPS             1            epsilon, in units of the per-bin power LSB
THRESHOLD        15:0     TAU             7819         normalized correlator threshold
TIMEOUT          15:0     N_C             136          search timeout in decimated samples
HOLD             3:0      PEAKS           2            peaks confirmed in hold before sync
FRAME            15:0     FRAME           1024         frame time after the last peak, in decimated samples
BAND_MASK        7:0      ENABLE          0xFF         bit c enables band c for decisions and retunes
BAND_RANGE[c]    9:0      LO              see below    lowest natural FFT bin of band c
BAND_RANGE[c]    25:16    HI              see below    highest natural FFT bin of band c
NCO_WORD[c]      31:0     WORD            see below    NCO increment of band c, f / 50 MHz x 2^32
===============  =======  ==============  ===========  ==========================================================

The STATUS reset values are those of the core domain. The reset of TAU is
the package constant ``THRESHOLD_RESET``, which is derived in
Normalization and Threshold in the specification. The band table resets are
listed below. Band c is centred at 2.625 + 1.25 c MHz, at natural bin
k_c = 619.52 + 51.2 c rounded, and its range is k_c - 22 to k_c + 22.

====  ============  ========  ========  ==========
Band  Centre (MHz)  LO reset  HI reset  WORD reset
====  ============  ========  ========  ==========
0     2.625         598       642       0x0D70A3D7
1     3.875         649       693       0x13D70A3D
2     5.125         700       744       0x1A3D70A4
3     6.375         751       795       0x20A3D70A
4     7.625         802       846       0x270A3D71
5     8.875         854       898       0x2D70A3D7
6     10.125        905       949       0x33D70A3D
7     11.375        956       1000      0x3A3D70A4
====  ============  ========  ========  ==========

BAND_MASK is new in release 1.2. A band whose ENABLE bit is 0 is never
decided by the detector, a timeout never moves the block to it, and a
coarse hit on it starts no fine search, so the block never synchronizes on
a band that is disabled while it searches. Bits 31:8 read 0 and ignore
writes. At the reset value 0xFF every band is enabled, and the block
behaves exactly as release 1.1 as long as no access addresses 0x028. In
release 1.1 that word was unmapped: a read returned 0 with SLVERR and a
write changed nothing, so software tells the releases apart by the
response to a read of 0x028, since ID is unchanged. Software written for
release 1.1 that writes 0 to 0x028 now disables every band. Release 1.3
has the register map, the ports and the behaviour of release 1.2, BAND_MASK
included, and the same ID, so software treats the two releases alike.

The STATUS fields relate to BAND_MASK as follows. DECISION is always a band
that was enabled when its window's mask was taken, and DECISION_SEQ does
not toggle for a window whose mask enables no band. BAND, which equals
``demod_band``, moves at a timeout only to a band that is enabled at that
edge, and it keeps a band that has been disabled since it was tuned.

Register Access
===============

The slave accepts one write and one read at a time, and the two are
independent. Its timing is listed below. Edges are rising edges of
``cfg_clk``, and a handshake is taken on the edge that ends the cycle in
which VALID and READY are both high.

===============================  ==================================================================
Transfer                         Timing
===============================  ==================================================================
AW and W handshakes              AWREADY and WREADY are high while the slave is idle. Each falls on
                                 the edge of its own handshake and rises again on the edge of the
                                 B handshake.
Write commit                     On the first edge after both AW and W have been taken, the
                                 register is written and BVALID rises. This is the write edge.
Write response                   BRESP is OKAY, or SLVERR for an unmapped or RO address, and holds
                                 until BREADY.
AR handshake                     ARREADY is high while idle, falls on the edge of its own
                                 handshake and rises again on the edge of the R handshake.
Read data                        On the first edge after the AR handshake, RDATA and RRESP take
                                 the register and RVALID rises. This is the read edge.
===============================  ==================================================================

Each byte with a WSTRB bit of 0 keeps its value. A write to an unmapped
address or to ID or STATUS changes nothing and returns SLVERR. A read of an
unmapped address returns 0 with SLVERR. The mapped addresses are 0x000 to
0x028 and 0x040 to 0x07C. A write to BAND_MASK, as to every other RW
register, returns OKAY.

Concurrent Requests
===================

AXI Requests
------------

The outcome of AXI requests that meet is listed below.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
AW before W, W before AW, or both on one edge  The same write. It commits on the edge after the later of the
                                               two handshakes.
Read and write of one register, read edge      The read returns the old value.
equal to the write edge
Read edge after the write edge                 The read returns the new value.
Read and write of different registers          Independent, in any order.
A second write before BREADY                   Not taken until the B handshake, because AWREADY and WREADY
                                               are low.
STATUS read on a core edge at which a field    The read returns the value before that edge.
changes
=============================================  ==============================================================

Registers and the Logic That Uses Them
--------------------------------------

Every register output is seen by the logic that uses it from the write
edge on, and since each cfg edge is also a core edge, the first core edge
that samples a new value is the one 10 ns after the write edge. When each
new value takes effect is listed below, with the sections of the
specification that give the unit's rule.

=============================  ====================  =========================================================
Register                       Used by               New value takes effect
=============================  ====================  =========================================================
CONTROL.RUN                    sync control (core)   sampled on the first core edge after the write edge, with
                                                     the start and stop given in Sync Control
DELAY.WORDS                    delay buffer (adc)    sent to the adc domain on the configuration handshake
                                                     (see below), then used from the delay buffer's next read
DETECT, NOISE_EPS,             band detector (fft)   sampled from the first core edge after the write edge,
BAND_RANGE[c]                                        by bin and window as the band detector section gives
THRESHOLD                      correlator (core)     sampled from the first core edge after the write edge,
                                                     as Normalization and Threshold gives
TIMEOUT, HOLD, FRAME           sync control (core)   sampled from the first core edge after the write edge,
                                                     at each tick as Sync Control gives
NCO_WORD[c]                    retune (core to adc)  only when band c's word is sent, at a retune to band c
                                                     or at the resend after a reset
BAND_MASK                      band detector (fft),  sampled by the detector once per window and by the sync
                               sync control (core)   control at each timeout, as Band Mask Writes gives
ID, STATUS                     none                  read only
=============================  ====================  =========================================================

A DELAY write is launched on the first core edge after the write edge when
the configuration handshake is idle, or on the first core edge after the
acknowledge of the transfer in flight, at most 8 core cycles later (11 with
late first stages). The adc side takes the value on the third adc edge
after the launch, 40 to 60 ns later (80 ns at most with a late first
stage). Values written faster than the handshake can carry them may never
reach the adc side, and a value that the next one replaces at the adc side
before the delay buffer's next read is never used. The last one always
reaches it. The delay buffer's output steps by the change in delay at its
next read (see the delay buffer in the ADC chain section).

An NCO_WORD[c] write whose write edge comes before the core edge that
launches band c's word is sent with it. A write on the launch edge or later
is not sent, and the NCO keeps the old word until the next retune to band c
or the next reset of core or adc. A write to the current band's word alone
never retunes the NCO.

Band Mask Writes
----------------

The band detector takes BAND_MASK into a taken mask of its own once per
window, on the edge T that starts the window's arg max. The decision of the
window is made four edges later, on the edge D at which DECISION and
DECISION_SEQ change. T and D are edges of the FFT clock, which runs on
every core edge in search, so D comes 40 ns after T. The sync control reads
BAND_MASK on the core edge of each timeout, which is the edge at which
``demod_band`` may change. The outcome of a BAND_MASK write with write edge
W is listed below.

===============================================  ==============================================================
Case                                             Outcome
===============================================  ==============================================================
W before T, which is W at D - 50 ns or earlier   The window is decided with the new value.
W at T or later, which is W at D - 40 ns or      The window is decided with the old value, and the new value
later                                            applies from the next window.
Taken mask enables no band                       No decision. STATUS.DECISION and STATUS.DECISION_SEQ keep
                                                 their values.
Equal largest sums among the enabled bands       The lower band is decided.
Timeout, with the band of the latest decision    The band register and ``demod_band`` take that band, and the
enabled in BAND_MASK at the timeout edge         NCO is retuned to it.
Timeout, with that band disabled at the          The band is kept, and its own word is sent again. A write on
timeout edge                                     the timeout edge or later is not seen by that timeout.
Band disabled while held (HOLD) or               The band stays tuned until the hold fails or the frame ends.
synchronized (SYNC)                              Peaks in HOLD and SYNC count whatever BAND_MASK holds. Back
                                                 in search no coarse hit on it starts a fine search, so the
                                                 search times out TIMEOUT samples later and retunes.
No band enabled, or a core reset onto a          The block searches on that band without taking a hit, and each
disabled band                                    timeout sends its word again until a decision names an
                                                 enabled band.
===============================================  ==============================================================

The FFT clock stops while RUN is low, in HOLD and in most of SYNC (see FFT
Clock Gate in the specification). T is the ninth edge of the FFT clock
after the window's last bin and D the thirteenth, counted on edges at
which the clock runs. When RUN is written to 0, the last running edge of
the FFT clock is the first core edge after the write edge. When RUN is
written to 1, the first running edge is the second core edge after the
write edge. The four edges with ``fft_restart`` high are running edges, so
a window in flight advances on them, and T and D count them. Where the clock stops between the last bin and T,
the mask is taken on the ninth running edge, with BAND_MASK as it is on
that edge, and where it stops between T and D the window is decided with
the mask taken at T once the clock runs again.

Search after a Band Change
--------------------------

From release 1.4 the sync control blanks the 80 ticks after a band change,
which is a timeout at which ``demod_band`` takes a new value. In those
ticks no coarse hit starts a fine search and no timeout is made, because
the windows still hold samples mixed with the previous band's word (see
Release 1.4 in the specification). How TIMEOUT and the other settings meet
the blanking is listed below.

===============================================  ==============================================================
Case                                             Outcome in release 1.4
===============================================  ==============================================================
TIMEOUT of 81 or more                            Unchanged. The search times out TIMEOUT ticks after the band
                                                 change, as in release 1.3, since the blanked ticks count.
TIMEOUT below 81                                 The first timeout after a band change comes on tick 81, and
                                                 the band is held at least that long. Later timeouts on the
                                                 same band come every TIMEOUT ticks.
Timeout that keeps the band                      Not blanked. The word is sent again and the NCO keeps its
                                                 phase, so no sample changes.
Core reset with RUN set                          The windows ending at r(0) to r(79) are blanked.
CONTROL.RUN cleared during blanking              80 ticks are blanked again from the first tick with RUN set.
BAND_MASK written during blanking                Taken as in release 1.3. The blanking is unchanged.
NCO_WORD of the current band written             Not blanked. The new word goes out at the next timeout. Write
                                                 a band's word only while that band is not in ``demod_band``.
===============================================  ==============================================================

Software cannot read the release. ID, the register map and every reset
value are those of release 1.3, and the two releases differ only in the
hits that 1.4 drops after a band change. Where a driver must know, it can
set TIMEOUT below 81 with decisions that alternate between two bands and
time the changes of STATUS.BAND: release 1.3 can change band every TIMEOUT
ticks, and release 1.4 no sooner than 81 ticks after the last change.

Crossings
---------

The outcome of requests that meet on a crossing between core and adc is
listed below.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
Retune meeting a DELAY transfer, including a   Separate handshakes. The retune is never delayed, and each
DELAY write in the core cycle before a         transfer completes as if alone.
timeout
Retune while a retune is in flight             The new retune is kept pending and launched when the
                                               acknowledge returns, with the word of the band at that
                                               edge. Several retunes while busy give one transfer.
DELAY change while a DELAY transfer is in      The value of the register at the next launch is sent.
flight
Sample offered to a full FIFO                  Dropped. This does not happen at the design's rates (see
                                               Crossings in the specification).
=============================================  ==============================================================

The retune timing is counted from the core edge at which the sync control
records a timeout, which is also the edge at which ``demod_band`` changes.
The retune handshake registers the new band's word on the next core edge,
and the NCO takes it on the third adc edge after that, 50 to 70 ns after the
timeout edge (90 ns at most with a late first stage). The specification's
limit of 12 adc cycles from the timeout edge to the first mixer product on
the new word is checked as ``retune_adc_cycles`` (see Retune Budget in the
specification for the steps after the load).

Resets
======

Each domain has its own reset pin. Every domain reset is asserted and
released synchronously to its own clock, on the second rising edge of that
clock after the pin changes, or on the third when the first stage of the
reset synchronizer resolves late. Below, a domain enters reset on that edge
after the pin falls and leaves reset on that edge after the pin rises, and
the first cycle after release is the cycle that follows the edge at which
the domain leaves reset. A reset takes effect only while its clock runs.
The minimum low time of each pin is listed below.

==============  ===========================  ==========================================
Pin             Minimum low time             Also reaches
==============  ===========================  ==========================================
``adc_rst_n``   80 ns, both clocks running   core side of the FIFOs and handshakes, FFT
                                             and detector restart
``core_rst_n``  80 ns, both clocks running   adc side of the FIFOs and handshakes, NCO
``cfg_rst_n``   3 cfg cycles                 nothing outside the register file
==============  ===========================  ==========================================

Each FIFO and handshake between core and adc is cleared on both sides by
either reset, through a synchronized copy of the other domain's reset. The
core side of the crossings therefore enters reset on the second or third
core edge after either pin falls, and the adc side on the second or third
adc edge.

Reset of adc Alone
------------------

While ``adc_rst_n`` is asserted, the ports behave as listed below.

===================  ==========================================================================
Port                 While asserted
===================  ==========================================================================
``adc_data``         Ignored. The capture register holds 0.
``demod_valid``      Low, because the core side of both FIFOs reads empty, and samples in the
                     FIFOs are discarded.
``demod_i/q``        Not valid.
``demod_sync``       Low.
``demod_band``       Holds, because no decimated sample arrives to count a timeout.
``demod_quiet``      Sampled, but no window is formed, because the FFT and the detector are
                     held in restart. STATUS.DECISION_SEQ does not toggle for windows without
                     samples.
AXI4-Lite            As usual. STATUS shows the core domain's current state.
===================  ==========================================================================

After the adc domain leaves reset, the capture register takes ``adc_data``
on the first adc edge, and that sample is the first one used by the delay
buffer and the raw FIFO. The raw FIFO carries one word of 0 (the capture
register's reset value) ahead of it. The NCO word is 0 and the delay is 830
words until the resend, which reaches the adc side on the third adc edge
after it leaves reset, the fifth adc edge after the pin rises (the seventh
at most with late first stages). The NCO then holds the word of the band in
``demod_band``, with its phase starting from 0, and the delay holds
DELAY.WORDS. ``demod_valid`` resumes after the latency of the chain, and
the delay buffer gives samples of 0 until DELAY words have been written.
The FFT starts on the first sample of the half-band decimator and
discards its first window, so the first band decision after the reset
comes from the second window of samples, no sooner than 123.39 us after
the pin rises. Until then the accepted decision holds, and a timeout takes
it into ``demod_band`` as usual.

Reset of core Alone
-------------------

While ``core_rst_n`` is asserted, the ports behave as listed below.

===================  ==========================================================================
Port                 While asserted
===================  ==========================================================================
``adc_data``         Captured and delayed as usual. The adc side of the crossings and the NCO
                     are in reset, so the NCO word is 0 and samples offered to the FIFOs are
                     dropped. The delay returns to 830 words as a DELAY change that appears
                     on the adc edge at which the adc side of the crossings enters reset.
``demod_valid``      Low.
``demod_i/q``        Not valid.
``demod_sync``       Low.
``demod_band``       0.
``demod_quiet``      Ignored.
AXI4-Lite            As usual. STATUS shows the core reset values.
===================  ==========================================================================

After the core domain leaves reset, ``demod_quiet`` is sampled from the
first core edge. The core resends band 0's NCO word and the DELAY value,
which reach the adc side on its third adc edge after it leaves reset, the
fifth adc edge after the pin rises (the seventh at most). ``demod_band``
is 0 until the first timeout after a decision on a band that BAND_MASK
enables, and no band is decided until a quiet slot has given a noise table.
``demod_sync`` stays low until a preamble is found after that. The core
reset sets the detector's taken mask to 0xFF and leaves BAND_MASK as
written, so the first window after it takes the value that software set.

Reset of cfg Alone
------------------

While ``cfg_rst_n`` is asserted, AWREADY, WREADY and ARREADY are low and
BVALID and RVALID are low, so no transfer is taken, and a transfer in
progress is dropped without a response. Every register holds its reset
value, which the core logic uses at once. RUN is therefore 0, the sync
control idles in search with no retunes, and ``demod_band`` holds. A DELAY
value other than 830 changes to 830, which is sent to the adc side as a
normal DELAY change. The other ports behave as usual.

BAND_MASK is 0xFF from the edge at which the cfg domain enters reset. The
detector's taken mask is reset by the core reset only, and every window is
decided with BAND_MASK as it is on that window's own take edge. Because
RUN is 0 the FFT clock stops on the first core edge after the reset, so a
window whose take edge came before the reset is decided with the mask
taken then, a window whose take edge is that last running edge takes
0xFF, and a window whose take edge comes only after RUN is written to 1
takes BAND_MASK as it is then.

After the cfg domain leaves reset, AWREADY, WREADY and ARREADY rise on the
first cfg edge. A request presented in the first cfg cycle after release is
held by the master, as AXI4-Lite requires, is taken on the next edge and
completes normally, with every register at its reset value.

Test Interface
==============

The modes are selected by ``test_mode`` and ``scan_en``, as the following
table shows.

=========  =========  =======  ======================================================
Mode       test_mode  scan_en  Clocks
=========  =========  =======  ======================================================
func       0          0        ``core_clk``, ``adc_clk`` and ``cfg_clk``
shift      1          1        ``scan_clk`` in every domain
capture    1          0        one or two functional pulses on core and adc, chosen
                               by ``occ_core_double`` and ``occ_adc_double``, and one
                               ``scan_clk`` pulse on cfg
=========  =========  =======  ======================================================

``test_mode`` is static during a test. In test mode each domain reset
comes directly from its pin, so the reset pins must be held high while
patterns are shifted and captured. The capture protocol, with the minimum
``scan_en`` low time and the place of the cfg capture pulse, is given in
Capture Protocol in the specification.
