Verification
============

This page describes the reference model of Decoupage-IRC, the test cases that it
writes for the top-level testbench, the format of those case files and the runs
that they hold. The model is written from "Decoupage-IRC interface" alone, so a
difference between the chip and the model is a question about that document
before it is a question about either of them.

The RTL is that of release 2.0. It has release 1.1's function, the black level
hold, as ordinary source, and adds clock gates that must not change any output.
The bench and its cases are the same for both, and the gates have checks of their
own (see Clock gating checks).

Reference model
---------------

The model is ``model/decoupage_model.py``, in Python 3.11 with the standard library
only. It works at the level of bursts and frames, not of clock cycles. You give it
a list of stimulus items, the same items that a case file holds, and it gives you
every row expected at VOUT with its frame-start flag, and after each item the
status flags and the IRQ level.

It follows "Decoupage-IRC interface" throughout. It classifies each burst when it
ends, checks packets (CRC, target, index range) and writes their payload in order,
keeps the shadow and active register copies, and acts on action bits when they are
written. For each accepted row it computes the current estimates, the row total
and moment, the stored feeds, the trunk voltages from the previous frame's feeds,
the rail drop, the 16-segment gain and the clamped output, exactly in integer
arithmetic. It applies the zero-drop rules, ignores rows until the first VS after a
datapath reset and drops the rows that a reset cuts.

The model keeps a coarse time in VIN_CLK cycles, which it needs for three things.
It marks a row optional when a reset acts within 1,048 cycles of the row's last
input word, since the row may then still be in correction or on VOUT. It treats
every burst that starts within 64 cycles of a reset's end as uncertain, because
words there can be dropped, and refuses such a burst unless it is a row that would
be ignored anyway. It checks that a stimulus keeps the minimum blanking, which is
32 cycles between bursts and 2,144 cycles (32 plus 2 rows of 1,056) from the last
row of a frame to the first row of the next.

The model also knows what it cannot predict. RX_OVERFLOW becomes unknown at every
reset, FORMAT_ERROR becomes unknown when a burst meets a reset, and a table entry
is unknown until it is loaded. The generator refuses to write an IRQ check or a
row whose expected value depends on something unknown.

The functions below are the parts that the unit tests check one by one.

=====================  ==============================================================
Function               Computes
=====================  ==============================================================
``crc16``              CRC-16/CCITT-FALSE over 24-bit words, [23:16] first
``classify``           row, packet, length error or format error from length and
                       first word
``estimates``          ``e[n]`` from the three code-to-current tables
``row_feeds``          ``I_L`` and ``I_R`` of a row
``stored_feeds``       ``F_L`` and ``F_R``, in units of two estimate steps
``trunk_voltages``     ``V[r]`` of every row from the previous frame's feeds
``pixel_drops``        ``drop[n]`` from the rail recursion and the linear term
``correct_row``        the corrected row, or the row unchanged with CORRECT_EN at 0
=====================  ==============================================================

Running
-------

``model.mk`` at the top of the repository holds the model's two targets, and
``bench.mk`` those of the testbench.

==============================================  ======================================
Command                                         Result
==============================================  ======================================
``make -f model.mk model-test``                 Runs the unit tests in
                                                ``model/test_model.py``
``make -f model.mk cases``                      Writes ``tests/cases/`` again and fails
                                                if any file differs from the committed
                                                one
``python3 model/gen_cases.py``                  Writes every run into ``tests/cases/``
``python3 model/gen_cases.py --out DIR RUN``    Writes the named runs into ``DIR``
``make -f bench.mk bench``                      Runs every bench run of ``design.json``
                                                in Verilator and in the simulator, and
                                                prints each run's verdict and time
``make -f bench.mk reset-x``                    Runs the reset X check on the RTL, the
                                                synthesized and the routed netlist
==============================================  ======================================

The generator uses a fixed seed for each run, so it always writes the same files.
It prints each run's size, its share of changed and clamped subpixels and the
largest trunk voltage, which tells you whether a run still exercises what it
should after you change it.

Case files
----------

Each run ``NAME`` has two files in ``tests/cases/``, ``NAME.stim.hex`` and
``NAME.expect.hex``. Both can be read with ``$readmemh``. They hold one 32-bit word
in hex on each line, after two comment lines that start with ``//``. The first
comment line names the command that wrote the file, and the second names the run.

The stimulus file is a list of items. Each item is a command word, with the opcode
in [31:24] and the argument in [23:0], followed by the item's data words.

======  ===============  ==========  ==================================================
Opcode  Item             Argument    Action of the testbench
======  ===============  ==========  ==================================================
0x01    BURST            ``L``       Drives VIN_DE high for ``L`` cycles with the next
                                     ``L`` words on VIN_D ([23:0] of each word)
0x02    GAP              cycles      Holds VIN_DE low for that many cycles
0x03    VSYNC            cycles      Holds VIN_VS high for that many cycles, with
                                     VIN_DE low
0x04    RESET_PIN        core        Pulls RESET_N low for that many CLK_CORE
                         cycles      cycles, and starts the next item in the first
                                     VIN_CLK cycle after the release
0x05    RESET_PIN_CUT    offset      Arms a RESET_N pulse of 20 CLK_CORE cycles that
                                     starts when the next burst has sent that many
                                     words
0x06    STOP_CLOCK       cycles      Stops VIN_CLK for that many periods and pulses
                                     RESET_N for 20 CLK_CORE cycles in the middle
0x07    EXPECT_IRQ       0 or 1      Checks the IRQ level
0x08    WAIT_IDLE        none        Waits until every expected row so far has left
                                     VOUT
0x09    RESET_PIN_AT_LS  core        Waits in blanking until VOUT_LS is high, then
                         cycles      pulls RESET_N low for that many CLK_CORE cycles
                                     from the falling VIN_CLK edge in the middle of
                                     that VOUT_CLK cycle. The next item starts in the
                                     first VIN_CLK cycle after the release
0xFF    END              none        Waits for the remaining rows, then ends the run
======  ===============  ==========  ==================================================

Every stimulus file starts with a GAP of 64 cycles after the power-on reset, and
every EXPECT_IRQ follows at least 64 cycles with VIN_DE low. Two VSYNC items need
an item between them that holds VIN_VS low, such as a GAP of one cycle, because
the testbench would otherwise drive them as one pulse. The model refuses a VSYNC
that follows another at once.

The expected file is a list of rows in the order in which they leave VOUT. Each
row is a command word followed by the 1,024 expected values of VOUT_D in [23:0].
The file ends with the word 0xFF000000.

================  =============================================================
Command word      Meaning
================  =============================================================
0x10000000        A required row
0x10000001        A required row that is the first of its frame (VOUT_FS)
0x11000000        An optional row, which may be missing or cut short by a reset
0x11000001        An optional row that is the first of its frame
================  =============================================================

Runs
----

Every run starts from RESET_N, loads all three code-to-current tables, the
threshold offsets of the rows that it uses and all registers by packet, and checks
every pixel of every row. The tables follow a gamma curve with noise, and the gain
segments, rail and trunk gains and offsets are random within ranges that keep most
outputs off the clamps. Unused payload bits and bits [23:16] of the CRC word carry
random values, which the chip must ignore.

=================  =======  =======  =====================================================
Run                Words    Rows     Covers
=================  =======  =======  =====================================================
workload           32,081   30       Five frames of six random rows at full rate with
                                     minimum blanking. Packets in the front porch change
                                     gain segments and offsets, and packets in the back
                                     porch change the rail and trunk gains of the frame
                                     that follows. IRQ stays low with every flag enabled.
reset_pin          29,211   24       RESET_N 400 words into a row (the previous row is
                                     optional and the cut row is lost), RESET_N with a row
                                     in the first cycle after the release, and RESET_N
                                     with VIN_CLK stopped. After each, IRQ is low, the next
                                     frame passes unchanged because every register is
                                     zero, and the frames after new packets are corrected.
                                     After the first, a frame with only CORRECT_EN set
                                     shows zero gains and the threshold offsets kept
                                     through RESET_N. Then the black level hold part and
                                     the first one-row frame part.
reset_core         37,141   30       CORE_RESET by packet right after a row. The row before
                                     it is optional, two rows after it are ignored, flags
                                     and registers are kept, the next frame has zero trunk
                                     drop and the two frames after it are corrected in
                                     full. Then a second CORE_RESET with a VS that rises
                                     in the pixel domain's last cycle of reset, a row that
                                     must be ignored, and two frames corrected from zero
                                     trunk drop. Then the black level hold part and
                                     PIXEL_RESET with a row on VOUT.
reset_pixel        25,856   23       PIXEL_RESET by packet right after the last row of a
                                     frame, in a packet that also writes CONTROL before it
                                     and IRQ_ENABLE after it. Otherwise as reset_core.
                                     At the end, RESET_N in the VOUT_CLK cycle that sends
                                     VOUT_LS and VOUT_FS of a frame's first row (the row is
                                     optional, and VOUT must be low at the next rising
                                     edge), then a frame passed unchanged with every
                                     register zero. Then CORE_RESET with a row on VOUT.
packets            31,514   25       A row before the first VS (ignored), register packets
                                     in the front porch, in the back porch, between rows
                                     and after a short frame, each checked from the row at
                                     which it takes effect, and table and offset writes
                                     between rows that take effect at once. A row whose
                                     first word is the header code. Each error flag with
                                     only its IRQ_ENABLE bit set and STATUS_CLEAR between:
                                     a bad CRC, 20-word, 3-word and 1,023-word header
                                     bursts, an unknown target, a table, register and
                                     offset index out of range, and 700-word, 5-word and
                                     1,025-word bursts. A last frame shows that no
                                     rejected packet wrote anything. Then the black
                                     level hold part and the one-row frame part.
overrun            8,413    7        A 16-word table packet followed after one cycle with
                                     DE low by another (PACKET_OVERRUN, the first lands
                                     and the second is dropped), and two such packets 32
                                     cycles apart (both land, no flag). Rows then use
                                     codes 0 to 47, which read the written entries. Then
                                     a 2-word red table packet overrun after one cycle by
                                     a 16-word green one, which is dropped, and a frame of
                                     codes 0 to 15. A dropped packet that was checked
                                     would write its stale buffer words to red entries 2
                                     to 15.
extremes           43,218   41       Black, white and clamping rows with the rail gain at
                                     0xFFFF, a table value of 0xFFFF, gain segments that
                                     clamp at 0 and 4,095 and offsets of -128 and +127.
                                     Then two white frames (the second with rows of
                                     estimate 129) of ten rows, a frame of three rows, and
                                     a checked frame of eight rows whose rows 3 to 7 see
                                     no current from the short frame. Then two frames
                                     whose trunk gains sit next to a step of V: the first
                                     has bit 3 clear and puts ``DT * K_trunk`` of a left
                                     row less than ``K_trunk`` under a multiple of 2^32,
                                     so a trunk sum one higher raises V, and the second
                                     has bit 2 set and puts the first row within
                                     ``4 * DT[0]`` over a multiple, so a gain 4 lower
                                     lowers V. The generator prints both gains and the
                                     rows next to a step.
fifo_full          17,518   16       Two frames of eight rows back to back at minimum
                                     blanking, with rows whose codes follow the pixel
                                     position, so that a lost or repeated pixel pair
                                     shows.
bank_invalidate    56,618   53       BANK_INVALIDATE in the front porch (the next frame
                                     has zero trunk drop and the one after it uses that
                                     frame's feeds), an empty frame (the next frame has
                                     zero drop), and CORRECT_EN cleared for one frame and
                                     set again between its rows, so that the whole frame
                                     passes unchanged and the next frame is corrected
                                     with its feeds. Then, with every table entry and
                                     K_trunk at 0xFFFF, a frame of 14 rows, an empty
                                     frame whose two VIN_VS edges are 2 cycles apart, a
                                     frame of 3 rows with zero drop and a frame of 8 rows
                                     corrected from the feeds of those 3. Another empty
                                     frame, with its edges 10 cycles apart, is followed
                                     by 3 rows with zero drop. The generator stops unless
                                     each frame after an empty one differs from the same
                                     rows under the earlier feeds in 1,024 subpixels or
                                     more.
mbist              9,306    8        Sequenced by the testbench. Three MBIST passes, with
                                     RESET_N before the second and third, and SCAN_EN
                                     lowered 1,000 core cycles into the third. After the
                                     first and third passes a row sent before VIN_VS must
                                     be dropped and one sent after it must leave unchanged
                                     with VOUT_FS. Then a pass requested while a row is
                                     200 pixels into VOUT, four passes cut by RESET_N and
                                     a whole pass after them (see MBIST runs). BIST_DONE
                                     must rise exactly 5,133 core cycles after SCAN_EN
                                     rises in every whole pass, BIST_FAIL must stay low
                                     until then, and both must hold until RESET_N. At the
                                     end the run without faults replays its case, which
                                     loads every table, the offsets and the registers
                                     again and checks two corrected frames.
=================  =======  =======  =====================================================

The words column counts the stimulus file. The expected files hold 1,025 words for
each row, and all files together take 5.0 MB.

The bench runs are listed in the bench section of ``design.json``, one entry of
plusargs each, and ``bench.mk`` runs the same list. Two entries add faults to the
``mbist`` run, four SRAMs each, so that every fail flag is seen low in one run and
high in the other.

==================================================  ==========================================
Plusargs                                            Covers
==================================================  ==========================================
``+test=mbist +sram_fault=u_lut_g:u_win1``          Cells stuck at 1 in the green table and
``+sram_fault_zero=u_tot0 +sram_coupling=u_lut_r``  window bank 1, a cell stuck at 0 in row
                                                    totals bank 0 and a coupling fault in the
                                                    red table. Flags 0x33
``+test=mbist +sram_fault=u_lut_b:u_tot1``          The other four SRAMs the same way.
``+sram_fault_zero=u_ofs +sram_coupling=u_win0``    Flags 0xCC
==================================================  ==========================================

During MBIST the bench lets only the expected flags rise on VOUT_D[7:0], and once
SCAN_EN has been low for 256 VIN_CLK cycles it expects VOUT_D low again. The March
C- of "Decoupage-IRC interface" fixes the operation that first reads each fault, and
the flag of that SRAM must rise in core cycle n + 15 (within two cycles) after
SCAN_EN rises, where n is that operation's number.

=========================  ==================  =========
Fault                      First failing read  Operation
=========================  ==================  =========
Bit 5 of word 37 stuck     Element 1 (⇑r0w1)   586
at 1
The same bit stuck at 0    Element 2 (⇑r1w0)   1,610
Coupling, victim word 90   Element 3 (⇓r0w1)   3,402
=========================  ==================  =========

The pass length of 5,133 cycles and the flag delay of 15 cycles are the design's own
figures (5,120 March operations and the controller's waits), since the interface
specification bounds a pass only below 20,000 cycles. A change to the controller's
sequencing must update them.

MBIST runs
~~~~~~~~~~

After its third pass each mbist run goes on as follows. The fault runs leave out
the last step, because their stuck and coupled cells would change the rows.

1. RESET_N, then a row after VIN_VS. Once 200 of its pixels have left on VOUT,
   SCAN_EN rises. The row is expected as an optional row and must end early with
   VOUT_DE low, and the pass must be whole. A fail flag is read only while VOUT_DE
   is low, because the row's pixels are on VOUT_D until then.
2. RESET_N, then four passes, each cut by RESET_N with SCAN_EN falling in the same
   instant and CLK_CORE running. After each cut BIST_DONE and BIST_FAIL must be low.
   The SRAM models stop the run if a macro is accessed in the clock edge before or
   after A_BIST_EN changes.
3. A whole pass, with the pass length and fail flags checked as above, and SCAN_EN
   lowered after it.
4. The case ``mbist``, which loads every table, the offsets of four rows and the
   registers by packet, and checks two corrected frames of four rows and IRQ low
   with every flag enabled.

Each cut lands in a different March element. Its address follows from the March
operation, which trails the cut cycle by about nine cycles.

=========  =========  ===========  ===============================
Cut cycle  Element    Address      Macros accessed
=========  =========  ===========  ===============================
150        ⇕w0        about 140    all eight
1,264      ⇑r0w1      about 370    the five 512-word macros
3,400      ⇓r0w1      about 96     all eight
4,790      ⇕r0        about 173    all eight
=========  =========  ===========  ===============================

Output checks
~~~~~~~~~~~~~

Besides the pixels of each row, the bench checks VOUT once RESET_N has first been
released. A quarter period after each rising VIN_CLK edge VOUT_CLK must be high,
and a quarter period after the falling edge it must be low. The models have no
delays, so every change of VOUT_D, VOUT_DE, VOUT_LS and VOUT_FS must come in the
time step of a rising VOUT_CLK edge. Only RESET_N asserts without a clock, so while
it is low these outputs may fall at any time, and must not rise. A forwarded clock
of the wrong phase, data launched on the falling edge, or a datapath reset or MBIST
request that clears the outputs on a CLK_CORE edge fails the run. reset_core cuts
a row on VOUT with CORE_RESET about 30 pixels in and with PIXEL_RESET about 195
pixels in, reset_pixel the other way round, and the mbist runs cut one with an
MBIST request 200 pixels in.

For RESET_PIN_AT_LS the model places the reset 32 cycles after the last row's final
word, which covers the output latency bound of 20 CLK_CORE plus 8 VIN_CLK cycles. It
refuses the item unless that row ended within those 32 cycles, and marks the row
optional.

Black level hold parts
~~~~~~~~~~~~~~~~~~~~~~

The black level hold of release 1.1 (BLACK_LEVEL, index 0x06) is tested by parts
appended to three runs, because the bench already has the twelve runs that the
sign-off command allows. The model, the case generator and the cases hold it as
ordinary source. Each run sends, word for word, what it sent in release 1.0 up to
its old end, so that release 1.0's expected rows still hold up to that point.

=============  ==============  ===========  ============================================
Run            Words           Rows         Added part
=============  ==============  ===========  ============================================
packets        26,219          20           BLACK_LEVEL alone, accepted between two
               (16,468 in                   rows and taking effect only at the next
               release 1.0)                 frame's first row, also when written just
                                            after VS. Packets that also cover 0x05 or
                                            0x07, or 0x05, 0x07 or 0x46 alone, raise
                                            ADDRESS_ERROR and leave the hold as it
                                            was, both ways. CONTROL, IRQ_ENABLE, the
                                            gains, tables and offsets written with bit
                                            0 opposite to the hold leave it. Code 0
                                            beside codes 1, 2, 3, 15, 16 and 17 in one
                                            pixel and in neighbouring pixels, under
                                            positive and negative offsets and beside
                                            bright pixels. CORRECT_EN at 0 with the
                                            hold at 1 passes every code unchanged.
reset_core     34,040          27           CORE_RESET between a BLACK_LEVEL write and
               (25,776)                     the frame that takes it, and within a
                                            frame with the hold active. The hold is
                                            kept and restarts with the correction at
                                            the next VIN_VS.
reset_pin      26,036          21           RESET_N clears the hold: with only
               (23,959)                     CORRECT_EN set after it, a code of 0 leaves
                                            with the row's positive offset.
=============  ==============  ===========  ============================================

The words and rows are counted to the end of the part. The generator checks each
row that shows the hold against the same row with the hold the other way, and
stops unless at least 64 subpixels differ. A copy of the
model with the hold ignored, taken at once instead of at the next frame, accepting
packets around 0x06, cleared by CORE_RESET or kept by RESET_N fails the run that
tests that rule. Release 1.0's RTL fails packets, reset_core and reset_pin in
their new parts.

One-row frame and reset parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more rules are tested by parts appended to four runs in the same way. A frame
whose only row is followed at once by VIN_VS must still load the active copy from
that row, and a datapath reset must end a row on VOUT at a rising VOUT_CLK edge.

=============  ===========================================================================
Run            Added part
=============  ===========================================================================
packets        Offsets of 0x101010, CORRECT_EN, K_rail 0x3000, K_trunk 0 and random gain
               segments, then a frame of two rows. New gain segments and K_rail 0x5000
               are written in its blanking. The next frame has one row, which starts
               2,144 cycles after the previous row and whose VIN_VS rises in the
               VIN_CLK cycle after its last word, and that row must be corrected with
               the new copy. A frame of two rows follows, and IRQ stays low with every
               flag enabled.
reset_pin      RESET_N, the same registers, then a frame of one row ended by VIN_VS in
               the same way, which must be corrected with them rather than pass
               unchanged. A frame of two rows follows.
reset_core     PIXEL_RESET by a packet sent 200 cycles after a frame's first row, which
               is then about 195 pixels into VOUT. The row is optional, and a frame
               corrected from zero trunk drop follows.
reset_pixel    CORE_RESET in the same way, after the registers are loaded again.
=============  ===========================================================================

The generator checks the row of each one-row frame against the same row under the
copy that a chip which missed the load would use (the previous frame's copy, or
every register zero after RESET_N), and stops unless at least 256 subpixels differ.
In packets 589 subpixels differ, in reset_pin 3,062. The model's unit tests check
both cases as well, and a copy of the model that never loads the active copy fails
them.

One-lane runs
-------------

The chip builds the correction lanes with two lanes (``LANES`` = 2 at the
``correction_lanes`` instance in ``decoupage_core.sv``), and the plan accepts one
lane if the cell count must shrink. With one lane, ``correction_lanes.sv`` uses its
one-lane recursion: it takes the odd pixel of each window word in the cycle after
the even one, steps the rail recursion once a pixel, holds each even corrected
pixel and sends it with the odd one as a pair into the send FIFO. The sign-off
command's bench, coverage and mutant draw read only the chip as built, in which
the parameter switches that code off, and the command's bench may not override a
parameter. So none of them reaches the one-lane code.

``make one-lane`` runs every bench run of ``design.json`` on a copy of the RTL in
``build/one_lane/good``, in Verilator and in the simulator. ``scripts/one_lane_copy.py``
writes the copy and changes one line of it: the lane count of the
``correction_lanes`` instance becomes 1. It stops unless it finds that count, as
``.LANES (2)``, on the line after ``correction_lanes #(`` and on no other line. The
cases and their expected output are those of two lanes, because one lane gives the
same pixels at half the rate, and the bench checks the latency and row rate limits
as before. Every run must pass in each simulator.

``make one-lane-bad`` applies each patch that ``ONE_LANE_BAD`` in ``one_lane.mk``
names to a one-lane copy, builds it in Verilator, and fails unless every run ends in
BENCH FAIL. ``formal/mutants/one_lane_first_half.patch`` inverts the condition that
loads the first pixel of a pair (``correction_lanes.sv``, the ``first_half``
register), so that a pair carries the previous pair's odd pixel in place of its
even one. The two-lane runs cannot show it. ``make ci`` runs both targets.

SRAM models
-----------

The bench, sign-off's bench, its gate simulation and its mutant runs all model the
two SRAM macros with ``tb/sram_256x16_model.sv`` and ``tb/sram_512x64_model.sv``.
The ``[[macro]]`` entries of ``signoff/decoupage_common.toml``, which the sign-off
configuration includes, name them. Each model behaves
as the kit's functional model, with the same port multiplexing, bit mask and
write-through read, and adds three optional faults, each off unless a plusarg names
the instance. ``+sram_fault=NAME`` sticks bit 5 of word 37 at 1,
``+sram_fault_zero=NAME`` sticks the same bit at 0, and ``+sram_coupling=NAME`` makes
a write that takes bit 9 of word 201 from 0 to 1 also set bit 9 of word 90, which only
a descending March element reads in time. Each plusarg takes instance names separated
by colons, a name may stand in only one of them, and the bench rejects an unknown
name. A read of a faulty word returns the fault, and a write-through read returns the
word as written. ``NAME`` is the SRAM wrapper's instance name, which the synthesized
netlist keeps, so the same plusargs work in gate simulation.

Unlike the kit's model, the bench's models stop the run on any access in the clock
edge before or after A_BIST_EN changes, which the SRAM datasheet forbids. The check
starts at the first edge with A_BIST_EN low and no access, so that it never judges
the macro before reset has acted.

=========  ========================  ========
Instance   SRAM                      Flag bit
=========  ========================  ========
u_lut_r    red code-to-current       0
u_lut_g    green code-to-current     1
u_lut_b    blue code-to-current      2
u_win0     row window, bank 0        3
u_win1     row window, bank 1        4
u_tot0     row totals, bank 0        5
u_tot1     row totals, bank 1        6
u_ofs      threshold offsets         7
=========  ========================  ========

The models were compared with the kit's, built with ``FUNCTIONAL``, in a scratch
bench that drives both ports of one instance of each size with 200,000 cycles of
random enables, addresses, data and masks, and switches A_BIST_EN every 2,500 cycles.
Read data matched in every cycle in the simulator, in four states from unknown
memory, and in Verilator. With the fault on, the same bench shows the differences.

Reset X check
-------------

``scripts/check_reset_x.py`` checks that the control outputs leave the unknown
state at RESET_N. It simulates in four states, with no timing checks, the RTL, the
synthesized netlist ``build/synth/decoupage.v`` and the routed netlist
``build/flow/final.v``, with the kit's cell, pad and SRAM models (the pads with the
direction fix of the bench, the SRAMs with ``FUNCTIONAL``) and the bond pad model.
Every register and every input starts unknown. The bench holds RESET_N low for 200
CLK_CORE cycles with both clocks running, releases it, and runs 400 more cycles.
TEST_MODE and SCAN_EN are held at the levels of the ``[[inserted]]`` entry of the
sign-off configuration (both 0). It samples VOUT_DE, VOUT_LS, VOUT_FS, VOUT_CLK,
BIST_DONE, BIST_FAIL and IRQ on every falling CLK_CORE edge from 16 cycles into the
reset and from 16 cycles after the release.

============================================================  ===========================
Command                                                       Result
============================================================  ===========================
``make reset-x``                                              RTL and both netlists
``make reset-x-bad``                                          The bad copy, which must fail
``python3 scripts/check_reset_x.py --skip-routed``            RTL and synthesized netlist
``python3 scripts/check_reset_x.py --skip-rtl --netlist F``   Another netlist as well
============================================================  ===========================

The script prints the value of each output, its unknown samples in reset and after
the release, and ends with ``reset_x: PASS`` or ``reset_x: FAIL`` (exit status 1). It
also fails when a netlist is missing or its run stops before all seven outputs are
reported. It takes the simulator's command line from ``tools/tools.mk`` through the
``reset-x-sim`` target of ``bench.mk``, and writes to ``build/reset_x``.

On all three all seven outputs read unknown before RESET_N and are known in every
sample from then on. VOUT_CLK follows VIN_CLK, and the others are 0.

``make reset-x-bad`` copies the routed netlist with the RESET_B pin of the
``u_core.u_mbist.bist_done`` flip-flop tied to ``1'b1``. BIST_DONE then stays
unknown in all 184 samples in reset and all 384 after the release, and the target
passes only when that output alone is unknown. The IRQ flip-flop is a poor choice
for this, because its input is known once the flags are reset, so it recovers at
the first clock. Because the cells switch in zero time, the check says nothing
about races between clock branches.

Readings of the specification
-----------------------------

Where "Decoupage-IRC interface" leaves a choice open, the model takes the reading
below. A chip that takes another reading fails the runs named.

* A packet with a wrong CRC sets CRC_ERROR alone, even if its address is also
  invalid. No run combines the two.
* The current estimator and the stored feeds do not depend on CORRECT_EN. A frame
  sent with CORRECT_EN at 0 gives the next frame its trunk drop (bank_invalidate).
* BANK_INVALIDATE zeroes the trunk drop of the frame that starts at the next VS
  edge. Sent in the back porch, it leaves the current frame alone. The runs send it
  only in the front porch.
* The active register copy takes the shadow copy at the first word of every burst,
  packets and error bursts included, until the frame's first row is accepted. A row
  ignored before the first VS does not count as accepted.
* Every row after the 768th of a frame is dropped with FORMAT_ERROR, not only the
  769th.
* Writes are pending after a packet that passed its CRC and address checks, and
  only then. A burst that starts one cycle after such a packet always meets
  pending writes. The model refuses gaps of 5 to 31 cycles after a packet, where
  the outcome depends on the design.
* A row takes its code-to-current values when it is received and its threshold
  offsets when it ends. The runs never write a table entry while a row that reads it
  is in flight, so the "old or new" rule is never exercised.
* A word sent in the first VIN_CLK cycle after RESET_N rises may be dropped, because
  the pixel domain leaves reset two of its own cycles later. The runs put a row there,
  before the first VS, so that its loss changes no expected row.
* A feed stored from a white row is 65,344 on the left and 65,216 on the right,
  from the formulas, which fits 16 bits.
* A VS edge that rises while the pixel domain is still in a datapath reset starts
  no frame. The interface document does not say how long that reset lasts. In the
  clock phase of reset_core's second CORE_RESET the pixel domain leaves reset with
  the 11th VIN_CLK edge after the packet's last word, so the generator sends a VS
  after a gap of 11 cycles and marks it as inside the reset, and the model starts no
  frame on it. This is the only expectation of a run that rests on the design's own
  timing. A change to the length of the datapath reset fails reset_core, and the gap
  must then be found again by simulation.

Clock gating checks
-------------------

Release 2.0 has 133 clock gates, listed by unit in "Decoupage-IRC design plan",
section Clock gates. Each gate's enable is the load condition of its registers,
so a correct gate changes no output and the twelve bench runs pass unchanged.
A gate that closes
too often can still pass a run, because a missed load may not reach VOUT before
the run ends, so the gates have checks of their own in ``gating.mk``.

The checks are modules bound into the RTL by make targets, as the assumption
checks are, and not part of the testbench. The sign-off command's bench check
rejects a bench that binds into the design, so bound checks in the bench would
fail every sign-off run and every landing.

=========================  ===========================================================
Command                    Result
=========================  ===========================================================
``make gating-checks``     Runs the twelve bench runs in Verilator and in the
                           simulator with the checkers bound in, and fails unless
                           every run passes, shows every checker armed and logs no
                           gating error
``make gating-bad``        Ties one gate's enable low in a copy of the RTL for each
                           gated unit, and fails unless the checkers stop the run
``make gating-proofs``     Proves each gated unit equal to its release 1.1 version,
                           and fails unless every unit passes and a broken copy fails
``make gating-report``     Lists each gate of a sign-off run with its registers,
                           open fraction and saved power, and fails on a missing
                           gate or one that never closes
=========================  ===========================================================

Checkers in the bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The checkers are in ``formal/gating_*.sv``, one file for each gated unit (the
configuration unit, the MBIST controller, both FIFOs, the current estimator, the
trunk engine and the lanes). Each bind line arms its checker in every instance of
its target module, or in the one instance that a hierarchical target names.
``make gating-checks`` first elaborates the design with Yosys and counts the
checkers that the bind lines give, so the count follows the files and the design.
A bind line of another form, or one whose target the design lacks, fails the
count. Every run log must then show ``gating checks: armed in`` once for each of
them, and any other line that starts with ``gating checks:`` is an error.

For each gate the checkers assert two things.

* After a clock edge that found the gate closed (enable and test enable low), no
  register behind the gate has changed.
* The load condition of release 1.1, under which the registers loaded on the free
  clock, never comes while the gate is closed.

The configuration unit's checker keeps its own copies of the gated registers,
loaded on the free clock under release 1.1's enables, and compares them with the
RTL's after every edge, which covers both rules at once. Its active copy loads
when the frame's first row ends, by that row's own number. The FIFO checker also
fails when an entry's gate is open without a push to that entry, because an open
entry loads in every cycle and would overwrite a word that the reader has still
to take. The FIFO and MBIST checkers print the open fraction of their gates after
the verdict when a run is given ``+gating_records``.

Broken gates
~~~~~~~~~~~~

``make gating-bad`` writes each copy with ``formal/prove_gating.py --break``,
builds the bench in Verilator with the checkers bound in, and runs the one bench
run named for it. The run must log a gating error.

=========  ============================  ===================  ========
Unit       File                          Gate tied low        Run
=========  ============================  ===================  ========
config     ``rtl/config_unit.sv``        ``u_active_gate``    workload
mbist      ``rtl/mbist_controller.sv``   ``u_march_gate``     mbist
fifo       ``rtl/async_fifo.sv``         ``u_entry_gate``     workload
estimator  ``rtl/current_estimator.sv``  ``u_stage_b_gate``   workload
trunk      ``rtl/trunk_engine.sv``       ``u_walk_gate``      workload
lanes      ``rtl/correction_lane.sv``    ``u_stage_d_gate``   workload
=========  ============================  ===================  ========

Proofs against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/prove_gating.py`` proves each gated unit equal to the same unit at commit
038542b, which is release 1.1's RTL with only the configuration unit gated, in the
order config, mbist, fifo, estimator, trunk and lanes. Run ``python3
formal/prove_gating.py UNIT`` for one unit. It takes release 1.1's files with
``git show``, except the configuration unit, the MBIST port and the panel
transmitter, which it takes from commit 757af1e once it has checked that nothing
else changed in them since 038542b. That commit changed them for release 2.1's
port repairs, none of which is a gate. Release 1.1's trunk engine gets release
2.2's repair of its frame switch, the one line that sets ``frame_invalid``, which
must stand in that copy exactly once. It renames their modules, and builds both copies with their memories
mapped to registers and their SRAM macros cut. ``formal/ungate.py`` turns every
clock gate into a register enable, which is how the gate acts once its latch holds
the enable from the clock's low phase. The internal scan enable is tied low in
both copies, so the proof covers the functional mode. Inputs of the gated copy
that release 1.1 lacks must be tied, and the script stops on any other. The miter
runs in SymbiYosys at depth 8 with a limit of 900 s, and only a pass counts.

Outputs and macro pins are compared in every cycle, and registers of the same
name in both copies are compared as well, so that induction needs no invariant of
its own. Where the gated copy keeps an old value that release 1.1 replaced with a
value nothing reads, the comparison is qualified by the valid bit that says when
the value is read.

=========  =================================================================
Unit       Held or qualified
=========  =================================================================
config     Nothing
mbist      The bus's write bit only with an access, because it now stays
           low from reset to the first request
fifo       Nothing
estimator  Each pixel stage's registers only with that stage's valid bit
trunk      The row total words only in the remainder steps, which alone read
           them
lanes      Each lane stage's registers with their slot's valid bit, the
           window capture words with the read of their bank, the window write
           data with a write, the offset port's address and data with their
           enables, the offset words while a row is in the lanes and no offset
           read is under way, the pair written to the send FIFO with its
           write, and the macro inputs with a write or an access
=========  =================================================================

The lanes are proved with every multiplier of two variable operands cut out of
both copies. Each product becomes a free input, equal in both copies whenever
their operands are, which holds for any multiplier. The offset SRAM's read data
may change only after a read, as the macro holds it, and the BIST port is
assumed to be selected only with the datapath in reset, as the MBIST controller
ensures. Registers that only one copy has are left out and counted in the log,
and the pair buffer and window words, which release 1.1 held in arrays, are
paired with their slices.

``make gating-proofs`` also ties the configuration unit's ``u_active_gate``
enable low in a copy and proves it, which must end in ``prove: config FAIL, sby
status FAIL``. A failing proof names the comparisons that differ. The results on
release 2.0's RTL are in the release record.

Gating report
~~~~~~~~~~~~~

``make gating-report`` runs as an own check of ``make signoff``, on the sign-off
run in ``build/signoff/decoupage`` and the final netlist ``build/flow/final.v``
(``GATING_RUN`` and ``GATING_NETLIST`` name others). The gates that must exist
are every ``clock_gate`` instance of the RTL under ``u_core``, from the same
elaboration as the checker count. ``scripts/gating_report.py`` follows each gate's
output through clock buffers to the registers it clocks, and reads the toggle
rates and power of the run's own workload.

==========  =================================================================
Column      Meaning
==========  =================================================================
registers   Registers clocked by the gate
unmatched   Those without an entry in release 1.2's table
open        Toggle rate of the gate's output pin over that of its clock pin
before_w    Power of those registers in release 1.2, from
            ``runs/power_1_2_registers.csv``, matched by register name
now_w       Power of those registers in this run
buffers_w   Power of the clock buffers below the gate
saved_w     before_w less now_w
==========  =================================================================

The report fails when a listed gate is missing from the layout, clocks no
register, clocks anything but registers, buffers and lockup latches, lacks an
activity or power figure, or is open in 99.9% of the clock's edges or more. The
target then runs the report again with a gate list that holds one gate more,
``u_core.u_missing_gate.u_cell``, which must fail as missing from the layout.
Release 2.0's figures are in the README's table and the release record.

Mutant draws and copies
-----------------------

The sign-off command draws its mutants from the RTL's own text, and ``--seed N``
gives another draw. ``make mutant-draws`` runs the command's mutant check with its
own draw and with seeds 2 to 8 on the RTL of the tree, four at a time, and
``scripts/mutant_draws.py`` lists each draw's figures and every survivor in
``build/mutant_draws/survivors.csv``. It stays out of CI, and it fails while any
draw misses the command's bars. The draws of the run record were made on release
1.0's and release 1.1's RTL, eight of each (about 25 minutes for the sixteen).
On release 2.0's gated RTL five of the eight draws meet both bars, and the own
draw and draws 2 and 3 miss the bar over all modules (``runs/mutant_draws.rst``).

A new check is seen to fail on the fault that it targets. Each such fault is written
back as a small source patch in ``formal/mutants`` (a survivor of a draw, or a fault
in a bench model), and the tables in ``formal/kills`` name the runs that must fail
on it. ``make mutant-kills`` applies each patch to a copy of the tree's RTL, bench,
model and cases, builds the bench in Verilator and fails unless every named run
fails. It takes every row of the tables that is marked for release 1.1 (all of
them unless a ``releases`` column says otherwise), because release 1.1's function
is the main line's. ``formal/survivor_answers.csv`` gives the answer to
each survivor of the draws (a test with its patch, a proof, or open with the
reason), and ``scripts/mutant_table.py`` writes the table of the run record from it.

=========================================  =========================================  ==========================
Part or check                              Catches                                    Patches
=========================================  =========================================  ==========================
MBIST pass length of 5,133 cycles          A March element skipped, run ascending or  ``mbist_down``,
                                           started at the wrong address, a wrong      ``mbist_next_start``,
                                           settle count                               ``mbist_settle_count``
Rows after an MBIST pass                   A controller that stays busy after DONE    ``mbist_busy``
Faults in all eight SRAMs, three kinds     A port or controller that writes or        ``mbist_pattern_*``,
                                           expects the wrong pattern, compares        ``mbist_compare_totals0``,
                                           nothing, writes on reads or loses a flag   ``mbist_write_window1``,
                                                                                      ``mbist_flag_sync7``
Cycle of each fail flag                    A table tested in the upper half of the    ``mbist_range_red``,
                                           pass, or not at all                        ``mbist_range_green``
A_BIST_EN check in the SRAM models         A port that accesses its macro as the      ``mbist_access_red``
                                           BIST port is switched
VOUT_CLK phase and launch check            The pixel clock inverted into the pixel    ``reset_pixel_clock_phase``
                                           domain
RESET_N at a line start (reset_pixel)      A line-start flag that keeps its value     ``reset_tx_ls_reset``
                                           through RESET_N
Short packet overrun by a long one         An overrun packet that is still checked    ``data_config_192``
(overrun)                                  and written
Trunk gains beside a step of V             A stuck bit of the trunk gain, the         ``data_config_394``,
(extremes)                                 adder's carry stuck, a wrong frame total   ``data_config_456``,
                                           start                                      ``data_trunk_93``,
                                                                                      ``data_trunk_241``
=========================================  =========================================  ==========================

The patches stand at release 2.0's lines. ``scripts/mutant_kills.py`` applies each
one with no fuzz and fails a patch that applies only at an offset, so a patch
whose context moves fails the target instead of making another fault. On release
2.0's RTL all 21 copies were caught, in 264 s on three cores
(``runs/mutant_proofs_2_0.rst``).

Mutant proofs
-------------

A mutant that no input reaches is shown by a proof rather than a run.
``formal/prove.py`` writes a copy of the RTL with the mutant, builds the mutant's unit
from the original and from the copy, and proves the two equal with SymbiYosys (k-induction
with Yices, depth 8, at most 600 s). ``formal/mutate.py`` holds each mutant as an edit of
the line that the sign-off command names, and refuses to apply it if that line has
changed.

The unit is cut at its SRAM macros. Each macro output becomes one input shared by both
copies, and each macro input becomes an output that must be equal. Both copies start
from zero in every register, and every register other than the mutated one is compared
as well. Where the mutated register may hold another value while the design does not
read it, a small view bound into both copies compares it only in the cycles that read
it (``formal/trunk_product_view.sv``). The reset is sampled on clock edges, as the two
flops of each reset synchronizer ensure.

========================================  ==================================================
Command                                   Result
========================================  ==================================================
``make mutant-proofs``                    Runs every proof in ``MUTANT_PROOFS`` and fails if
                                          any proof fails, ends undecided or cannot run
``python3 formal/prove.py NAME``          One proof, with its files in ``build/formal/NAME``
``python3 formal/mutate.py MUTANT DIR``   Writes a copy of ``rtl/`` with one mutant into
                                          ``DIR``
========================================  ==================================================

=========================  ========================================  ========  ======
Proof                      Mutant                                    Result    Time
=========================  ========================================  ========  ======
``trunk_331``              ``trunk_engine.sv:331``, product bit 24   Proved    36 s
                           stuck at 1 after the right side
``trunk_288``              ``trunk_engine.sv:288``, ``restart``      Proved    24 s
                           never reset
``trunk_301``              ``trunk_engine.sv:301``, ``gain_shift``   Proved    31 s
                           never reset
``estimator_189``          ``current_estimator.sv:189``,             Proved    < 1 s
                           ``d_first`` never reset
``panel_52``               ``panel_tx.sv:52``, bit 2 of              Proved    < 1 s
                           ``pair_count`` inverted in every cycle
                           without a row start
``mbist_140``              ``mbist_controller.sv:140``,              Proved    < 1 s
                           ``pass_done`` stuck at 0 in the address
``mbist_75``               ``mbist_port.sv:75``, ``read_issued``     Proved    < 1 s
                           never reset
``mbist_50``               ``mbist_port.sv:50``, the BIST read       Proved    < 1 s
                           enable of the offsets port stuck at 1
``mbist_63``               ``mbist_port.sv:63``, ``~mbist_write``    Proved    < 1 s
                           stuck at 1 in that read enable
``config_235``             ``config_unit.sv:235``, the offset        Proved    47 s
                           term of ``issue_free`` stuck at 1
``config_252``             ``config_unit.sv:252``, bit 9 of          Proved    29 s
                           ``write_index`` cleared while a write
                           waits
``config_209``             ``config_unit.sv:209``,                   Proved    55 s
                           ``decide_crc_match`` never reset
``config_245``             ``config_unit.sv:245``,                   Proved    26 s
                           ``packet_accepted`` stuck at 1 as the
                           condition of ``write_target``
``lanes_150``              ``correction_lanes.sv:150``, bit 4 of     Proved    3 s
                           the held request's right trunk value
                           inverted
``lanes_154``              ``correction_lanes.sv:154``, bit 5 of     Proved    3 s
                           ``pending_right`` stuck at 0
``lanes_162``              ``correction_lanes.sv:162``, the held     Proved    3 s
                           request's condition stuck at 0 for
                           ``pending_feed``
``lanes_162_right``        The same condition stuck at 1 for         Proved    4 s
                           ``pending_right``
``lanes_162_inverted``     The same condition inverted for           Proved    4 s
                           ``pending_right``
``address_trunk_147``      ``trunk_engine.sv:147``, bit 1 of the     Proved    101 s
                           row-total address inverted
``lane_74``                ``correction_lane.sv:74``, bit 21 of the  Proved    < 1 s
                           rail sum stuck at 1 (a SAT check of the
                           line's expression, bits 43 to 24)
``trunk_331_condition``    ``trunk_engine.sv:331``,                  Fails     3 s
                           ``multiply_right`` stuck at 1 as the
                           condition, which the bench catches
``config_252_issue``       Bit 9 of ``write_index`` cleared at       Fails     42 s
                           every write, which changes offset rows
``lanes_150_live``         Bit 4 of the trunk value inverted when    Fails     9 s
                           no request is held
=========================  ========================================  ========  ======

The table names each mutant by its line in release 1.0's RTL, and the times are
those of one run on commit 9ad1bbc. ``formal/mutate.py`` now holds every entry at
its line in release 2.0's gated RTL, and ``formal/prove.py`` turns the clock gates
of a gated unit into register enables before it builds the miter, with the test
enable a free input of both copies. On release 2.0's RTL every proof passed, the
classifier lemmas and ``lane_74`` included, in 740 s. Four entries changed meaning
where a gate took the place of a load condition (``trunk_147``, ``trunk_301``,
``lanes_162_right`` and ``lanes_162_inverted``). ``runs/mutant_proofs_2_0.rst``
gives their 2.0 lines and results.

The survivors of sign-off's draw on release 2.0 that lie in the new gating logic
are proved by ``make survivor-proofs`` (``survivors.mk``,
``formal/survivor_proofs.py``), each with a bad twin that must fail, and the two
guarantees that those proofs add (the receive FIFO never full, the offset macro's
read data held between reads) are checked in all twelve bench runs of both
simulators by ``make survivor-assumptions``. ``make survivor-assumptions-bad``
breaks each of them (``runs/gating_survivors.rst``). Every survivor of the
command's own draw on release 2.0 is then proved under guarantees that every
bench run checks, which the command itself does not read.

Where the mutated register may differ in cycles that nothing reads, a view file
compares it only where it is read (``formal/gain_shift_view.sv``,
``formal/pair_count_view.sv``, ``formal/mbist_controller_view.sv``). The MBIST port
proofs drive the port's bus as the controller does (an access only while the BIST
port is selected, a compare only with an access) and model the macro's read register
over a stored word that both copies share (``formal/mbist_port_view.sv``). Each of
these proofs was also seen to fail on a deliberately wrong copy. ``lane_74`` copies
line 122 of release 2.0's ``correction_lane.sv`` into ``formal/lane_drop_top.sv``,
and the target fails unless that line still reads the same.

The proof ``trunk_331_condition`` shows that the target fails. Run with
``make mutant-proofs MUTANT_PROOFS=trunk_331_condition``, it ends with an induction
counterexample and status UNKNOWN, which fails the target. With
``python3 formal/prove.py trunk_331_condition --depth 30`` it finds a real
counterexample at 30 steps in about 3 minutes. ``config_252_issue`` and
``lanes_150_live`` are the wrong copies of the proofs below, and both fail.

Proofs under the chip's guarantees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ten of the proofs hold only for the inputs that the rest of the chip gives their
unit. A row that waits for the lanes, or an offset write that meets the lanes' read
of the offsets, changes the output of these mutants, and only timing that breaks the
minimum blanking makes either. A view file states what the chip guarantees as
assumptions at the unit's ports, and proves the invariants that follow as
assertions. The assumptions are not proved. ``make assumption-runs`` checks every
one of them in all twelve bench runs of the tree's RTL, in Verilator and in the
simulator, with the checks of ``formal/assumption_checks.sv`` bound into the RTL.
The bench itself is unchanged, so the sign-off command does not run these checks.

* ``config_235``, ``config_252``, ``config_209`` and ``config_245`` read the
  classifier and the configuration unit (``formal/config_path.sv``) with
  ``formal/config_write_view.sv``. They assume that every offset write is taken at
  once, that receive FIFO entries come in burst order, that the datapath is reset
  with the power-on reset and that the clock gates' test enable is low.
* ``lanes_150``, ``lanes_154``, ``lanes_162``, ``lanes_162_right`` and
  ``lanes_162_inverted`` read the correction lanes with
  ``formal/lanes_idle_view.sv``, which assumes that a row is announced only to idle
  lanes.
* ``address_trunk_147`` reads the trunk engine with its banks modelled
  (``formal/trunk_bank_model.sv``) and the MBIST controller
  (``formal/trunk_address_top.sv``). It assumes that RESET_N is not asserted in the
  March and that TEST_MODE is low, and it drives the MBIST bus from the controller
  and holds the datapath in reset for the pass, as the core does.

The configuration proofs take the classifier along, so that packets arrive as
bursts, and prove sixteen invariants about packet checking and the write index. The
unit's clock gates become register enables for the proof (``formal/ungate.py``),
because the latch of each gate holds the enable from the low phase of the clock.

The lanes proofs multiply, which the solver cannot unroll in time, so they run in
two steps. A lemma proves, on the RTL and on the mutant copy, that ``pending_valid``
stays low while the view's assumption holds. The register is then tied low in both
copies, and Yosys's equivalence passes prove the copies equal with every register
matched by name.

``formal/prove_address.py`` proves ``trunk_engine.sv:147``, which stores and reads
every row of both row-total banks at another word, while MBIST keeps to the macros'
own address pins. It replaces both bank macros in each copy with a model that keeps
the words at a free constant address and at its partner with bit 1 inverted. A read
of any other word returns a free value that both copies share. The miter compares
the ports, every register but ``total_address``, the macros' read registers and each
functional access in the RTL's address order. The model is sound, because any run
in which the copies differ has a first pair of reads that return different words,
and tracking that read's address makes the read registers or the access views
differ. ``python3 formal/prove_address.py --mutant trunk_147_writes`` (bit 1
inverted for the written bank only), ``--flip 0`` (a wrong address relation) and
``--unchecked`` (the checks of the tracked pair left out) all fail.

The classifier mutant ``stream_classifier.sv:49`` is proved by
``formal/prove_classifier.py`` in five lemmas, ``stream``, ``config``, ``tables``,
``estimator`` and ``window``, run by ``make mutant-proofs`` in that order. Each
lemma assumes only the ones before it, and all five pass at depth 4 in about three
minutes. The miter holds the classifier, configuration unit and current estimator
twice. It compares every register that the mutant cannot reach and relates the
others by flags that last from an extra word to the next first word. Each table
is cut to one tracked word at a free address, which must agree whenever both
copies read it, so the mutant's delayed table writes are seen to land before any
read. A row window word is compared when row_ready names its bank. The proof
assumes the FIFO framing, a gap of at least 33 core cycles after a VS marker
(the minimum blanking gives 47), at most one VS marker per 2.95 cycles, no reset
or MBIST within that gap after a table packet, MBIST only with the datapath in
reset, and a datapath reset that cuts a burst only with RESET_N (A0 to A8 in
``formal/classifier_assumptions.sv``). The window view also rests on the lanes'
idle time before a row, as the lanes proofs do. With ``--bad NAME`` the proof
fails on a mutant that also marks the extra word as a first word, and with each
assumption dropped.

The quiet gap after a table packet (A6) covers the cycles in which the packet's
writes can still be pending, and the mutant delays them by one cycle for each VS
marker. Only RESET_N and an MBIST request can come in that gap, because any other
reset is an action bit of a later packet, and the minimum blanking starts that
packet after the gap. The interface specification leaves a table undefined when
RESET_N meets a packet's pending writes to it (Requests that meet), and MBIST
leaves every table without data, so the mutant differs only in contents that the
specification leaves free. No bench run asserts RESET_N or requests MBIST during pending table
writes.

The miter assumes the flags of ``formal/classifier_assumptions.sv`` one by one,
and ``make assumption-runs`` binds the same module into the core, so the bench
runs check the assumptions exactly as the proof states them. Each run logs every
gap with a VS marker, every burst that a reset cuts, every MBIST pass and the
lanes' idle time before every row request. The run of commit fcde1ea, on release
1.0's RTL and on release 1.1's, gave these figures, the same for both releases
and both simulators apart from the gap count:

=====================================================  ==============  ==========
Record, over the twelve runs                           Least or count  Assumed
=====================================================  ==============  ==========
Gap from a burst's last word to the next first word    96 cycles       33 cycles
with a VS marker between them                          (57 gaps, 67
                                                       in 1.1)
Such gaps after a table packet                         2               no reset
Bursts cut by a reset                                  1, by RESET_N   RESET_N
MBIST passes                                           9               in reset
Lanes idle before a row request                        97 cycles       idle
=====================================================  ==============  ==========

The bench's own gaps with a VS marker are longer than the specification's
minimum, so the runs check A4 with a margin that legal timing can shrink to
about 47 cycles. That minimum is derived from the blanking table, not run.

====================================  ==============================================
Command                               Result
====================================  ==============================================
``make assumption-runs``              Runs the twelve bench runs in Verilator and
                                      in the simulator, with the seven checks below, and
                                      fails unless every run passes with all
                                      seven armed. It prints the records above
``make assumption-bad``               Runs a copy of the RTL that breaks each
                                      assumption, and fails unless its check stops
                                      the run. It also runs
                                      ``formal/classifier_assumptions_tb.sv`` in
                                      Verilator and in the simulator, which must
                                      see each of twelve bad sequences lower its
                                      own flag of A0 to A8 and a legal sequence
                                      lower none
====================================  ==============================================

=================================  ==================================================  ===================
Check                              Stops the run when                                  Broken by
=================================  ==================================================  ===================
``lanes_idle_check``               a row is announced while the lanes are busy or      ``assume_lanes``
                                   hold a request
``offset_write_check``             an offset write waits for the lanes                 ``assume_offset``
``stream_order_check``             a word entry's first flag does not follow the end   ``assume_order``
                                   of the previous burst
``reset_order_check``              the core datapath is out of reset while the         ``assume_reset``
                                   power-on reset holds
``test_mode_check``                TEST_MODE is high                                   ``assume_test``
``march_reset_check``              the power-on reset falls in the March               ``assume_march``
``classifier_assumption_check``    any flag of A0 to A8 is low at a core clock edge    ``assume_marker``
                                                                                       and the flag
                                                                                       testbench
=================================  ==================================================  ===================

The copies that break an assumption are entries of ``formal/mutate.py``. They are
bad inputs for the checks, not mutants of the sign-off command's draws. Like the
mutants, they name lines of the RTL, and ``make assumption-bad`` sees every check
stop its run.

The mbist runs pull RESET_N in the March on purpose, because "Decoupage-IRC
interface" allows RESET_N at any time. ``march_reset_check`` therefore stops all
three, so ``make assumption-runs`` and ``make survivor-assumptions`` fail, and the
proof of ``trunk_engine.sv:147`` (below) rests on an assumption that the runs break.
For the same reason the bad copy ``assume_march`` no longer shows that the check
sees a reset that only the copy makes.

Limits
------

The sign-off command's own draw left four of 30 mutants and five of 20 in control
logic alive in release 1.0. The table gives what answers each of them now. A mutant
marked as argued has no test and no proof. A proof under assumptions holds where the
chip keeps them, which ``make assumption-runs`` checks in every bench run but which
no proof covers for every legal input. Its reason is read from the RTL and from
the timing below, and it stays open. The file and line of each mutant are those of
release 1.0's RTL. The survivors of seven more draws on releases 1.0 and 1.1,
with the answer to each, are in the run record of the mutant draws.

==================================================  ====================================
Mutant                                              Answer
==================================================  ====================================
``config_unit.sv:302``, the datapath reset held     Caught by reset_core. The pixel
two cycles rather than three after a reset          domain leaves reset one VIN_CLK
action bit                                          cycle sooner, takes the VS of the
                                                    run's second CORE_RESET and corrects
                                                    the row after it
``trunk_engine.sv:331``, bit 24 of the product      Proved equal by proof ``trunk_331``
stuck at 1 after the right side's multiply          of ``make mutant-proofs``. The bit
                                                    changes only while the multiplier is
                                                    idle, and the next restart or left
                                                    result clears the product
``trunk_engine.sv:288``, ``restart`` never reset    Proved equal by proof ``trunk_288``
                                                    of ``make mutant-proofs``. While the
                                                    reset holds, the flop takes 0 from
                                                    the reset registers at the first
                                                    clock edge
``trunk_engine.sv:147``, bit 1 of the row-total     Proved equal by ``address_trunk_147``
address inverted                                    of ``make mutant-proofs``, with a
                                                    model of both banks, under the
                                                    assumptions that RESET_N stays high
                                                    in the March and TEST_MODE is low.
                                                    The bit is inverted for every write
                                                    and read of both banks, so the feeds
                                                    are stored in another order and read
                                                    back unchanged
``mbist_port.sv:41``, address bit 8 inverted in     Caught by the first fault run. The
the range of the red table                          red table then takes part in the
                                                    upper half of the pass, and its
                                                    coupling fault raises the flag in
                                                    cycle 2,904 instead of 3,415 to 3,419
``correction_lanes.sv:150``, the trunk value of a   Proved equal by ``lanes_150``, under
pending row                                         the assumption that no row waits for
                                                    the lanes
``config_unit.sv:235``, offset write ready stuck    Proved equal by ``config_235``, under
at 1                                                the assumption that no offset write
                                                    waits. An offset write meets the
                                                    offset read of a row start only if
                                                    that row waits for the lanes
``config_unit.sv:252``, index bit 9 stuck at 0      Proved equal by ``config_252``, under
while a write waits                                 the same assumptions. The bit is lost
                                                    only while a write waits, and table
                                                    indices never use it
``stream_classifier.sv:49``, the word flag of a     Proved equal by the five lemmas of
FIFO entry stuck at 1                               ``formal/prove_classifier.py``, under
                                                    assumptions A0 to A8, which every
                                                    assumption run checks. An entry
                                                    without a
                                                    word carries a VS marker between
                                                    bursts, and taken as a word it
                                                    changes only state that the next
                                                    burst's first word restarts
==================================================  ====================================

The assumptions of the lanes and offset proofs rest on a margin that is measured,
not proved. The lanes' check in ``make assumption-runs`` logs how long the lanes
have been idle, with every stage that reads row constants empty, when each row
request comes. The nine case runs at 80 MHz with minimum blanking give 97 core
cycles at least in releases 1.0 and 1.1 and both simulators, and no row is ever
pending.
An earlier count in a scratch build gave 102 cycles, because it started when the
lanes issued a row's last word, five stages sooner. A proof would have to follow
both clock domains through the output FIFO for a whole row, and none was written.

``make lanes-margin`` runs workload and extremes, whose rows follow each other at
the minimum blanking, with CLK_CORE slowed step by step to VIN_CLK's own period.
The margin stays close to 800 ns, about 64 VIN_CLK cycles, because the output
drains each row at the pixel rate and the next row cannot come sooner than 1,056
VIN_CLK cycles after the last. A slower core clock costs only its share of the
pipeline latency. The run of commit 00adcac, on release 1.0's RTL, gave:

==========  ================  ===========
CLK_CORE    Least idle time   In time
==========  ================  ===========
8.474 ns    97 cycles         822 ns
9.5 ns      85 cycles         808 ns
10.5 ns     75 cycles         788 ns
11.5 ns     67 cycles         770 ns
12.5 ns     61 cycles         762 ns
==========  ================  ===========

Both runs give the same figures at every period. At 13.5 ns, slower than VIN_CLK,
the receive FIFO overflows first and the target fails, as it must. The closest offset write after an offset read came 60 core cycles
later (extremes). An offset packet cannot end sooner than 36 VIN_CLK cycles after a
row's last word, about 53 core cycles, while the offsets are read within 7 core cycles
of that word reaching the core. The lines of the pending path are the ones that
coverage reports as never reached.

No burst is dropped in part because the core domain always leaves a reset less than
one VIN_CLK period after the pixel domain. Its synchronizer releases after two core
cycles of 8.474 ns, the pixel domain's after two VIN_CLK cycles of at least 12.5 ns,
so the receive FIFO is ready for the first word after the release. The FIFO never
fills, because the classifier takes an entry in every core cycle.

The trunk-drop mutants were also run against a scratch case of two frames of 40
heavy rows, with the trunk voltage up to 689 and threshold offsets written to rows
512 to 527 and 600 to 615, and they still passed.

A frame of 769 rows needs about 788,000 stimulus words, more than ten times the
size that a run may have, so no run sends a 769th row. The unit tests check it in
the model only.

In frames of a few rows the trunk voltage stays small, at most 54 in extremes and
below 15 in the other runs. A wrong trunk voltage still changes many output codes
through rounding, but the clamp of ``V[r]`` at 65,535 and the full range of the
trunk sums are checked only by the unit tests.
