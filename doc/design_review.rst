Design review
=============

Before any design work, the plan was given with the requirements alone to reviewers
who had no part in it. They worked concrete cases through it, recomputed its budgets
and reported only faults that they could show with a failing case. Rows R1 to R10 are
their findings. Rows S1 and S2 come from a second reading of the plan, and rows C1 to C4 from a
reading of the signed-off layout before its release. The plan and
"Decoupage-IRC interface" were fixed before the RTL was written, and "Decoupage-IRC
design plan" is the fixed version.

In the last column, lower-case run names (workload, reset_pin and so on) are runs of
the top-level testbench. Sign-off checks are named by the sign-off command's check
names, and the floorplan check is the script in CI that holds the placed design to the
floorplan and scan targets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Packets were told apart from rows by the line count and VS. A packet after a
       short frame was taken for a short line and dropped. A packet in the back porch
       became row 0 and shifted every row of the frame. A packet in the front porch
       fell under both the 769th-row rule and the packet rule.
     - High
     - A burst is classified when it ends. Exactly 1,024 words is a row, at most 768
       in a frame, and a header burst of 4 to 19 words is a packet. Anything else is
       an error. Packets are accepted anywhere outside a row, and the active
       registers load at the next frame's first row.
     - packets sends packets in the front porch, in the back porch and after a short
       frame, and checks the row from which each takes effect. It also sends a 769th
       row and a 700-word burst and checks FORMAT_ERROR through IRQ.
   * - R2
     - The row-total word kept 16 bits a feed, but a white row feeds about 130,600
       estimate steps from each side. A uniform grey of estimate 129 (66,048 steps)
       wrapped to 512, so the next frame saw almost no trunk drop.
     - High
     - Each feed is stored in units of two estimate steps, at most 65,344, which
       fits 16 bits. The scaling is part of the specified arithmetic.
     - extremes corrects an all-white frame and then a checked frame, and compares
       every pixel with the reference model.
   * - R3
     - The self-clearing reset bits sat in a double-buffered register and were
       reloaded from the shadow copy at every frame. One write reset the core every
       frame, and VOUT never carried a row. A write-one-to-clear status bit had the
       same fault.
     - High
     - Action bits (the two datapath resets, the status clear and the bank
       invalidate) bypass the double buffer and act once, when their packet is
       accepted.
     - reset_core writes CORE_RESET once and checks that the second frame after it
       is corrected in full. bank_invalidate does the same for BANK_INVALIDATE.
   * - R4
     - A reset of one clock domain reset only its own side of each FIFO. With the
       write pointer at 13 and the read pointer at 11, a reset of the reader let the
       writer go on pushing, and the released reader saw 15 words, 7 of them stale.
       The send FIFO had the mirror fault and put garbage on VOUT with DE high.
     - High
     - Both domains' datapath resets come from one datapath_reset_n and assert
       together. Each FIFO side clears its own pointers, storage and synchronizers
       and is released by its own reset synchronizer, and write_reader_ready, reset
       by both, keeps the writer from pushing until the reader is out of reset.
     - reset_core and reset_pixel reset both domains in mid-row, send a word in the
       first cycle after the release, and check that no stale or repeated pixel
       reaches VOUT and that correction restarts at the next VS. reset_pin does the
       same with RESET_N. The crossings check covers the reset synchronizers.
   * - R5
     - After a 600-row frame the trunk engine walked all 768 rows of a bank whose
       rows 600 to 767 still held totals from two frames earlier. Rows of the next
       frame saw current that did not exist, or a drop of the wrong sign.
     - Medium
     - The engine keeps the previous frame's row count and takes rows beyond it as
       zero current.
     - extremes sends a white full frame, then a short frame, then a checked frame,
       and compares it with the reference model.
   * - R6
     - The send FIFO held single pixels while the lanes wrote two a cycle, so its
       write pointer stepped by two and its Gray code changed two bits at once. A
       synchronizer could sample a pointer that never existed and release a stale
       entry.
     - Medium-high
     - Each send FIFO entry is one pixel pair, so the pointer moves by one for each
       write.
     - crossings checks that every crossing has a listed scheme and its structure.
       fifo_full runs at the full pixel rate with the send FIFO kept full.
   * - R7
     - The VOUT window assumed equal pad delays for clock and data. Into 10 pF at
       the fast corner a falling data bit takes 1.49 ns and the rising clock 1.81 ns,
       so with 5% on-chip variation a delay sized for 1.05 ns left the panel's 1.0 ns
       hold about 0.5 ns short.
     - Medium-high
     - The data side gets at least 1.5 ns of delay at the fast corner, about 3.5 ns
       at the slow one. The worst setup case is then 4.6 ns against 7.1 ns.
     - slack times output setup and hold on the VOUT ports in func and mbist at both
       corners. clocks checks the built trees. The board-level I/O timing table in the
       hand-off gives the window.
   * - R8
     - The die length was a round figure, not derived from the flex edge, so nothing
       tied the long side to the pads. At the length that the pads give, the macro
       strip with 40 um channels everywhere left at most 47 um to the pad ring.
     - Medium
     - The die length is derived from the pads, the fillers beside the IOVDD pads,
       the corners, the bond pads and the seal ring space. Channels are 20 um, and
       only the channel for the north signals is 40 um.
     - The floorplan check in CI holds pad order, die length, macro positions and
       orientation, and utilization. macros checks that every macro lies inside the
       die and overlaps nothing.
   * - R9
     - The 10 pF panel load is above the output pad's Liberty limit (2.1 pF at the
       slow corner), so every VOUT pin would fail its capacitance and slew limits.
     - Medium
     - Each output pad's outside pin is declared as a board load inside the pad's
       delay tables (to 15 pF), with a written reason.
     - electrical checks slew and capacitance at every corner. exceptions checks the
       written reason.
   * - R10
     - The cell budget summed to 29,000 instead of 32,000 and left out the hold
       buffers at about 1,670 SRAM input pins, which need 1.05 ns of hold on A_DIN
       and A_BM at the slow corner.
     - Low
     - The budget counts 29,000 cells from synthesis and about 3,000 for hold
       buffers and clock trees.
     - size checks the synthesized cell count against the plan. The cell count at
       first synthesis and after placement is kept in the table of runs.
   * - S1
     - A packet sent right after another could arrive while the first one's table
       writes were still pending. The second packet's payload then overwrote them,
       and every CRC matched.
     - High
     - The specification requires 32 VIN_CLK cycles with DE low after a packet and
       completes every write within that gap. A burst that starts earlier sets
       PACKET_OVERRUN, the pending writes still complete, and a packet in that burst
       is dropped.
     - overrun sends a burst inside the 32-cycle gap and checks PACKET_OVERRUN
       through IRQ, the first packet's writes and the dropped second packet.
   * - S2
     - Scan capture was timed in no mode. Func and mbist hold TEST_MODE low and shift
       held SCAN_EN high, so hold between the core and pixel clock trees in the
       capture cycle, both on CLK_CORE, was never checked.
     - Medium
     - The shift-mode constraints leave SCAN_EN free, so capture paths are timed at
       25 MHz. The scan shift simulation includes a capture cycle.
     - slack times shift mode, capture included, at both corners. make scan-check
       shifts a pattern through every chain of the routed netlist, pulses one
       capture cycle and checks the captured values at the chain ends.
   * - C1
     - The layout tool's routed report read the status outputs 1.8 ns short, where
       sign-off passed, because its extraction put 1.62 pF of bond pad and pad pin
       metal on every port net. It also listed 415 pins past their load limits.
     - Medium
     - The bond pad's 0.1 pF is derived in the plan and counted in the outputs'
       10.1 pF load in every mode. The routed report runs in a session of its own
       with sign-off's corners, views and extraction, and leaves the wireless port
       nets unextracted. The 415 pins came from the platform's 512x64 SRAM view,
       whose A_DOUT load limit is in the wrong unit, and every stage now reads the
       kit's view.
     - The routed report's lines (make route), compared with slack in the run
       records port_load and release_1_0.
   * - C2
     - The drop analysis fed each short edge at eleven points along the pad
       ring's rails, which it took as ideal.
     - Low
     - Each supply is fed only where its own pads meet the core grid, and the
       drop along the ring's rails is estimated in the integration notes.
     - ir, run record ir_feed.
   * - C3
     - Nine mutants survived with an argument and no test.
     - Medium
     - reset_core sends a VS in the last cycle of a core reset and kills the
       shortened datapath reset. A test of the MBIST faults catches the red
       table's range. Six mutants are proven equal to the RTL, four of them under
       assumptions about the rest of the chip that every bench run checks. One,
       in the stream classifier, remains argued only.
     - mutants, make mutant-proofs, make assumption-runs, run records
       mutant_survivors and mutant_draws.
   * - C4
     - The core clock was the tree builder's stock tree, and every SRAM input met
       hold only with delay cells.
     - Low
     - A trunk and spine of our own were built and measured, and lost to the tree
       builder's tree. The tree now clocks both pins of every SRAM 0.5 ns early
       and the status registers 1 ns early, as skew on purpose, which took 28% of
       the delay cells out and added 0.27 ns of setup slack.
     - slack and clocks, run record clock_structures.

The reviewers also checked these and found that they close: the 512x64 and 256x16
read paths, SRAM address setup, the VIN input window with both pad edges, the rail
recursion in one cycle, latency, MBIST length, the reuse of the row window at minimum
blanking, the depths of both FIFOs, scan balance, the crossing bound, and static IR
drop with no core supply on the flex edge. The figures are in "Decoupage-IRC design
plan", section Budgets.

Release 1.1
-----------

Before the black level hold was built, its plan was read against the requirements
and the released RTL and specification by a reviewer who had no part in the change,
who worked cases through it. Rows E1 to E5 are the findings, and the plan was fixed
as the Fix column says before the patch was written. Run names and checks are those
of the ECO's own sign-off configuration, ``signoff/decoupage_eco.toml``, which runs in
the patched copy of the tree. The make targets named in this section and the
next are those of commit e224e1c, which ``make releases`` checks out to rebuild
releases 1.0, 1.1 and 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The hold was planned as CONTROL[1], which release 1.0 ignores. The overrun
       run writes CONTROL = 0xC44FC3 and expects 272 subpixels of code 0 to leave
       non-zero, as would any host that sends leftover bits.
     - High
     - BLACK_HOLD is bit 0 of a new register at index 0x06, which release 1.0
       rejects. CONTROL keeps ignoring its other bits.
     - make eco-bench-1-0 (every release 1.0 run and case on the patched RTL);
       packets, whose new part writes 0x06 alone and in packets that also cover
       0x05 or 0x07.
   * - E2
     - New registers joined to the nearest clock buffer would load every payload
       word's bit and switch the hold within a frame, fail equivalence, and put a
       ninth sink on a full leaf.
     - Medium
     - Each new register takes the clock that the resynthesized RTL gives it, on a
       leaf of that clock's tree that had fewer than eight sinks: the active copy
       on the active registers' gated clock, the shadow copy and the row's copy on
       the free core clock behind an enable.
     - equiv and rtl; electrical; packets (other registers and tables with the
       other bit 0, and a BLACK_LEVEL packet between two rows).
   * - E3
     - Copying the changed registers' cones from the new netlist sweeps the old
       adders and clamps, so cells would be removed and several adders added.
     - Medium
     - New gates stand in front of the existing registers' D pins, and no release
       1.0 cell is removed or moved.
     - frozen (placement, clock tree) and the goals on cells_moved,
       cells_removed, cells_added and nets_rerouted.
   * - E4
     - Forcing the output after the clamp needs a flag carried through two stages
       for each of six subpixels, or comparators on row constants in stage e.
     - Medium
     - The hold acts in stage c, where code, row flags and offsets are valid
       together. A held subpixel loads zero gain and zero code, which the
       unchanged clamp turns into 0.
     - packets (code 0 beside code 1 under positive and negative offsets behind
       bright pixels); mutants on the patched RTL.
   * - E5
     - The register would exist only in the patch, so "Decoupage-IRC interface"
       would not show what the release 1.1 views hold.
     - Low
     - "Decoupage-IRC interface" describes BLACK_LEVEL as added in release 1.1,
       and the integration notes give the new chain lengths.
     - This page and the documents named.

Release 1.2
-----------

Before the slotted supply joins were built, their plan was read against the
requirements, the extra-deck record, the power grid script, release 1.1's
sign-off configuration and the sign-off command's help by a reviewer who had no
part in the change, who worked cases through it. Rows G1 to G4 are the findings,
and the plan was fixed as the Fix column says before the stage was written. Runs
and checks are those of ``signoff/decoupage_1_2.toml`` and
``signoff/decoupage_1_2_extra.toml``, which run in the patched copy of the tree.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan turned the extra rule decks on in release 1.2's configuration. A
       release run of over 10,000 cells leaves them out whatever the
       configuration says, so SIGNOFF PASS would never see Slt.c.TM2. Without
       the release bars the decks run, and the 81 Pad.dR markers fail drc, since
       the kit allows no waiver.
     - High
     - ``make signoff`` runs the drc check alone with the extra decks, without
       the release bars, in a configuration of its own, beside the rest of the
       run. Pad.dR stands in ``signoff/pending`` under that configuration's name
       with its count and cause, and every other rule must pass.
     - ``make r12-drc-extra``: the check's report, read by
       ``scripts/extra_deck_result.py``, which fails on any broken rule but
       Pad.dR, on a Slt.c.TM2 marker and on a run that left the extra rules out
       (seen to fail on release 1.0's release run).
   * - G2
     - A goal of zero rerouted nets fails a correct change, because the frozen
       check counts special nets too, and the slotted joins reroute VDD.
     - High
     - nets_rerouted is held at 1 at most. The frozen table lists every layer
       but TopMetal2 as unchanged, and a comparison of the DEF and GDS holds
       the rest.
     - frozen and goals of release 1.2's sign-off; ``make r12-shapes``, which
       fails on any shape that differs outside TopMetal2 at the joins (seen to
       fail on a GDS with one more Metal5 shape, ``make r12-shapes-bad``).
   * - G3
     - The plan drew the strips in ``flow/pdn.tcl`` behind a setting. The
       floorplan stage's stamp hashes the script's content, not the setting, so
       a floorplan built with one value would be taken for the other, and
       releases 1.0 and 1.1 would miss their manifests.
     - High
     - ``flow/pdn.tcl`` is unchanged. A stage of its own,
       ``flow/slotted_joins.tcl``, draws the strips on release 1.1's routed
       database. The next release built from RTL moves them into the grid
       script.
     - Releases 1.0 and 1.1 rebuilt to their manifests' routed DEF and netlist
       sums in the release run of release 1.2.
   * - G4
     - Release 1.1's VDD feed points lie at the pad centres on the joins. With
       two strips of 30 um, the point at x = 887 um falls in the slit and the
       drop analysis stops. With three strips, only the strip under the point is
       fed, and the others carry no current, so a current density check could
       not judge them.
     - High
     - Each strip is fed inside its overlap with its pad's plate, at points that
       ``scripts/feed_points.py`` takes from the strips that the stage drew.
       A pad's current is the sum over its strips.
     - ir of release 1.2's sign-off; ``make current-density``, which gives the
       current of each strip and of each pad.

Release 2.0
-----------

Before the clock gating was built, its plan was read against the requirements,
the released RTL, flow scripts, sign-off configurations and run records, the
sign-off command's help and the kit's views by a reviewer who had no part in the
plan, who worked cases through it. Rows H1 to H5 are the findings, and the plan
was fixed as the Fix column says before the RTL was changed. Runs and checks are
those of ``signoff/decoupage.toml`` and ``signoff/decoupage_extra.toml`` and of
the make targets named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Moving each bond pad opening 9.3 um inward does not fit. Overlapping a
       bond pad and its pad cell shorts the bond pad's metal to the cell's
       IOVSS rails and puts the pad over devices, and moving the pad rows
       inward shortens a full flex row, so the die grows past the frozen area.
       The floorplan also derived the core height from the netlist at 52%, and
       release 1.1's added cells would make a 160th row and a die of
       7,107,511 um², over the frozen 7,090,000 um².
     - High
     - Die, pad ring and core box stay as in release 1.2 (core 4,892.64 x
       601.02 um, 159 rows), no longer derived from the netlist. Each bond pad
       is redrawn 70 x 60 um in its present place against its pad cell, so its
       opening lies at least 25 um from the seal ring (26.6 um in the layout),
       over no pad cell. The
       utilization of the fixed core box is stated against 52%.
     - The extra-deck drc run on release 2.0's GDS; the die area in sign-off;
       the floorplan check in CI; the LEF and pad table read back at hand-off.
   * - H2
     - A gate on the lanes between rows is open for about 94% of a row, because
       the send FIFO and the pair buffer keep the lanes at most 24 pairs ahead
       of the panel, so they are busy (stalled) for about 1,460 of the 1,557
       cycles of a row. It would save about 0.3 mW of the 6.1 mW needed.
     - High
     - Each gate's enable is its registers' own load condition: each lane
       stage on its slot's valid bit, the estimator's stages on their valid
       bits, the trunk engine on its row job, each FIFO entry on its write. The
       baseline lists each register group's activity before gates are placed.
     - The power baseline record; the gating report (each gate's open fraction,
       failing a gate that never closes); the power goal in sign-off.
   * - H3
     - Registers of a gated unit serve other clients while the unit is idle:
       the estimator's table port registers carry table writes in blanking, the
       window write registers carry a frame's first row while the lanes wait,
       the offset registers carry configuration writes, the trunk engine's frame
       switch and bank invalidate fall outside its row jobs, and in MBIST the
       datapath is held in reset, so gates on the SRAM wrappers' MBIST stages
       would never open.
     - Medium
     - Such a register keeps the other client's event in its gate's enable
       (table write, window write, offset write, frame start and wait, bank
       invalidate) or stays on the free clock. Every SRAM wrapper's MBIST port
       stays on the free clock.
     - The bench's packets, bank_invalidate, reset runs and three mbist
       runs (with injected faults), on the RTL and in gate simulation.
   * - H4
     - The sign-off command's bench check rejects a bench that binds into the
       design, so bound gating checks in the bench would fail every landing;
       and equivalence of the release's netlist with its own RTL cannot show
       that the outputs are unchanged from release 1.1.
     - Medium
     - Gating checks are modules bound by a make target, as the assumption
       runs are. Each changed unit is proved equal to its release 1.1 version
       at its outputs, qualified by valid bits where held registers keep old
       values, with gates taken as register enables.
     - ``make gating-checks`` (every checker armed in the twelve runs in both
       simulators), ``make gating-bad`` (a copy with one gate's enable tied low
       for each gated unit) and ``make gating-proofs``.
   * - H5
     - A gate on the whole MBIST controller that opens only in MBIST blocks its
       own request, since the only synchronized copy of SCAN_EN is its request
       synchronizer, so BIST_DONE never rises. The datapath hold and flags need
       one more edge on exit, and the status registers are clocked early for
       their pads.
     - Medium
     - Only the March state, counters and bus registers are gated, on request
       or busy. The request synchronizer, datapath hold, flags and the three
       status registers stay on the free clock, and the pass stays 5,133
       cycles.
     - The three mbist runs (BIST_DONE, BIST_FAIL with injected faults, 5,133
       cycles) on the RTL and in gate simulation; the status outputs' setup in
       sign-off.
