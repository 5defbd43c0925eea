Decoupage-IRC interface
=======================

Decoupage-IRC sits between a video source and an XGA micro-OLED panel. You send it
RGB888 video with DE, HS and VS on the VIN bus, and it sends every row back on the
VOUT bus, corrected for the sag of the panel's supply rails and for the drive
threshold of each row, with a forwarded copy of the pixel clock. You configure it
with short packets sent on the same VIN bus in blanking. This document gives
everything that you can see at the ports: the port list, the video timing, the
packet format, the register and table map, the arithmetic of the correction, the
status flags, resets, test modes, and the outcome wherever two requests meet on
one resource.

Ports
-----

All signal pads are 3.3 V CMOS. Inputs are sampled on the rising edge of their
clock. Outputs are launched on the rising edge of their clock.

=============  =====  =========  ===============================================
Port           Dir    Clock      Function
=============  =====  =========  ===============================================
VIN_CLK        in     .          Pixel clock, up to 80 MHz
VIN_D[23:0]    in     VIN_CLK    Pixel or packet word, R in [23:16], G in
                                 [15:8], B in [7:0]. Scan inputs in shift mode
                                 on bits [3:0]
VIN_DE         in     VIN_CLK    Data enable, high for each word of a burst
VIN_HS         in     VIN_CLK    Horizontal sync, sampled and ignored
VIN_VS         in     VIN_CLK    Vertical sync. Its rising edge starts a frame
VOUT_CLK       out    .          Forwarded pixel clock
VOUT_D[23:0]   out    VOUT_CLK   Corrected pixel, same bit order as VIN_D. Low
                                 when VOUT_DE is low. MBIST fail flags in MBIST
                                 mode, scan outputs in shift mode on bits [3:0]
VOUT_DE        out    VOUT_CLK   Data enable, high for the 1,024 pixels of a row
VOUT_LS        out    VOUT_CLK   Line start, high with the first pixel of a row
VOUT_FS        out    VOUT_CLK   Frame start, high with the first pixel of the
                                 first row of a frame
CLK_CORE       in     .          Core clock, 118 MHz
RESET_N        in     async      Chip reset, active low
TEST_MODE      in     static     Scan test mode, tied low on the board
SCAN_EN        in     static     Scan enable with TEST_MODE high, MBIST request
                                 with TEST_MODE low. Tied low on the board
BIST_DONE      out    static     High once an MBIST pass has ended
BIST_FAIL      out    static     High once an MBIST pass has found a fault
IRQ            out    CLK_CORE   Interrupt, active-high level
=============  =====  =========  ===============================================

The pad order along the die edges is given in the plan.

Video input
-----------

A burst is a run of consecutive VIN_CLK cycles with VIN_DE high. The chip decides
what a burst was when it ends, from its length ``L`` and its first word:

========================================  ==================================
Burst                                     Outcome
========================================  ==================================
``L`` = 1,024                             A row, if fewer than 768 rows of
                                          the current frame have been
                                          accepted. The 769th is dropped
                                          and sets FORMAT_ERROR
First word is the header code and         A configuration packet
4 <= ``L`` <= 19
First word is the header code and         Dropped, sets LENGTH_ERROR
``L`` < 4 or 20 <= ``L`` <= 1,023
Any other length                          Dropped, sets FORMAT_ERROR
========================================  ==================================

The header code is ``0xD1C0DE``. A burst of exactly 1,024 words is a row whatever
its first word is. A rising edge of VIN_VS starts a new frame. Its row count starts
at zero, and the rows of the ended frame become the previous frame's totals for the
trunk-drop correction. A rising edge of VIN_VS may come in any cycle with VIN_DE
low, the cycle after a burst's last word included. HS is not used.

After any reset of the datapath (see Resets) the chip ignores rows until the first
rising edge of VIN_VS, without setting a flag. Packets are accepted at once. Other
bursts are classified at once.

You must keep these minimum blanking times. Timing that breaks them is outside this
specification, but for a burst less than 32 cycles after a packet, whose outcome
Configuration packets and Resets give.

=========================================  =============================
Gap                                        Minimum
=========================================  =============================
DE low between two bursts of a frame       32 VIN_CLK cycles
DE low after a packet                      32 VIN_CLK cycles
Rows of vertical blanking                  2 rows of 1,056 cycles
VIN_VS edge to the first burst             1 VIN_CLK cycle
=========================================  =============================

A frame with fewer than 768 rows is corrected as far as it goes, and the next
rising edge of VIN_VS starts the next frame. At 80 MHz and 90 Hz a frame has at
most 888,888 pixel clocks, so both 1,056 x 816 and 1,088 x 800 fit.

VIN_CLK may stop while VIN_DE is low and VOUT is idle, and run again without a
reset.

Video output
------------

Every accepted row is sent once, in order, as 1,024 consecutive VOUT_CLK cycles
with VOUT_DE high. VOUT_LS is high in the first of them, and VOUT_FS also if the
row is the first accepted row of its frame. Between rows VOUT_D, VOUT_LS and
VOUT_FS are low. The output is one row behind the input. The first corrected
pixel of a row leaves at most 20 CLK_CORE cycles plus 8 VIN_CLK cycles after the
VIN_CLK edge that sampled the row's last pixel (269.4 ns at 118 MHz and 80 MHz).

Configuration packets
---------------------

A packet is one burst of ``N`` + 3 words, 1 <= ``N`` <= 16:

=======  ===================================================================
Word     Content
=======  ===================================================================
0        Header code ``0xD1C0DE``
1        Address. Target in [23:16], start index in [15:0]
2..N+1   Payload. Word ``k`` writes index start + ``k`` - 2 of the target
N+2      CRC in [15:0]. Bits [23:16] are ignored
=======  ===================================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over words 0 to N+1, each sent as three bytes, [23:16]
first. Nothing is written until the packet has ended with a matching CRC and a
valid address range. Then the payload words are written in order.

=======  ================================  ========  ==========================
Target   What                              Indices   Payload bits used
=======  ================================  ========  ==========================
0x00     Registers                         0..0x3F   as in the register map
0x10     Red code-to-current table         0..255    [15:0], unsigned
0x11     Green code-to-current table       0..255    [15:0], unsigned
0x12     Blue code-to-current table        0..255    [15:0], unsigned
0x20     Row threshold offsets             0..767    R [23:16], G [15:8], B
                                                     [7:0], each signed
=======  ================================  ========  ==========================

A packet is rejected whole, with ADDRESS_ERROR, if its target is not in this table
or if any index that it would write is outside the range or is not a register in
the map. A rejected packet writes nothing. A packet with a wrong CRC sets
CRC_ERROR and writes nothing.

All payload writes of a packet are complete 32 VIN_CLK cycles after the packet's
last word at the latest. If a burst starts while writes of the previous packet are
still pending, PACKET_OVERRUN is set. The pending writes still complete, and a
packet in that burst is dropped. A row in that burst is processed normally.

Registers
---------

Registers marked *frame* are double-buffered. A packet writes the shadow copy. The
active copy, which the datapath uses, is loaded from the shadow copy when the first
row of a frame has been accepted, before its correction starts. Because no packet
can arrive inside a row, this is the shadow copy as it stood at the first word of
that row. So a packet sent at any time outside a row takes effect from the first
row of the next frame, or of the current frame if no row of it has been accepted
yet. The last row of a frame is corrected with the copy of its own frame, even
when a packet after VS arrives while that row is still being corrected. Registers
marked *now* take effect when the packet is accepted. Action bits act once, when
the packet is accepted, and read as nothing afterwards.

======  ============  =======  ======  ===========================================
Index   Name          Bits     Kind    Function
======  ============  =======  ======  ===========================================
0x00    CONTROL       [0]      frame   CORRECT_EN. 0 sends every code unchanged
0x01    ACTION        [0]      action  CORE_RESET, resets the datapath
                      [1]      action  PIXEL_RESET, resets the datapath
                      [2]      action  STATUS_CLEAR, clears every status flag
                      [3]      action  BANK_INVALIDATE, see Trunk drop
0x02    IRQ_ENABLE    [5:0]    now     One enable for each status flag
0x03    RAIL_GAIN     [15:0]   frame   ``K_rail``, unsigned
0x04    TRUNK_GAIN    [15:0]   frame   ``K_trunk``, unsigned
0x06    BLACK_LEVEL   [0]      frame   BLACK_HOLD. With CORRECT_EN, a code of 0
                                       leaves as 0 (release 1.1)
0x10+s  GAIN_R[s]     [11:0]   frame   ``base`` of red segment ``s``, unsigned
                      [19:12]  frame   ``slope`` of red segment ``s``, signed
0x20+s  GAIN_G[s]     as red   frame   Green segment ``s``
0x30+s  GAIN_B[s]     as red   frame   Blue segment ``s``
======  ============  =======  ======  ===========================================

``s`` runs from 0 to 15. Indices 0x05 and 0x07 to 0x0F are not registers, so a
packet that writes 0x06 and also 0x05 or 0x07 is rejected whole. Unused bits of a
payload word are ignored. After RESET_N every register is zero.

BLACK_LEVEL is added in release 1.1. Release 1.0 has no register at index 0x06
and rejects every packet that writes it with ADDRESS_ERROR, so no packet that
release 1.0 accepts sets BLACK_HOLD. CONTROL keeps bit 0 alone in both releases,
and its other bits stay ignored. Like every register, BLACK_HOLD is kept by
CORE_RESET and PIXEL_RESET.

Status flags and IRQ
--------------------

A status flag is set by its event and stays set until STATUS_CLEAR or RESET_N.
IRQ is high while any flag is set whose IRQ_ENABLE bit is set. The flags can only
be seen through IRQ. IRQ follows a flag's event, and an IRQ_ENABLE write, within 32
VIN_CLK cycles after the last word of the burst concerned.

=====  ===============  ======================================================
Bit    Flag             Set by
=====  ===============  ======================================================
0      CRC_ERROR        a packet whose CRC does not match
1      LENGTH_ERROR     a burst of at most 1,023 words that starts with the
                        header code and is not a packet
2      ADDRESS_ERROR    a packet with an unknown target or index
3      FORMAT_ERROR     a burst that is neither row nor packet, or a 769th row
4      RX_OVERFLOW      input words dropped because the core side was in reset
                        or the receive FIFO was full
5      PACKET_OVERRUN   a burst that starts while packet writes are pending
=====  ===============  ======================================================

Correction
----------

The correction is defined here in integer arithmetic, and the chip computes it
exactly. ``>>`` is an arithmetic shift right (rounding toward minus infinity), and
``clamp(x, lo, hi)`` limits ``x`` to the range. Pixels of a row are numbered
``n`` = 0 to 1,023, rows of a frame ``r`` = 0 to 767 in the order accepted.

Current estimate
~~~~~~~~~~~~~~~~

Each subpixel code reads its own code-to-current table ``lut_c``. For pixel ``n``
with codes ``R``, ``G``, ``B``::

  i[n] = lut_r[R] + lut_g[G] + lut_b[B]
  e[n] = min(255, i[n] >> 8)

The row total, first moment and feed currents are::

  T   = sum of e[n]
  M   = sum of n * e[n]
  I_R = M >> 10
  I_L = T - I_R

The right feed's share is the first moment over the row length, as for a load at
position ``n`` on a rail of 1,024 segments fed at pixel 0 and one segment beyond
pixel 1,023. For the trunk the chip stores each feed in units of two estimate
steps, ``F_L[r] = I_L >> 1`` and ``F_R[r] = I_R >> 1``. An all-white row gives the
largest feeds, 65,344 on the left and 65,216 on the right.

Trunk drop
~~~~~~~~~~

The column trunks feed every row from the top. The trunk voltage at row ``r`` uses
the previous frame's stored feeds, with ``P`` rows accepted in that frame, and
``F[j]`` = 0 for ``j`` >= ``P``. For each side (L and R)::

  FT       = sum of F[j] over j < P
  rem[r]   = FT - sum of F[j] over j < r
  DT[r]    = sum of rem[k] over k <= r
  V[r]     = min(65535, (DT[r] * K_trunk) >> 32)

``V[r]`` is 0 on both sides for every row of the first frame after RESET_N, after a
datapath reset, after MBIST, and of the frame that starts at the first VIN_VS edge
after a BANK_INVALIDATE. The same holds if the previous frame had no rows.

Rail drop
~~~~~~~~~

Along row ``r`` the running rail current ``S`` and drop ``D``, in estimate steps
and segments, are::

  S[-1] = 0,  D[-1] = -I_L
  D[n]  = D[n-1] + I_L - S[n-1]
  S[n]  = S[n-1] + e[n]

So ``D[0]`` = 0 and ``D[n]`` is the sum of the segment currents from the left feed to
pixel ``n``. The drop seen at pixel ``n`` is::

  lin[n]  = V_L[r] + (((V_R[r] - V_L[r]) * n) >> 10)
  rail[n] = (D[n] * K_rail) >> 24
  drop[n] = clamp(lin[n] + rail[n], 0, 65535)

Subpixel correction
~~~~~~~~~~~~~~~~~~~

For each color ``c`` of pixel ``n`` with code ``x``, segment ``s = x >> 4`` and
fraction ``f = x & 15``, and the row's offset ``o_c[r]`` from the threshold table::

  g   = clamp(base_c[s] + ((slope_c[s] * f) >> 4), 0, 4095)
  k   = (g * drop[n]) >> 16
  out = clamp(x + k + o_c[r], 0, 255)

With CORRECT_EN at 0, ``out`` = ``x``. In release 1.1, with the active CORRECT_EN
and BLACK_HOLD both at 1, a subpixel with ``x`` = 0 leaves as ``out`` = 0, whatever
its offset and drop; every other subpixel, a code of 1 included, is corrected as
above. BLACK_HOLD is a frame register, so it takes effect with CORRECT_EN at the
first row of a frame. The table values are those present when the
row's pixels are read (tables) or when the row's correction starts (threshold
offsets). Writing a table or the threshold offsets while rows pass is allowed, and
each read then sees the old or the new value.

Resets
------

RESET_N resets the whole chip: registers, status, the datapath of both clock
domains and the MBIST result. The tables are not reset. RESET_N asserts at once,
without any clock, and is released in each clock domain by that domain's clock.

CORE_RESET and PIXEL_RESET each reset the datapath of both domains: both FIFOs,
the receiver, the current estimator, the trunk engine, the correction lanes and
the transmitter go idle, and the frame and bank state is cleared. Registers,
status flags, tables and threshold offsets are kept. Because the FIFOs join the two domains, a reset
of either domain cannot leave the other one holding words, so the two bits have
the same effect. The datapath reset of CORE_RESET or PIXEL_RESET has ended 32
VIN_CLK cycles after the packet's last word.

During and after any datapath reset:

* while the pixel domain is in reset the receiver accepts nothing, sets no flag,
  and VOUT_DE is low,
* while the core is in reset and the pixel domain is not, the receiver drops words,
  and RX_OVERFLOW is set once the core is out of reset,
* a row cut by the reset is lost, and a row being sent when the reset comes ends
  early with VOUT_DE low. No stale or repeated pixel is sent,
* correction restarts at the next rising edge of VIN_VS, with zero trunk drop in
  that frame.

A word in the first VIN_CLK cycle after the pixel domain's reset has ended is
accepted like any other.

Test modes
----------

=======  =========  =======  =====================================================
Mode     TEST_MODE  SCAN_EN  Behaviour
=======  =========  =======  =====================================================
func     0          0        Normal operation
mbist    0          1        One MBIST pass, then results held
shift    1          1        Scan shift, CLK_CORE clocks every register
capture  1          0        Scan capture, CLK_CORE clocks every register
=======  =========  =======  =====================================================

MBIST
~~~~~

SCAN_EN high with TEST_MODE low requests MBIST, also when it is already high as
RESET_N ends. The request is synchronized to CLK_CORE. The controller holds the datapath in reset and runs one March C- pass
(⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) on all eight SRAMs at once through
their BIST ports, over addresses 0 to 511. The 256-word tables take part in the
accesses to addresses 0 to 255. A pass takes fewer than 20,000 CLK_CORE cycles.
Then BIST_DONE goes high, and BIST_FAIL is high if any SRAM failed. Both hold until
RESET_N. One pass runs for each RESET_N. A request after a finished pass, with no
RESET_N between, runs no pass, but holds the datapath and shows the flags until
SCAN_EN falls.

From the request until SCAN_EN falls, VOUT_D[7:0] shows the fail flag of each SRAM
(1 is a fault), VOUT_D[23:8] is low, and VOUT_DE, VOUT_LS and VOUT_FS are low.

===  ========================
Bit  SRAM
===  ========================
0    red code-to-current table
1    green code-to-current table
2    blue code-to-current table
3    row window, bank 0
4    row window, bank 1
5    row totals, bank 0
6    row totals, bank 1
7    threshold offsets
===  ========================

When SCAN_EN is low and the pass has ended, the datapath restarts as after a
datapath reset, and the receiver takes words from 8 VIN_CLK cycles after the later
of SCAN_EN falling and BIST_DONE rising. The tables and threshold offsets hold no
data after MBIST and must be loaded again.

Scan
~~~~

With TEST_MODE high, CLK_CORE clocks every register, RESET_N reaches every
register directly, and the four scan chains run from VIN_D[i] to VOUT_D[i], i = 0
to 3. The other outputs are undefined in scan modes.

Requests that meet
------------------

=========================================  ==========================================
Requests                                   Outcome
=========================================  ==========================================
Packet table write and datapath read on    The read goes first and the write waits
one SRAM in the same cycle                 one cycle. A read then returns the old or
                                           the new value, as stated above
Register write and a row in correction     The row keeps the active copy. The write
                                           reaches it at the next frame
A burst while the previous packet's        PACKET_OVERRUN. The earlier packet's writes
writes are pending                         complete, and a packet in the new burst is
                                           dropped
Action bits and other payload in one       Written in payload order. An action
packet                                     acts when its word is written
CORE_RESET or PIXEL_RESET while a row      The row is lost or cut, as in Resets
is received, corrected or sent
RESET_N while VIN_CLK is stopped           The pixel domain stays in reset until
                                           VIN_CLK runs. The core domain leaves reset,
                                           and its FIFO sides wait for the pixel side
A word in the first cycle after a reset    Accepted, if the pixel domain is out of
ends                                       reset and the core has left reset
MBIST request during video                 The datapath is held in reset, the row in
                                           progress is lost. Packets are ignored until
                                           SCAN_EN falls
SCAN_EN falls during an MBIST pass         The pass runs to its end. BIST_DONE and
                                           BIST_FAIL are then set as usual
RESET_N while a packet's writes are        The writes stop. A table, or the threshold
pending, after its last word               offsets, that the packet writes holds
                                           undefined values until it is loaded again
                                           in full, because RESET_N asserts without
                                           a clock and can cut the write in progress.
                                           Registers take their reset values
An action bit, and a rising edge of        The action acts before or after the edge.
VIN_VS within 32 VIN_CLK cycles after      BANK_INVALIDATE applies to the frame that
the packet's last word                     the edge starts or to the next one, and
                                           CORE_RESET or PIXEL_RESET may lose the
                                           edge
=========================================  ==========================================
