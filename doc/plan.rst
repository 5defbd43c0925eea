Decoupage-IRC design plan
=========================

Design
------

Decoupage-IRC corrects every pixel of an XGA micro-OLED stream for the sag of the
panel's supply rails and for the drive threshold of each row. Pixels arrive on the VIN
bus with the source's pixel clock, are measured and corrected in the core clock domain
at 118 MHz, and leave on the VOUT bus with a forwarded copy of the pixel clock. What
you see at the ports, including the arithmetic of the correction, is specified in
"Decoupage-IRC interface". This plan describes how the chip implements it, so that you
can integrate or modify it.

The chip is one level, ``decoupage``, on IHP SG13G2: a ring of 81 pads around one flat
core, ``decoupage_core``, with eight single-port SRAMs. At about 32,000 cells a
partition would only add a boundary to budget, so there is none.

A row travels through the chip in these steps:

#. The video receiver registers VIN_D, VIN_DE, VIN_HS and VIN_VS on VIN_CLK and pushes
   each word, tagged as first or last of its burst and with any VS edge, into the
   receive FIFO.
#. In the core, the stream classifier reads one entry per cycle and decides at the
   end of each burst whether it was a row, a packet or an error. The configuration
   unit buffers every short burst, checks its CRC and address range, and only then
   writes registers and tables.
#. The current estimator reads the three code-to-current tables for each pixel,
   accumulates the row total and first moment, and writes pixel pairs with their 8-bit
   estimates into the row window bank of that row. At the end of the row it computes
   the two feed currents and stores them in the row-total bank of the current frame.
#. The trunk-drop engine walks the previous frame's row totals and has the left and
   right trunk voltages of each row ready before that row's correction starts.
#. The correction lanes start as soon as the row's feeds are known. They read the
   row window one word (two pixels) per cycle, carry the running rail current and drop
   along the row, and correct each subpixel with its piecewise-linear gain, the local
   drop and the row's threshold offset.
#. The send FIFO carries corrected pixel pairs back to the pixel clock, and the panel
   transmitter sends each row as 1,024 consecutive VOUT_CLK cycles with VOUT_DE high.

The output is one row behind the input, because the feed currents of a row are known
only at its end. One MBIST controller tests all eight SRAMs at once through their BIST
ports.

Units and interfaces
--------------------

Every unit is one module in ``rtl/``, with the file named after the module. SRAMs,
clock gates, synchronizers and the clock mux sit behind wrappers (``sram_256x16``,
``sram_512x64``, ``clock_gate``, ``sync_cell``, ``reset_sync``, ``clock_mux``). The
floorplan finds units by the instance names below, so keep them when you change a unit.

==========================  =================  ======  ================  ====================================
Instance                    Module             Clock   Reset             Function
==========================  =================  ======  ================  ====================================
u_video_rx                  video_rx           pixel   pixel_dp_rst_n    Input registers, burst tags, push
u_rx_fifo                   async_fifo         both    both datapath     Pixel to core, 8 entries of 28 bits
u_classifier                stream_classifier  core    core_dp_rst_n     Burst classes, row count, frames
u_config                    config_unit        core    core_por_rst_n    Packets, registers, status, IRQ
u_estimator                 current_estimator  core    core_dp_rst_n     Tables, T, M, feeds, window writes
u_trunk                     trunk_engine       core    core_dp_rst_n     Row totals, trunk voltages
u_lanes                     correction_lanes   core    core_dp_rst_n     Rail recursion, window, offsets
u_lanes.gen_lane[i].u_lane  correction_lane    core    core_dp_rst_n     Correction of one pixel per cycle
u_tx_fifo                   async_fifo         both    both datapath     Core to pixel, 16 entries of 50 bits
u_panel_tx                  panel_tx           pixel   pixel_dp_rst_n,   Output registers, MBIST flag display
                                                       pixel_por_rst_n
u_mbist                     mbist_controller   core    core_por_rst_n    March C- on all eight SRAMs
u_pixel_clock_mux           clock_mux          pixel   none              Pixel clock source, test clock
==========================  =================  ======  ================  ====================================

The SRAM wrappers are ``u_estimator.u_lut_r``, ``u_lut_g`` and ``u_lut_b``
(``sram_256x16``), ``u_lanes.u_win0``, ``u_win1`` and ``u_ofs``, and ``u_trunk.u_tot0``
and ``u_tot1`` (``sram_512x64``). ``LANES`` sets the number of ``correction_lane``
instances. Two are built, and one is accepted if the cell count must shrink. With one
lane a pair is written into the send FIFO every second cycle, which is still faster
than the panel drains it.

Every register has an asynchronous active-low reset from its domain, and every clock
is used on its rising edge only. An SRAM's read data goes straight into a register
below the macro, and its address, data and enables come straight from registers.

Receive FIFO entry
~~~~~~~~~~~~~~~~~~

``u_video_rx`` pushes an entry one VIN_CLK cycle after it samples the word, so that the
last-word tag is known. It pushes nothing until the FIFO reports its reader out of
reset, and it flips ``overflow_toggle`` for every entry that it has to drop.

=======  =====  ===================================================================
Bits     Name   Meaning
=======  =====  ===================================================================
[27]     vs     A rising edge of VIN_VS follows this entry's word, or the entry
                carries only the edge
[26]     word   The entry carries a word
[25]     first  First word of a burst
[24]     last   Last word of a burst
[23:0]   data   VIN_D as sampled
=======  =====  ===================================================================

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

``async_fifo`` has parameters ``WIDTH`` and ``ADDRESS_BITS``. Its pointers are Gray
coded with one bit more than the address, and each bit crosses through a two-stage
``sync_cell``. The storage is a register array written in the write domain.

==================  =====  ==========  ===========================================
Port                Dir    Domain      Meaning
==================  =====  ==========  ===========================================
write_valid         in     write       Push the entry on write_data
write_data          in     write       Entry, WIDTH bits
write_full          out    write       No free entry
write_reader_ready  out    write       Reader out of reset, seen through a sync_cell
read_valid          out    read        Not empty
read_data           out    read        Head entry, from the storage without a register
read_take           in     read        Pop the head entry
==================  =====  ==========  ===========================================

Each side has its own clock and reset input. ``write_reader_ready`` comes from a
``sync_cell`` in the write domain with its input tied high and its reset driven by
both resets, so it falls at once with either reset and rises two write clocks after
both have ended.

Burst stream
~~~~~~~~~~~~

``u_classifier`` drives this stream to ``u_config``, ``u_estimator`` and ``u_trunk``.

==============  ======  ===================================================================
Signal          Bits    Meaning
==============  ======  ===================================================================
word_valid      1       A word this cycle
word_data       24      The word
word_first      1       First word of a burst
word_last       1       Last word of a burst
word_index      11      Position in the burst, saturating
burst_end       1       Pulse when the burst's class is known
burst_class     2       0 dropped, 1 row, 2 packet, valid with burst_end
row_index       10      Row number of an accepted row, valid with burst_end
frame_start     1       Pulse for each VS marker, after the entry's word if any
row_count       10      Rows accepted so far in the current frame
frame_active    1       A VS edge has been seen since the last datapath reset
format_error    1       Pulse for a burst that is neither row nor packet, or a 769th row
length_error    1       Pulse for a header burst of the wrong length
==============  ======  ===================================================================

Configuration outputs
~~~~~~~~~~~~~~~~~~~~~

``u_config`` writes tables through ports that give way to the datapath. A table read
in the same cycle wins, and the write waits for ``ready``.

=======================  ======  =====================  ======================================
Signal                   Bits    To                     Meaning
=======================  ======  =====================  ======================================
lut_write_valid          1       u_estimator            Table write request
lut_write_select         2       u_estimator            0 red, 1 green, 2 blue
lut_write_address        8       u_estimator            Code
lut_write_data           16      u_estimator            Current entry
lut_write_ready          1       from u_estimator       Write taken this cycle
offset_write_valid       1       u_lanes                Offset write request
offset_write_row         10      u_lanes                Row
offset_write_data        24      u_lanes                R [23:16], G [15:8], B [7:0], signed
offset_write_ready       1       from u_lanes           Write taken this cycle
correct_enable           1       u_lanes                Active CORRECT_EN
rail_gain, trunk_gain    16      u_lanes, u_trunk       Active K_rail and K_trunk
gain_red, gain_green,    320     u_lanes                Segment s in [20s+19:20s], base
gain_blue                                               [11:0], slope [19:12]
datapath_reset           1       reset logic            High for 4 cycles after CORE_RESET
                                                        or PIXEL_RESET
bank_invalidate          1       u_trunk                Pulse for BANK_INVALIDATE
irq                      1       IRQ pad                Registered interrupt
=======================  ======  =====================  ======================================

The active register copy is loaded from the shadow copy with the ``burst_end`` of a row
whose ``row_index`` is zero, the frame's first row. ``row_count`` is not used for the
load, because a VS marker in the row's last entry clears it in the same cycle.
``trunk_gain`` is the shadow K_trunk while ``row_count`` is zero and the active one
after. The lanes copy correct_enable, black_hold and rail_gain when a row starts and
read the gains through the row, so these change only between rows. ``u_config`` also
takes ``overflow_toggle`` from the pixel domain through its own ``sync_cell``.

Estimator outputs
~~~~~~~~~~~~~~~~~

==================  ======  ===========  ==================================================
Signal              Bits    To           Meaning
==================  ======  ===========  ==================================================
window_write        1       u_lanes      Write one row-window word
window_bank         1       u_lanes      Bank, row_count[0] of the burst
window_address      9       u_lanes      Pair index k
window_data         64      u_lanes      [63:56] e and [55:32] pixel 2k+1, [31:24] e and
                                         [23:0] pixel 2k
row_ready           1       u_lanes      Pulse, row accepted and its feeds known
row_ready_index     10      u_lanes      Row number
row_ready_bank      1       u_lanes      Window bank of the row, row_index[0]
row_feed_left       18      u_lanes      I_L
feed_write          1       u_trunk      Pulse, store the row's feeds
feed_row            10      u_trunk      Row number
feed_left           16      u_trunk      F_L = I_L >> 1
feed_right          16      u_trunk      F_R = I_R >> 1
==================  ======  ===========  ==================================================

The window is written for every burst. A burst that turns out not to be a row leaves
data in a bank that no row uses, which is harmless.

Trunk outputs
~~~~~~~~~~~~~

``u_trunk`` drives ``trunk_left`` and ``trunk_right`` (16 bits each, V_L and V_R of the
row that the current burst would become) and ``trunk_ready``. It keeps the bank
parity, the previous frame's row count ``P`` and the frame sums of both feeds. They
change at the frame switch, 20 core cycles after ``frame_start``, so that the feeds of
a row that ended with the VS marker are stored first. The switch toggles the parity,
takes ``P`` and the sums from the ended frame and clears the new frame's own.

A ``frame_start`` inside those 20 cycles restarts the wait, so two frame starts leave
one switch. The frame between them has no rows, because a row's 1,024 words take at
least 1,024 core cycles, so that switch loads ``P`` = 0 and zero sums, as after a
BANK_INVALIDATE. The parity then toggles once for two frames, which is harmless
because no row reads the previous bank while ``P`` is 0.

Feeds of row r are stored at word r >> 1 of the current bank with the write mask: F_L
in [15:0] and F_R in [31:16] for even rows, [47:32] and [63:48] for odd rows. The
multiplication by K_trunk may run sequentially, because the result is needed about
900 core cycles after the row's first word. The lanes take trunk_left and trunk_right
with row_ready, and a row_ready while they are busy waits in a one-row queue.

Send FIFO entry
~~~~~~~~~~~~~~~

=======  =============  ====================================================
Bits     Name           Meaning
=======  =============  ====================================================
[49]     frame start    First pair of the first row of a frame
[48]     line start     First pair of a row
[47:24]  pixel 2k+1     Corrected pixel
[23:0]   pixel 2k       Corrected pixel
=======  =============  ====================================================

The lanes write one pair per cycle and stall while the FIFO is full. ``u_panel_tx``
starts a row when the head pair carries the line start, then holds VOUT_DE high for
1,024 clocks and takes one pair every two clocks. If the FIFO is empty when a pair is
due, the row ends at once and pairs are discarded up to the next line start.

MBIST bus
~~~~~~~~~

``u_mbist`` drives one registered bus to all eight SRAM wrappers. Each wrapper's
``mbist_port`` registers it once more beside its macro, drives the macro's BIST port,
captures the read data the cycle after a read and sets a sticky fail flag on a
mismatch.

=============  =====  ==============================================================
Signal         Bits   Meaning
=============  =====  ==============================================================
mbist_enable   1      BIST port selected, from the request to the end of the pass
mbist_access   1      An access this cycle
mbist_write    1      1 write, 0 read and compare
mbist_pattern  1      All zeros or all ones, and the expected value of a read
mbist_address  9      Word address. The 256-word tables take part when bit 8 is 0
mbist_compare  1      Compare the read data
mbist_fail     1      Sticky fail flag of one wrapper, back to u_mbist
=============  =====  ==============================================================

``u_mbist`` also drives ``datapath_hold``, ``show_flags``, ``bist_done`` and
``bist_fail`` from registers. ``u_panel_tx`` brings ``show_flags`` and the eight fail
flags into the pixel domain through ``sync_cell`` instances.

SRAM wrappers
~~~~~~~~~~~~~

``sram_512x64`` has the ports ``clock``, ``rst_n``, ``enable``, ``write``,
``address[8:0]``, ``write_data[63:0]``, ``write_mask[63:0]`` and ``read_data[63:0]``
(the macro's A_DOUT without a register), the six MBIST bus inputs and ``mbist_fail``.
``sram_256x16`` has the same ports with 8 address bits and 16 data bits. Each wrapper
ties A_CLK and A_BIST_CLK to its one clock net, because the kit's Liberty times A_DOUT
from A_CLK alone, and ties A_DLY high. Its ``rst_n`` is ``core_por_rst_n`` and resets
only the MBIST port. The port's access enables clear at once, and its A_BIST_EN register
has no reset and falls at the next clock edge, after the controller's ``mbist_enable``.
The macro then sees an idle edge on each side of the A_BIST_EN change, as its datasheet
asks, also when RESET_N cuts a pass. At power-on A_BIST_EN is unknown until the first
CLK_CORE edge under RESET_N, two edges before the core leaves reset.

Number formats
--------------

The widths follow from the arithmetic in "Decoupage-IRC interface", section
Correction. The worst case for every accumulated quantity is a white row (every
estimate at 255) or a frame of 768 white rows.

=======================  =========  ==============================================
Quantity                 Width      Worst case that sets it
=======================  =========  ==============================================
Table entry lut_c        16 u       Register format
Pixel current i[n]       18 u       3 x 65,535 = 196,605
Estimate e[n]            8 u        Clamped to 255
Row total T              18 u       1,024 x 255 = 261,120
First moment M           27 u       255 x 523,776 = 133,562,880
Right feed I_R           17 u       M >> 10 = 130,432
Left feed I_L            17 u       261,120 - 130,432 = 130,688
Stored feeds F_L, F_R    16 u       65,344 and 65,216 (I >> 1)
Frame sum FT, rem[r]     26 u       768 x 65,344 = 50,184,192
Trunk sum DT[r]          35 u       65,344 x 295,296 = 19,295,821,824 at row 767
Trunk voltage V          16 u       Clamped to 65,535
Running current S        18 u       At most T
Running drop D           28 s       -130,688 before pixel 0, 33,423,616 at pixel
                                    512. 27 bits would do
rail[n]                  17 u       (33,423,616 x 65,535) >> 24 = 130,559
lin[n], drop[n]          16 u       Between V_L and V_R, drop clamped to 65,535
Gain g before clamp      14 s       -120 to 4,214, then clamped to 0..4,095
Correction k             12 u       (4,095 x 65,535) >> 16 = 4,094
Output before clamp      14 s       -128 to 4,476, then clamped to 0..255
=======================  =========  ==============================================

Here u is unsigned and s is two's complement. D is never negative from pixel 0 on,
because I_L is rounded up. The loop keeps D in 28 bits so that the four-operand sum
D + 2·I_L - 2·S - e stays in range without a check.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

==========  =========================  ================  =================  ======================
Clock       Source                     Period            Setup uncertainty  Domain
==========  =========================  ================  =================  ======================
CLK_CORE    Pad, north edge            8.474 ns          0.255 ns           Core, SRAMs, MBIST
VIN_CLK     Pad, flex edge             12.5 ns at most   0.375 ns           Receiver, transmitter,
                                                                            FIFO pixel sides
VOUT_CLK    Output port, from VIN_CLK  As VIN_CLK        0.375 ns           Panel
==========  =========================  ================  =================  ======================

Hold uncertainty is 0.05 ns for every clock. CLK_CORE and VIN_CLK are asynchronous.
The constraints create only these three clocks. The pixel clock ``pix_clk`` is the
output of ``u_pixel_clock_mux``, which passes VIN_CLK, or CLK_CORE when TEST_MODE is
high. TEST_MODE is a case constant in every mode, so the mux needs no clock of its own.
The core's ``vout_clk`` output is ``pix_clk`` itself.

Resets
~~~~~~

Four ``reset_sync`` instances assert their output at once and release it after two
clock edges of their domain. In test mode they pass RESET_N straight through, so that
the tester controls every register's reset.

=================  =========  ==================  ================  ==========================
Instance           Clock      Input               Output            Resets
=================  =========  ==================  ================  ==========================
u_core_por_reset   CLK_CORE   RESET_N             core_por_rst_n    u_config, u_mbist, MBIST
                                                                    ports of the wrappers
u_pixel_por_reset  pix_clk    RESET_N             pixel_por_rst_n   Output registers and MBIST
                                                                    display of u_panel_tx
u_core_dp_reset    CLK_CORE   datapath_reset_n    core_dp_rst_n     u_classifier, u_estimator,
                                                                    u_trunk, u_lanes, core
                                                                    sides of both FIFOs
u_pixel_dp_reset   pix_clk    datapath_reset_n    pixel_dp_rst_n    u_video_rx, row state of
                                                                    u_panel_tx, pixel sides
                                                                    of both FIFOs
=================  =========  ==================  ================  ==========================

``datapath_reset_n`` is low while RESET_N is low, while ``u_config`` holds
``datapath_reset`` high, or while ``u_mbist`` holds ``datapath_hold`` high. Both of
those come from registers. It feeds both datapath synchronizers, so CORE_RESET and
PIXEL_RESET have the same effect: both domains' datapaths go to reset together, and
both FIFOs are emptied.

Both domains must be reset together because the FIFOs join them. A reset of one side
alone leaves the other side's pointer and synchronizers holding words. With the write pointer at 13
and the read pointer at 11, a reset of the reader alone would let the released reader
see 15 words, 7 of them stale, and the send FIFO would put garbage on VOUT with DE
high. Both domains' datapath resets come from one ``datapath_reset_n`` and assert
together. Each FIFO side clears its own pointers, storage and synchronizers and is
released by its own ``reset_sync``, and ``write_reader_ready``, reset by both, keeps the
writer from pushing until the reader is out of reset. Registers, tables and status
flags are on the power-on resets and survive a datapath reset.

The panel output registers of ``u_panel_tx`` are on ``pixel_por_rst_n``, so only RESET_N
clears them at once. A datapath reset empties the send FIFO's read side and clears the
row state, and the output registers then load zeros at the next rising edge of
VOUT_CLK, so every change of VOUT_D, VOUT_DE, VOUT_LS and VOUT_FS but RESET_N's is
launched by that clock.

Modes
~~~~~

=======  =========  =======  =============================================================
Mode     TEST_MODE  SCAN_EN  Clocks and behaviour
=======  =========  =======  =============================================================
func     0          0        CLK_CORE at 118 MHz, VIN_CLK up to 80 MHz
mbist    0          1        As func. One MBIST pass, then the result is held
shift    1          1        CLK_CORE at 25 MHz clocks every register, scan chains shift
capture  1          0        As shift, one capture cycle
=======  =========  =======  =============================================================

Sign-off times func, mbist and shift. The shift constraints leave SCAN_EN free, so the
capture paths, including those between the core and pixel clock trees, are timed in
that mode at 25 MHz. The internal scan enable is ``scan_en & test_mode``, and it also
drives the test enable of every clock gate.

**MBIST.** SCAN_EN high with TEST_MODE low requests MBIST. ``u_mbist`` synchronizes the
request, holds the datapath in reset and runs one March C- pass over addresses 0 to 511
on all eight SRAMs at once, one access per cycle. It then holds BIST_DONE high and
BIST_FAIL at the result until RESET_N. From the request until SCAN_EN falls,
``u_panel_tx`` shows the eight fail flags on VOUT_D[7:0] in the order given in
"Decoupage-IRC interface", section MBIST. The tables hold no data afterwards and must
be loaded again.

**Scan.** Four chains run from VIN_D[i] to VOUT_D[i], i = 0 to 3. In test mode the
pixel tree runs from CLK_CORE through the mux, so every register shifts on one clock.
The chains are stitched by location after the first global placement. The core's
``scan_out`` wires are placeholders that the flow connects to the chain ends, and
VOUT_D[3:0] selects them when TEST_MODE is high.

Pads
The top module ``decoupage`` instantiates the pads and ``u_core``. Signal inputs use
``sg13g2_IOPadIn``. All signal outputs use ``sg13g2_IOPadOut16mA``, so that the forwarded
clock and the data it clocks leave through the same cell. The flex edge is the south
edge. Its order is inherited from the previous part and must not change. Pads are
numbered from the west end of the flex edge, then along the north edge from the west,
then the west and east edges from the south.

The table below was written from the routed layout by ``make pad-table``
(``scripts/pad_table.py``, from the ``pads.csv`` that ``make handoff`` writes). Positions
are in um from the die's south-west corner: the centre of the pad cell and the centre of
its 70 x 60 um bond pad. The order, edge, port, cell and instance in this table are the
reference. ``make handoff`` fails when the layout differs from them in any row, and only
notes a position that has moved.

.. pad table start

===  =====  ==========  ===================  =======================  ================  ====================
No.  Edge   Port        Cell                 Instance                 Pad centre (um)   Bond pad centre (um)
===  =====  ==========  ===================  =======================  ================  ====================
1    South  IOVDD       sg13g2_IOPadIOVdd    u_pad_iovdd_flex_west    340.00, 210.00    340.00, 90.00
2    South  IOVSS       sg13g2_IOPadIOVss    u_pad_iovss_flex_west    421.00, 210.00    421.00, 90.00
3    South  VIN_D[0]    sg13g2_IOPadIn       gen_vin_d[0].u_pad       501.00, 210.00    501.00, 90.00
4    South  VIN_D[1]    sg13g2_IOPadIn       gen_vin_d[1].u_pad       581.00, 210.00    581.00, 90.00
5    South  VIN_D[2]    sg13g2_IOPadIn       gen_vin_d[2].u_pad       661.00, 210.00    661.00, 90.00
6    South  VIN_D[3]    sg13g2_IOPadIn       gen_vin_d[3].u_pad       741.00, 210.00    741.00, 90.00
7    South  VIN_D[4]    sg13g2_IOPadIn       gen_vin_d[4].u_pad       821.00, 210.00    821.00, 90.00
8    South  VIN_D[5]    sg13g2_IOPadIn       gen_vin_d[5].u_pad       901.00, 210.00    901.00, 90.00
9    South  VIN_D[6]    sg13g2_IOPadIn       gen_vin_d[6].u_pad       981.00, 210.00    981.00, 90.00
10   South  VIN_D[7]    sg13g2_IOPadIn       gen_vin_d[7].u_pad       1061.00, 210.00   1061.00, 90.00
11   South  VIN_D[8]    sg13g2_IOPadIn       gen_vin_d[8].u_pad       1141.00, 210.00   1141.00, 90.00
12   South  VIN_D[9]    sg13g2_IOPadIn       gen_vin_d[9].u_pad       1221.00, 210.00   1221.00, 90.00
13   South  VIN_D[10]   sg13g2_IOPadIn       gen_vin_d[10].u_pad      1301.00, 210.00   1301.00, 90.00
14   South  VIN_D[11]   sg13g2_IOPadIn       gen_vin_d[11].u_pad      1381.00, 210.00   1381.00, 90.00
15   South  VIN_D[12]   sg13g2_IOPadIn       gen_vin_d[12].u_pad      1461.00, 210.00   1461.00, 90.00
16   South  VIN_D[13]   sg13g2_IOPadIn       gen_vin_d[13].u_pad      1541.00, 210.00   1541.00, 90.00
17   South  VIN_D[14]   sg13g2_IOPadIn       gen_vin_d[14].u_pad      1621.00, 210.00   1621.00, 90.00
18   South  VIN_D[15]   sg13g2_IOPadIn       gen_vin_d[15].u_pad      1701.00, 210.00   1701.00, 90.00
19   South  VIN_D[16]   sg13g2_IOPadIn       gen_vin_d[16].u_pad      1781.00, 210.00   1781.00, 90.00
20   South  VIN_D[17]   sg13g2_IOPadIn       gen_vin_d[17].u_pad      1861.00, 210.00   1861.00, 90.00
21   South  VIN_D[18]   sg13g2_IOPadIn       gen_vin_d[18].u_pad      1941.00, 210.00   1941.00, 90.00
22   South  VIN_D[19]   sg13g2_IOPadIn       gen_vin_d[19].u_pad      2021.00, 210.00   2021.00, 90.00
23   South  VIN_D[20]   sg13g2_IOPadIn       gen_vin_d[20].u_pad      2101.00, 210.00   2101.00, 90.00
24   South  VIN_D[21]   sg13g2_IOPadIn       gen_vin_d[21].u_pad      2181.00, 210.00   2181.00, 90.00
25   South  VIN_D[22]   sg13g2_IOPadIn       gen_vin_d[22].u_pad      2261.00, 210.00   2261.00, 90.00
26   South  VIN_D[23]   sg13g2_IOPadIn       gen_vin_d[23].u_pad      2341.00, 210.00   2341.00, 90.00
27   South  VIN_CLK     sg13g2_IOPadIn       u_pad_vin_clk            2421.00, 210.00   2421.00, 90.00
28   South  VIN_DE      sg13g2_IOPadIn       u_pad_vin_de             2501.00, 210.00   2501.00, 90.00
29   South  VIN_HS      sg13g2_IOPadIn       u_pad_vin_hs             2581.00, 210.00   2581.00, 90.00
30   South  VIN_VS      sg13g2_IOPadIn       u_pad_vin_vs             2661.00, 210.00   2661.00, 90.00
31   South  IOVDD       sg13g2_IOPadIOVdd    u_pad_iovdd_flex_middle  2741.00, 210.00   2741.00, 90.00
32   South  IOVSS       sg13g2_IOPadIOVss    u_pad_iovss_flex_middle  2822.00, 210.00   2822.00, 90.00
33   South  VOUT_D[0]   sg13g2_IOPadOut16mA  gen_vout_d[0].u_pad      2902.00, 210.00   2902.00, 90.00
34   South  VOUT_D[1]   sg13g2_IOPadOut16mA  gen_vout_d[1].u_pad      2982.00, 210.00   2982.00, 90.00
35   South  VOUT_D[2]   sg13g2_IOPadOut16mA  gen_vout_d[2].u_pad      3062.00, 210.00   3062.00, 90.00
36   South  VOUT_D[3]   sg13g2_IOPadOut16mA  gen_vout_d[3].u_pad      3142.00, 210.00   3142.00, 90.00
37   South  VOUT_D[4]   sg13g2_IOPadOut16mA  gen_vout_d[4].u_pad      3222.00, 210.00   3222.00, 90.00
38   South  VOUT_D[5]   sg13g2_IOPadOut16mA  gen_vout_d[5].u_pad      3302.00, 210.00   3302.00, 90.00
39   South  VOUT_D[6]   sg13g2_IOPadOut16mA  gen_vout_d[6].u_pad      3382.00, 210.00   3382.00, 90.00
40   South  VOUT_D[7]   sg13g2_IOPadOut16mA  gen_vout_d[7].u_pad      3462.00, 210.00   3462.00, 90.00
41   South  VOUT_D[8]   sg13g2_IOPadOut16mA  gen_vout_d[8].u_pad      3542.00, 210.00   3542.00, 90.00
42   South  VOUT_D[9]   sg13g2_IOPadOut16mA  gen_vout_d[9].u_pad      3622.00, 210.00   3622.00, 90.00
43   South  VOUT_D[10]  sg13g2_IOPadOut16mA  gen_vout_d[10].u_pad     3702.00, 210.00   3702.00, 90.00
44   South  VOUT_D[11]  sg13g2_IOPadOut16mA  gen_vout_d[11].u_pad     3782.00, 210.00   3782.00, 90.00
45   South  VOUT_D[12]  sg13g2_IOPadOut16mA  gen_vout_d[12].u_pad     3862.00, 210.00   3862.00, 90.00
46   South  VOUT_D[13]  sg13g2_IOPadOut16mA  gen_vout_d[13].u_pad     3942.00, 210.00   3942.00, 90.00
47   South  VOUT_D[14]  sg13g2_IOPadOut16mA  gen_vout_d[14].u_pad     4022.00, 210.00   4022.00, 90.00
48   South  VOUT_D[15]  sg13g2_IOPadOut16mA  gen_vout_d[15].u_pad     4102.00, 210.00   4102.00, 90.00
49   South  VOUT_D[16]  sg13g2_IOPadOut16mA  gen_vout_d[16].u_pad     4182.00, 210.00   4182.00, 90.00
50   South  VOUT_D[17]  sg13g2_IOPadOut16mA  gen_vout_d[17].u_pad     4262.00, 210.00   4262.00, 90.00
51   South  VOUT_D[18]  sg13g2_IOPadOut16mA  gen_vout_d[18].u_pad     4342.00, 210.00   4342.00, 90.00
52   South  VOUT_D[19]  sg13g2_IOPadOut16mA  gen_vout_d[19].u_pad     4422.00, 210.00   4422.00, 90.00
53   South  VOUT_D[20]  sg13g2_IOPadOut16mA  gen_vout_d[20].u_pad     4502.00, 210.00   4502.00, 90.00
54   South  VOUT_D[21]  sg13g2_IOPadOut16mA  gen_vout_d[21].u_pad     4582.00, 210.00   4582.00, 90.00
55   South  VOUT_D[22]  sg13g2_IOPadOut16mA  gen_vout_d[22].u_pad     4662.00, 210.00   4662.00, 90.00
56   South  VOUT_D[23]  sg13g2_IOPadOut16mA  gen_vout_d[23].u_pad     4742.00, 210.00   4742.00, 90.00
57   South  VOUT_CLK    sg13g2_IOPadOut16mA  u_pad_vout_clk           4822.00, 210.00   4822.00, 90.00
58   South  VOUT_DE     sg13g2_IOPadOut16mA  u_pad_vout_de            4902.00, 210.00   4902.00, 90.00
59   South  VOUT_LS     sg13g2_IOPadOut16mA  u_pad_vout_ls            4982.00, 210.00   4982.00, 90.00
60   South  VOUT_FS     sg13g2_IOPadOut16mA  u_pad_vout_fs            5062.00, 210.00   5062.00, 90.00
61   South  IOVDD       sg13g2_IOPadIOVdd    u_pad_iovdd_flex_east    5142.00, 210.00   5142.00, 90.00
62   South  IOVSS       sg13g2_IOPadIOVss    u_pad_iovss_flex_east    5223.00, 210.00   5223.00, 90.00
63   North  VDD         sg13g2_IOPadVdd      u_pad_vdd_north_west     887.00, 1063.00   887.00, 1183.00
64   North  VSS         sg13g2_IOPadVss      u_pad_vss_north_west     967.00, 1063.00   967.00, 1183.00
65   North  IOVDD       sg13g2_IOPadIOVdd    u_pad_iovdd_north        2604.00, 1063.00  2604.00, 1183.00
66   North  IOVSS       sg13g2_IOPadIOVss    u_pad_iovss_north        2685.00, 1063.00  2685.00, 1183.00
67   North  CLK_CORE    sg13g2_IOPadIn       u_pad_clk_core           2765.00, 1063.00  2765.00, 1183.00
68   North  RESET_N     sg13g2_IOPadIn       u_pad_reset_n            2845.00, 1063.00  2845.00, 1183.00
69   North  TEST_MODE   sg13g2_IOPadIn       u_pad_test_mode          2925.00, 1063.00  2925.00, 1183.00
70   North  SCAN_EN     sg13g2_IOPadIn       u_pad_scan_en            3005.00, 1063.00  3005.00, 1183.00
71   North  BIST_DONE   sg13g2_IOPadOut16mA  u_pad_bist_done          3085.00, 1063.00  3085.00, 1183.00
72   North  BIST_FAIL   sg13g2_IOPadOut16mA  u_pad_bist_fail          3165.00, 1063.00  3165.00, 1183.00
73   North  IRQ         sg13g2_IOPadOut16mA  u_pad_irq                3245.00, 1063.00  3245.00, 1183.00
74   North  VDD         sg13g2_IOPadVdd      u_pad_vdd_north_middle   3325.00, 1063.00  3325.00, 1183.00
75   North  VSS         sg13g2_IOPadVss      u_pad_vss_north_middle   3405.00, 1063.00  3405.00, 1183.00
76   North  VDD         sg13g2_IOPadVdd      u_pad_vdd_north_east     4596.00, 1063.00  4596.00, 1183.00
77   North  VSS         sg13g2_IOPadVss      u_pad_vss_north_east     4676.00, 1063.00  4676.00, 1183.00
78   West   VDD         sg13g2_IOPadVdd      u_pad_vdd_west           210.00, 597.00    90.00, 597.00
79   West   VSS         sg13g2_IOPadVss      u_pad_vss_west           210.00, 677.00    90.00, 677.00
80   East   VDD         sg13g2_IOPadVdd      u_pad_vdd_east           5353.00, 597.00   5473.00, 597.00
81   East   VSS         sg13g2_IOPadVss      u_pad_vss_east           5353.00, 677.00   5473.00, 677.00
===  =====  ==========  ===================  =======================  ================  ====================

.. pad table end

IRQ is an active-high level. BIST_DONE and BIST_FAIL are static once set. VIN_HS is
sampled and ignored, but its pad belongs to the inherited pinout and must be kept
through synthesis. In shift mode VIN_D[3:0] are the scan inputs and VOUT_D[3:0] the
scan outputs.

Bond pad load
~~~~~~~~~~~~~

Each bond pad draws the same 70 x 60 um plate on Metal2, Metal3, Metal4, Metal5,
TopMetal1 and TopMetal2, joined by via arrays, and nothing on Metal1 or Activ. The
plates are one net, so the upper five look down onto Metal2 and only Metal2 sees the
substrate. The pad's load is therefore the area and edge capacitance of one Metal2
plate, with the figures of the kit's technology LEF (layer Metal2, ``CAPACITANCE
CPERSQDIST`` and ``EDGECAPACITANCE``).

==========================  =============  ===============  ==============
Part                        Size           Figure           Capacitance
==========================  =============  ===============  ==============
Metal2 area to substrate    4,200 um²      18.1 aF/um²      76.0 fF
Metal2 edge                 260 um         44.7 aF/um       11.6 fF
Bond pad                                                    87.6 fF
==========================  =============  ===============  ==============

The SG13G2 Process Specification agrees with the area figure. Its section 2.17
(Parasitic Capacitances) gives 37 aF/um² from Metal1 to the substrate over field
oxide, which puts the effective permittivity at about 4.3 over the 400 nm of field
oxide and 640 nm of dielectric below Metal1 (section 2.16, Layer Thickness Values).
Metal2 lies another 420 nm of Metal1 and 540 nm of dielectric higher, 2.0 um above the
silicon, which gives 19 aF/um². The specification's spread on the Metal1 figure is
31 to 43 aF/um², so the bond pad lies between about 0.074 and 0.10 pF. Coupling to the
neighbouring bond pads, 10 um away, goes to other signals and is a few femtofarads.

The constraints count 0.1 pF for the bond pad in the board load of every output, a
little above the table's figure, so each output drives 10.1 pF in every mode. The port
nets join their pads by shapes alone and carry no wire, so neither sign-off's
extraction nor the flow's routed report puts any metal on them, and the bond pad is
counted once. The inputs' bond pads load the board's drivers by the same amount, which
the constraints leave out and the integration notes give as a margin.

Floorplan
---------

The die is a sliver 4.4 times as long as it is wide, with the flex edge along its
south side. Coordinates below are in micrometres from the die's south-west corner.
The figures are those of the frozen netlist's layout, from the floorplan stage's log.

Die length
~~~~~~~~~~

The 62 flex pads set the length. They abut from corner to corner, except that each
IOVDD pad has a 1 um I/O filler on its east side, because it breaks the kit's contact
and TopVia2 spacing rules where another pad abuts it there.

==========================================  ========  =======================================
Item                                        Length    Source
==========================================  ========  =======================================
62 flex pads                                4,960     80 um each
Fillers east of the three IOVDD pads        3         1 um each
Two corner cells                            360       sg13g2_Corner, 180 x 180
Bond pad bands at both ends                 140       70 um each, a 60 um bond pad and 10 um
                                                      to the seal ring space
Seal ring and its spacing, at both ends     100       50 um from the die edge to a band
Die length                                  5,563
==========================================  ========  =======================================

The pad row stands 120 um inside the die edge on all four sides. The other three edges
are filled with the kit's I/O fillers (``sg13g2_Filler10000`` down to
``sg13g2_Filler200``), because the ring's supply rails run through every pad, filler
and corner by abutment.

The kit's pad cells have no passivation opening, so each pad has a bond pad outside
it, abutting its outer pin. The flow draws the bond pad itself at build time, 70 um
along the edge and 60 um deep, with plates on Metal2 to TopMetal2, via arrays, a
recognition box and a passivation opening 3 um inside the plate. The bond pad covers
no part of its pad cell, because its metal would short to the cell's IOVSS rails
there, and the outer 10 um of its band keeps the opening 26.6 um from the seal ring
(Pad.dR asks 25 um). ``make final BOND_PADS=0`` builds the layout without them, 140 um
shorter both ways.

Core size
~~~~~~~~~

A 35 um margin between the pad row and the core holds the core power ring, so the
core starts at x = 335.04 and y = 336.42, on the site and row grid, and is 4,892.64 um
long. The core height was set at release 1.0's RTL freeze from 52% utilization,
counted as standard cells and macros over the core area at the floorplan, with every
flop counted at the size of its scan twin. Since then the core box is fixed at
4,892.64 x 601.02 um (159 rows of 3.78 um), because the die area is frozen, and the
floorplan states the utilization that the netlist gives in that box.

=======================================  ==============  ==========================================
Item                                     Area (um²)      Basis
=======================================  ==============  ==========================================
Macros                                   834,893         3 x 236.8 x 118.78 + 5 x 784.48 x 191.34
Standard cells, release 1.0              589,560         Synthesis, 32,712 cells
Scan flops over plain flops, release     103,392         7,123 registers swapped to scan flops
1.0
Core area at 52%                         2,938,163       Sum over 0.52
Core height                              601.02          2,938,163 / 4,892.64 = 600.5, rounded up
                                                         to 159 rows of 3.78 um
=======================================  ==============  ==========================================

Release 2.1's netlist, with release 1.1's black level hold and the clock gates,
gives 50.84% in the fixed box at the floorplan (556,651 um² of cells and 103,479
um² of scan flops over plain flops, with the macros, over 2,940,574 um²), below
the plan's 52% because the gated registers lost their enable multiplexers. The
routed design takes 54% of the core.

From south to north the core holds the logic band, a 10 um halo and the macro strip,
whose tops meet the core's north edge. The die is 601.02 + 2 x 336.42 = 1,273.86 um
wide.

==================  =====================================
Edge                Die coordinates
==================  =====================================
Die                 (0, 0) to (5,563.0, 1,273.86)
Pad ring, inner     (300, 300) to (5,263, 973)
Core                (335.04, 336.42) to (5,227.68, 937.44)
==================  =====================================

Macro strip
~~~~~~~~~~~

The eight macros form one strip along the north side of the core, in data-flow order
from west to east. All their signal pins lie on Metal2 along their bottom edge, so
they are placed in R0 and the pins face the logic band. Their tops are at the core's
north edge, y = 937.44.
Channels are 20 um, which is the 10 um halo of each neighbour. The channel between
``u_win1`` and ``u_tot0`` is 40 um, because it carries CLK_CORE and the other north
signals down to the logic band. The strip is 4,633 um of macro plus 160 um of channel,
4,793 um in all, centred in the core with about 50 um to spare at each end.

===================  ===============================  =================  ========  ========
Instance             Cell                             Size (um)          x         y
===================  ===============================  =================  ========  ========
u_estimator.u_lut_r  RM_IHPSG13_1P_256x16_c2_bm_bist  236.8 x 118.78     385.38    818.66
u_estimator.u_lut_g  RM_IHPSG13_1P_256x16_c2_bm_bist  236.8 x 118.78     642.18    818.66
u_estimator.u_lut_b  RM_IHPSG13_1P_256x16_c2_bm_bist  236.8 x 118.78     898.98    818.66
u_lanes.u_win0       RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34    1,155.78  746.10
u_lanes.u_win1       RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34    1,960.26  746.10
u_trunk.u_tot0       RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34    2,784.42  746.10
u_trunk.u_tot1       RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34    3,588.90  746.10
u_lanes.u_ofs        RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34    4,393.38  746.10
===================  ===============================  =================  ========  ========

The macro cells named here are inside the wrappers (``.u_macro``). The wide channel
runs from x = 2,744.74 to 2,784.42. The north middle group of pads is placed so that
CLK_CORE sits over it: its pads start at x = 2,564 and run IOVDD, IOVSS, CLK_CORE,
RESET_N, TEST_MODE, SCAN_EN, BIST_DONE, BIST_FAIL, IRQ, VDD and VSS, 80 um each. The
other north supply pairs start at x = 847 and 4,556, at one sixth and five sixths of
the edge, and the west and east pairs start at y = 557.

Logic band
~~~~~~~~~~

From west to east the band holds the receive FIFO and the estimator under the tables
and window bank 0, the lanes under the window, ``u_config`` and ``u_mbist`` below the
wide channel, the trunk engine under the row totals, and the send FIFO toward the
VOUT pads. The receiver's capture registers sit in a row beside the VIN pads, and
the transmitter's output registers beside the VOUT pads. Each macro's read-data register and ``mbist_port`` sit directly
below its pins.

``u_ofs`` lies at the east end of the strip, 1.6 to 3.2 mm from the lanes. It is read
once per row, and the offset is added last, so if its paths are long you can give the
address and the read data one more register stage each without a loss of throughput.

Power grid
~~~~~~~~~~

The core grid uses Metal1 rails, Metal5 over the macros, TopMetal1 and TopMetal2.
Signals use Metal1 to Metal5 and never the top metals.

=========  ===========  ============================================================
Layer      Direction    Use
=========  ===========  ============================================================
Metal1     east-west    Standard-cell rails on every row, 0.44 um
Metal5     east-west    Straps over the macro strip only, 2 um every 20 um, crossing
                        the macros' Metal4 VDD!, VDDARRAY! and VSS! stripes. Over the
                        logic band Metal5 is left to signals
TopMetal1  north-south  Straps over the whole core, 4 um a net every 50.4 um, with via
                        stacks down to the rails and the Metal5 straps. West and east
                        sides of the core ring, 8 um a net
TopMetal2  east-west    Straps over the whole core, 4 um a net every 75.6 um. North and
                        south sides of the core ring, 8 um a net
=========  ===========  ============================================================

TopMetal1 runs north to south for two reasons. It is the kit's vertical top layer, and
the core supply enters only from the north and the two short edges. No core supply
pad stands on the flex edge, so the current for the southern half of the logic band
must cross the core's 601 um height, and the TopMetal1 straps carry it there.
TopMetal2 spreads current along the 4.9 mm length between the five supply pairs.
VDDARRAY! of every macro joins VDD.

The ring meets the pad ring's supply rails in two ways. On the short edges the
TopMetal2 straps run on into the rails of the pads and fillers there. On the north
edge each VDD pad is joined from the outer ring to the pad's TopMetal2 plate by three
TopMetal2 strips of 18.33, 18.33 and 18.34 um, 5 um apart, that run north to south
across the plate's 65 um. One 65 um strap would need a slit (Slt.c.TM2, 30 um), and
strips that run side by side for over 50 um keep 5 um apart (TM2.bR). Each VSS pad is
joined by a TopMetal1 strap from the inner ring, under the outer ring, to the pad's
TopMetal1 rail, in a gap between the core straps.

Clock trees
-----------

Core tree
~~~~~~~~~

CLK_CORE enters at the north middle pad group and runs south through the 40 um
channel to the root of the core tree in the middle of the logic band, near x = 2,775.
From there the tree branches east and west over about 2.4 mm each way. Its sinks are
about 7,100 registers, the clock gates and the eight macro clock pins. The macro
clock pins arrive about 1.0 ns before the registers, which gives the 512x64 read path
more time and meets hold at the SRAM inputs with the clock rather than with delay
cells, while the paths into the SRAMs keep about 3.5 ns of setup. With 0.5 ns,
release 1.0 needed 293 hold cells at the SRAM inputs.

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's integrated gate behind ``clock_gate``, with the
internal scan enable as its test enable, so every gate is open in scan shift and
the chains shift every register. A gate covers a group of registers that load
together, and its enable is their own load condition, from a register or a few gates
after one.

==============================  =====  ================================================
Unit                            Gates  Enable of each gate
==============================  =====  ================================================
``u_lanes``                     26     Each lane stage on its slot's valid bit, the rail
                                       recursion, the window data and capture words, each
                                       pair buffer entry on its push, the row request and
                                       constants, and the offset port
``u_estimator``                 9      Each pixel stage on its valid bit, the table port
                                       on pixel or table write, the sums, each window
                                       half, and the row registers
``u_trunk``                     4      The bank port on a feed write, the row total reads,
                                       the walk and the multiply on the row job and the
                                       frame switch
``u_tx_fifo``, ``u_rx_fifo``    24     Each storage entry on its own write
``u_mbist``                     1      The March state, counters and bus registers on a
                                       request or a pass
``u_config``                    69     Register writes, as in release 1.0
==============================  =====  ================================================

Reset synchronizers, FIFO pointers and their synchronizers, the lockup latches, the
MBIST request synchronizer, the datapath hold, the MBIST flags, the status registers
and every SRAM wrapper's MBIST port stay on the free clock. The layout places each
gate at the centre of its registers before the tree is built, and the tree builder
balances the branches below the gates with the free registers.

Pixel clock spine
~~~~~~~~~~~~~~~~~

VIN_CLK enters at flex pad 27 (x = 2,392). ``u_pixel_clock_mux`` sits beside that pad,
and a balanced spine runs from it along the flex edge, west to the receiver's capture
row and the receive FIFO's write side, and east to the send FIFO's read side, the
transmitter's output row and the VOUT_CLK pad (pad 57, x = 4,792). The spine must
reach the VOUT_CLK pad's input and the 27 VOUT output registers at the same time, to
within about 0.1 ns, because any difference adds directly to the VOUT window. Its
latency at the fast corner must stay under about 1.3 ns for the VIN hold window (see
Budgets).

Forwarded clock
~~~~~~~~~~~~~~~

VOUT_CLK is ``pix_clk`` driven out through an ``sg13g2_IOPadOut16mA``, and the data
bits leave through the same cell from registers on the rising edge of the same clock.
The panel needs 5.0 ns of setup and 1.0 ns of hold against VOUT_CLK at its pins. With
the 0.375 ns setup and 0.05 ns hold uncertainty, each data bit must therefore reach
its pad 1.05 to 7.1 ns (12.5 - 5.0 - 0.375) after the clock, at every corner, into
10 pF.

The pad's delays into 10 pF are 4.24 ns rising at the slow corner, and 1.81 ns rising
and 1.49 ns falling at the fast corner. At the fast corner a falling data bit through
an output register alone would reach the pad before the clock, so the data side needs
at least 1.5 ns of extra delay at the fast corner. That is about five
``sg13g2_dlygate4sd3_1`` cells, and about 3.5 ns at the slow corner. The hold repair
adds them between each output register and its pad, driven by the output hold
constraint. With 5% on-chip variation, the late side 1.05 and the early side 0.95, the
window closes as follows.

==========================  ===================  ===================
Path after the spine        Fast, hold (ns)      Slow, setup (ns)
==========================  ===================  ===================
Clock pad                   1.81 x 1.05 = 1.90   4.24 x 0.95 = 4.03
Register clock to output    0.20                 0.44
Delay cells                 1.50                 3.50
Data pad                    1.49 (falling)       4.24 (rising)
Data path                   3.19 x 0.95 = 3.03   8.18 x 1.05 = 8.59
Data after clock            1.13, at least 1.05  4.56, at most 7.1
==========================  ===================  ===================

The hold side has the smaller margin, so the delay is sized at the fast corner and
checked at the slow one. The pad figures come from the kit's I/O Liberty, and the
register and delay-cell figures are read from the kit's tables at a light load, so the table is an estimate
until sign-off times the routed design. The 10 pF board load is above the output
pad's Liberty limit of 2.1 pF at the slow corner but inside its delay tables (to
15 pF), so each output pad's outside pin is declared as a board load in the
constraints, with that reason.

Budgets
-------

The SRAM figures come from the kit's Liberty and LEF abstracts of the macros, which
the flow cannot check against the macros' layout, so every SRAM figure below is an
estimate. Note also that the kit's fast SRAM model is at -55 °C, against -40 °C for
the standard cells.

Timing
~~~~~~

===========================  ==================================================================
Path                         Budget
===========================  ==================================================================
512x64 read                  6.42 ns from clock to A_DOUT at the slow corner, 6.74 ns with 5%
                             derate, of 8.219 ns (8.474 - 0.255). About 1.3 ns is left for
                             wire, setup and skew, plus about 1.0 ns of early macro clock
                             (estimate)
256x16 read                  5.0 ns, 5.24 ns with derate. 2.9 ns left (estimate)
SRAM inputs                  Setup is small. Hold is 1.05 ns on A_DIN and A_BM and 0.85 ns on
                             A_ADDR at the slow corner, so about 1,670 macro input pins get
                             hold buffers (estimate)
Rail recursion               One core cycle for two pixels. About 7.3 ns of logic after register
                             overhead, uncertainty and derate. Two carry-save levels and a
                             28-bit adder need about 4.5 ns (estimate)
VIN inputs                   5.6 ns max and 1.5 ns min against VIN_CLK at the pads. The input
                             pad adds 0.13 ns rising to 2.65 ns falling with a slow input slew
                             at the slow corner, so setup needs at most 8.4 ns of 12.1 ns. Hold
                             needs the spine's fast-corner latency below about 1.3 ns
VOUT outputs                 Data 1.05 to 7.1 ns after VOUT_CLK at the pads, into 10 pF. See
                             Forwarded clock
Crossings                    FIFO words, Gray pointers and asynchronous inputs bounded by
                             8.0 ns, less than one core period, so that every bit of a pointer
                             settles within one cycle of the faster clock
===========================  ==================================================================

Latency
~~~~~~~

The limit is 20 core cycles plus 8 pixel clocks, 269.4 ns at 118 MHz and 80 MHz, from
the VIN_CLK edge that samples a row's last pixel to its first corrected pixel at the
VOUT pads. The budget by unit leaves one core cycle and two pixel clocks in hand.

=============================================  ===================  ==========================
Step                                           Unit                 Budget
=============================================  ===================  ==========================
Capture, tag and push the last word            u_video_rx           2 pixel clocks
Pointer synchronization and read               u_rx_fifo            3 core cycles
Burst end, table read and accumulation         u_classifier,        5 core cycles
                                               u_estimator
Feed currents I_R and I_L, row_ready           u_estimator          3 core cycles
Window read, rail recursion, first pair        u_lanes              7 core cycles
Write into the send FIFO                       u_lanes              1 core cycle
Pointer synchronization, read, output          u_tx_fifo,           4 pixel clocks
register                                       u_panel_tx
Total                                                               19 core cycles and 6
                                                                    pixel clocks, 236 ns
=============================================  ===================  ==========================

The trunk voltages are not on this path. ``u_trunk`` computes them during the row's
own burst, from the previous frame's totals.

The row window is reused safely at the minimum blanking. The lanes read the last word
of row N at most about 1,050 pixel clocks after the row's last input pixel, because
the send FIFO keeps them no more than 16 pairs ahead of the panel. Row N+2 starts
writing the same bank 1,024 + 2 x 32 = 1,088 pixel clocks after it.

Test
~~~~

**MBIST length.** March C- has 10 operations a word, and all eight macros run at once
over 512 addresses, so a pass is 5,120 accesses plus about 10 cycles for the request
synchronizer and the pipeline, about 5,130 core cycles against the limit of 19,999.
The 256-word tables take part only when address bit 8 is zero.

**Scan balance.** The design has about 5,200 registers (estimate), so each of the four
chains holds about 1,300. Stitching by location keeps them equal to within one
register, well inside the 5% limit (65 registers). A lockup latch is inserted wherever
a chain passes between the core tree and the pixel tree, whose latencies differ. One
load takes 1,300 shifts, 52 us at 25 MHz.

Power
~~~~~

The static drop limit is 36 mV (3% of 1.2 V) on each of VDD and VSS at the typical
corner under the sustained workload. The chip has one level, so the whole limit
applies to it. Core power is expected near 50 mW, about 42 mA (estimate, with the
SRAMs' share from their Liberty power tables).

============================================  ==============  ======================================
Part of the grid                              Drop (mV)       Basis
============================================  ==============  ======================================
TopMetal1 straps, fed from the north only     1.5             1.3 mA a strap, 2.4 ohm over 567 um,
                                                              load spread along it
TopMetal2 straps and ring, along the length   2.7             2,236 um between the VDD pads of the
                                                              1/6 pair and the middle group, about
                                                              29 um of TopMetal2 a net
Metal1 rails and via stacks                   under 1
Total (estimate)                              about 5         Limit 36
============================================  ==============  ======================================

Cells
~~~~~

=====================================  =========
Part                                   Cells
=====================================  =========
Correction lanes, two                  12,000
Configuration unit                     5,000
MBIST controller and ports             3,000
FIFOs                                  2,500
Current estimator                      2,500
Trunk-drop engine                      1,500
Receiver and classifier                1,500
Resets, clock mux, transmitter         1,000
Synthesis total                        29,000
Hold buffers and clock trees           3,000
Layout total (estimate)                32,000
=====================================  =========

The specification sets a ceiling of 64,000 cells. Dropping to one lane saves about
6,000 cells and halves the lanes' rate, which still keeps ahead of the panel.
