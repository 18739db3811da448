.. ============================================================================
.. registers.rst : register file and AXI4-Lite slave
.. ============================================================================

Register File
=============

The register file ``rxfe_regs`` is the block's AXI4-Lite slave and holds
every configuration register. It runs on ``cfg_clk`` and is reset by the
synchronized cfg reset. Each cfg edge is also a core edge, so the register
outputs drive the core logic directly and the STATUS fields are read
directly from core registers, on paths that static timing covers as
synchronous. Every AXI output (READY, VALID, RDATA and RESP) comes straight
from a flip-flop, and every AXI input passes through a few gates at most
before a flip-flop, which leaves the 10 ns port budgets to the interconnect.

The slave handles one write and one read at a time, and the two are
independent. It takes a 12-bit byte address with 32-bit data. Address
bits 1 and 0 are ignored.

Register Map
------------

The registers are listed below. Bits not listed read 0, and writes to them
are ignored.

==========  =============  ======  =====  ============  ==========  ====================================================
Offset      Register       Access  Bits   Field         Reset       Meaning
==========  =============  ======  =====  ============  ==========  ====================================================
0x000       ID             RO      31:0   ID            0x52584645  block identifier
0x004       CONTROL        RW      0      RUN           0           1 runs the FFT and the search
0x008       STATUS         RO      1:0    STATE         0           0 search, 1 hold, 2 sync
0x008       STATUS         RO      6:4    BAND          0           current band, as ``demod_band``
0x008       STATUS         RO      8      NOISE_VALID   0           1 once a noise table is written
0x008       STATUS         RO      14:12  DECISION      0           latest band decision c*
0x008       STATUS         RO      16     DECISION_SEQ  0           toggles with each new decision
0x00C       DELAY          RW      9:0    WORDS         830         delay buffer delay in 5-sample words
0x010       DETECT         RW      2:0    AVG_SHIFT     2           power averaging shift a
0x010       DETECT         RW      10:8   NOISE_LOG2    3           at most 2^m quiet windows per table (m)
0x014       NOISE_EPS      RW      15:0   EPS           1           noise guard, in per-bin power LSBs
0x018       THRESHOLD      RW      15:0   TAU           see text    correlator threshold
0x01C       TIMEOUT        RW      15:0   N_C           136         search timeout, in decimated samples
0x020       HOLD           RW      3:0    PEAKS         2           peaks confirmed in hold before sync
0x024       FRAME          RW      15:0   FRAME         1024        frame time after the last peak, in decimated samples
0x028       BAND_MASK      RW      7:0    ENABLE        0xFF        bit c enables band c for the decision and retunes
0x040 + 4c  BAND_RANGE[c]  RW      9:0    LO            see below   lowest natural FFT bin of band c
0x040 + 4c  BAND_RANGE[c]  RW      25:16  HI            see below   highest natural FFT bin of band c
0x060 + 4c  NCO_WORD[c]    RW      31:0   WORD          see below   NCO increment of band c
==========  =============  ======  =====  ============  ==========  ====================================================

The STATUS fields show the core logic's registers at the read edge, and
their reset values are those of the core domain. TAU resets to the package
constant ``THRESHOLD_RESET``, which Normalization and Threshold derives.
Band c (c = 0 to 7) is centred at f_c = 2.625 + 1.25 c MHz, which lies at
natural FFT bin k_c = 619.52 + 51.2 c, rounded. Its range resets to
k_c - 22 to k_c + 22 and its NCO word to round(f_c / 50 MHz x 2^32), as
listed below.

====  ============  ====  ========  ========  ============
Band  Centre (MHz)  k_c   LO reset  HI reset  WORD reset
====  ============  ====  ========  ========  ============
0     2.625         620   598       642       0x0D70A3D7
1     3.875         671   649       693       0x13D70A3D
2     5.125         722   700       744       0x1A3D70A4
3     6.375         773   751       795       0x20A3D70A
4     7.625         824   802       846       0x270A3D71
5     8.875         876   854       898       0x2D70A3D7
6     10.125        927   905       949       0x33D70A3D
7     11.375        978   956       1000      0x3A3D70A4
====  ============  ====  ========  ========  ============

BAND_MASK is new in release 1.2. A band whose ENABLE bit is 0 is left out
of the detector's decision (see Band Sums and Decision) and is not tuned
to by a retune (see Band and Retune). At its reset value every band is
enabled and the block behaves exactly as release 1.1.

CONTROL, DELAY, DETECT, NOISE_EPS, THRESHOLD, TIMEOUT, HOLD and FRAME form
the control bank, which is clocked through one clock gate that opens on
the write edge of any of these registers. BAND_MASK is not in the bank. It
is clocked by the free-running ``cfg_clk`` with a load enable on its own
write edge, so the bank's gate and enable stay as in release 1.1. Each
band range and each NCO word has a gate of its own, and the read data
register a further one.

BAND_MASK drives the detector's taken mask and the sync control's band
register directly. Both are core registers, and both paths are timed as
synchronous cfg-to-core paths (see the Timing section of the band
detector).

Transfers
---------

Edges in this section are rising edges of ``cfg_clk``. A handshake is
counted on the edge that ends the cycle in which VALID and READY are both
high. A single write and a single read proceed as listed below.

======  ==========================================  ==========================================
Edge    Write                                       Read
======  ==========================================  ==========================================
H       AW and W handshakes (the later of the two)  AR handshake, ARREADY falls
H + 1   the register is written, BVALID rises       RDATA and RRESP are sampled, RVALID rises
H + 2   B handshake if BREADY is high               R handshake if RREADY is high
======  ==========================================  ==========================================

AWREADY, WREADY and ARREADY are high while the slave is idle. AWREADY falls
on the edge of the AW handshake and WREADY on the edge of the W handshake,
and both rise again on the edge of the B handshake. ARREADY rises again on
the edge of the R handshake. BVALID with BRESP, and RVALID with RDATA and
RRESP, hold until their handshake. A write or a read therefore takes three
cfg cycles at the least.

The edge at which BVALID rises is the write edge, and the edge at which
RVALID rises is the read edge. BRESP is OKAY (0) for a writable register and
SLVERR (2) for ID, STATUS or an unmapped address, where the write changes
nothing. A read of an unmapped address returns 0 with SLVERR. The mapped
addresses are 0x000 to 0x028 and 0x040 to 0x07C. A byte whose WSTRB bit is
0 keeps its value.

The read decode places each field at its bits in the map and fills every
other bit with 0. A read of BAND_MASK at 0x028 returns ENABLE in bits 7:0
and 0 in bits 31:8, with OKAY. A write to it answers OKAY, and ENABLE takes
byte 0 of the data when WSTRB bit 0 is 1.

Ordering Rules
--------------

Requests that meet have the outcomes listed below.

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
AW before W, W before AW, or both together      The same write, on the edge after the later
                                                handshake
Read and write of one register, read edge       The read returns the old value
equal to the write edge
Read edge after the write edge                  The read returns the new value
Read and write of different registers           Independent, in any order
A second AW or W before the B handshake         Not taken, because AWREADY and WREADY are low
A second AR before the R handshake              Not taken, because ARREADY is low
==============================================  ==============================================

When a Write Takes Effect
-------------------------

Each register output changes on the write edge, and the first core edge
that acts on the new value is the one 10 ns later. When each new value
takes effect in the logic that uses it is listed below.

==================  =================  ==========================================================
Register            Used by            A new value takes effect
==================  =================  ==========================================================
CONTROL.RUN         sync control       at once, on the next core edge
DELAY.WORDS         delay buffer       after the configuration crossing carries it to the adc
                                       domain, at the delay buffer's next word boundary
DETECT, NOISE_EPS,  band detector      as the bins of a window pass the detector, so a value
BAND_RANGE[c]                          written between windows applies to the next window and
                                       one written during a window can mix old and new values
THRESHOLD           correlator         from the next decimated sample that is compared
TIMEOUT, FRAME      sync control       at the next tick, on the count in progress
HOLD.PEAKS          sync control       when the next fine search ends with a peak
NCO_WORD[c]         NCO, by retune     at the next retune to band c, or at the resend after a
                                       reset, because a write alone never retunes the NCO
BAND_MASK           band detector      for the first window whose mask is taken after the write
                                       edge (see Band Sums and Decision)
BAND_MASK           sync control       at the next timeout, for the band that it tunes to
==================  =================  ==========================================================

The detector reads its settings only while its clock runs. A value written
while the FFT and detector clocks are stopped applies from the first window
after they restart.

Reset
-----

While the cfg reset is asserted AWREADY, WREADY and ARREADY are low, BVALID
and RVALID are low, and every register holds its reset value, which the core
logic uses at once. A transfer in progress is dropped without a response.
The detector's taken mask is a core register and keeps its value, so
BAND_MASK at 0xFF reaches the detector at the next take of a window.
The READY outputs rise on the first edge after the reset is released, and a
request presented in the first cycle after release is taken on the second
edge.
