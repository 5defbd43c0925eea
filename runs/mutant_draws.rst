Mutant draws on both releases
=============================

The sign-off command's mutant check passes on its own draw in both releases, but
that draw is one of many. ``make mutant-draws`` ran the check with its own draw and
with seeds 2 to 8, on release 1.0's RTL and on release 1.1's patched copy, four at a
time with three cores each. The first set ran on commit 8fc1385, before any change
to the bench, and eight of the sixteen draws missed the bars of 26 of 30 over all
modules and 14 of 20 in control logic. Their survivors lay in release 1.0's logic:
the MBIST ports and controller, the FIFOs, the panel transmitter, the trunk engine,
the configuration unit, the lanes and registers that lose their reset. Release 1.1's
draw 6 also left one in the ECO's own logic.

::

  mutant-draws: release 1.0 draw 2: all 18 of 30, control 15 of 20, misses the bars
  mutant-draws: release 1.0 draw 8: all 22 of 30, control 15 of 20, misses the bars
  mutant-draws: 144 survivors written to build/mutant_draws/survivors.csv
  mutant-draws: FAIL 8 draws miss the bars: 1.0/2 1.0/3 1.0/5 1.0/8 1.1/2 1.1/3 1.1/5 1.1/8

Every survivor was then read against the RTL and the interface specification, and
answered with a test, a proof or a reason. The RTL, the draws and the sign-off
configuration are unchanged.

New tests
---------

The bench keeps its twelve runs. The workload run sends and expects exactly what it
did, so latency, row rate and power do not move.

* MBIST: three passes, each timed against the March's 5,133 cycles, with BIST_FAIL
  held low until BIST_DONE, SCAN_EN lowered during the third pass, and rows after
  the pass. The two fault runs now fault all eight SRAMs, four each, with three
  kinds of fault (stuck at 1, stuck at 0 and a coupling fault that only a
  descending element finds), and each fail flag must rise within two cycles of the
  March operation that first reads its fault. The SRAM models stop a run on an
  access next to a change of A_BIST_EN, which the datasheet forbids.
* Output checks in every VIN_CLK cycle: VOUT_CLK's phase against VIN_CLK, and VOUT
  data that holds while VOUT_CLK is low.
* reset_pixel: RESET_N in the cycle that sends VOUT_LS, through the new stimulus
  item RESET_PIN_AT_LS.
* overrun: a short table packet overrun by a long one.
* extremes: two frames whose trunk gains sit next to a step of the trunk voltage.

Each new check was seen to fail on the fault that it targets. ``make
mutant-kills`` applies the 21 patches in ``formal/mutants`` to copies of the RTL and
fails unless the runs named in ``formal/kills`` fail on them, on release 1.0 and on
release 1.1 with the ECO patch applied first. On commit d1aa1e7 both passed::

  mutant-kills: 21 mutant copies of release 1.0, 2 at a time
  mutant-kills: PASS all 21 mutant copies caught
  mutant-kills: 21 mutant copies of release 1.1, 2 at a time
  mutant-kills: PASS all 21 mutant copies caught

Proofs
------

Seven more survivors are proved equal to the RTL by ``make mutant-proofs``, which
ran all ten proofs on commit d1aa1e7 and passed: ``trunk_301``,
``estimator_189``, ``panel_52``, ``mbist_140``, ``mbist_75``, ``mbist_50`` and
``mbist_63`` by k-induction, and ``lane_74`` by a SAT check of one expression. Each
was seen to fail on a deliberately wrong copy. The sign-off command does not read
these proofs, so its figures still count them as survivors.

Proofs under the chip's guarantees
----------------------------------

Four survivors of the command's own draw had only an argument: the row-total
address (``trunk_engine.sv:147``), the lanes' held request
(``correction_lanes.sv:150``) and the offset write's wait (``config_unit.sv:235``
and ``:252``). The last three change an output only after a row that waits for the
lanes, which only timing outside the minimum blanking makes, so no legal test
reaches them and no proof over every input exists. Their proofs now take what the
rest of the chip guarantees as assumptions at the unit's ports, prove the
invariants that follow, and leave the assumptions to a check in every bench run.

* ``config_235`` and ``config_252`` prove the classifier and the configuration unit
  together, with the clock gates turned into register enables. The view assumes
  that offset writes are taken at once, that receive FIFO entries come in burst
  order, that the datapath is reset with the power-on reset and that the clock
  gates' test enable is low, and proves sixteen invariants about packet checking.
  ``config_209`` and ``config_245`` (two argued survivors of draws 4 and 8) use the
  same view.
* ``lanes_150`` proves that the lanes never hold a request while rows reach idle
  lanes, on the RTL and on the mutant copy, then proves the copies equal with the
  request tied low. Four more lanes survivors of draws 4, 5 and 8 use it.
* ``address_trunk_147`` replaces both row-total banks with a model that tracks one
  word and its partner at bit 1, runs the real MBIST controller, and assumes that
  RESET_N stays high in the March and TEST_MODE is low.

``make assumption-runs`` runs the twelve bench runs of both releases, in Verilator
and in the simulator, with six checks bound into the RTL, one for each assumption.
``make assumption-bad`` runs a copy that breaks each assumption. On commit fe0acf4
all 48 runs passed with the six checks armed, and on commit a4b225d every copy was
stopped by its check::

  assumption-runs: every run keeps the proofs' assumptions
  assumption-bad: assume_lanes stopped test=packets as it must
  assumption-bad: assume_offset stopped test=packets as it must
  assumption-bad: assume_order stopped test=packets as it must
  assumption-bad: assume_reset stopped test=workload as it must
  assumption-bad: assume_test stopped test=workload as it must
  assumption-bad: assume_march stopped test=mbist as it must

``make mutant-proofs`` on commit 9ad1bbc took 6 minutes, and ``make
eco-mutant-proofs`` on commit a4b225d passed the same 20 proofs on release 1.1's
copy. On commit 40ee90d it passed all 25 on that copy, the five classifier lemmas
included, in 10 minutes, and ``make mutant-proofs`` passed all 25 on commit 095fa29
in 13 minutes beside a CI run::

  prove: config_235 PASS, sby status PASS
  prove: config_252 PASS, sby status PASS
  prove: lanes_150 PASS, lemma on both copies and tied copies equal
  prove: address_trunk_147 PASS, sby status PASS, 101 s
  prove: classifier_stream PASS, sby status PASS, 1 s
  prove: classifier_config PASS, sby status PASS, 93 s
  prove: classifier_tables PASS, sby status PASS, 70 s
  prove: classifier_estimator PASS, sby status PASS, 5 s
  prove: classifier_window PASS, sby status PASS, 5 s
  mutant-proofs: all proved

The copies ``config_252_issue`` (bit 9 cleared at every write) and
``lanes_150_live`` (the trunk value changed with no request held) fail their
proofs, as do the trunk proof's wrong copies.

==============================  ======  ======
Survivors of the 16 draws       Before  After
==============================  ======  ======
Caught by a new test            20      20
Proved equal                    10      23
Of them under assumptions       0       13
Open                            42      29
==============================  ======  ======

What the assumptions leave open: the bench runs show that rows reach idle lanes
and that offset writes never wait at the minimum blanking and 80 MHz, but the margin
itself (the lanes idle for at least 97 core cycles before a row request, with the
stages that read row constants empty) is measured, not proved.

Checks of the classifier proof's assumptions
--------------------------------------------

The five lemmas of ``stream_classifier.sv:49`` assume A0 to A8 at the receive
block's ports. The assumptions now stand in ``formal/classifier_assumptions.sv``,
which the miter assumes flag by flag and which ``make assumption-runs`` binds into
the core as a seventh check. All five lemmas passed again after the move (commit
024e41f, stream 2 s, config 92 s, tables 155 s, estimator 6 s, window 6 s), and
each ``--bad`` input still fails at least one lemma. On commit fcde1ea all 48 runs
passed with seven checks armed::

  assumption-runs: 1_0/verilator, lanes idle for 97 cycles at least before a row request, gaps with a VS marker of 96 cycles at least (33 assumed), 2 of them after a table packet, 1 bursts cut by a reset, 9 MBIST passes
  assumption-runs: 1_1/simulator, lanes idle for 97 cycles at least before a row request, gaps with a VS marker of 96 cycles at least (33 assumed), 2 of them after a table packet, 1 bursts cut by a reset, 9 MBIST passes
  assumption-runs: every run keeps the proofs' assumptions

The bad inputs are a flag testbench, in which each of twelve sequences must lower
its own flag and a legal sequence none, and the RTL copy ``assume_marker``, which
marks a VS entry as a burst's last word. A copy of the flag module with the density
flag held high failed the flag testbench. On commit fcde1ea::

  assumption-bad: each of the twelve bad sequences lowered its classifier assumption flag
  assumption-bad: assume_marker stopped test=workload as it must

``make lanes-margin`` measures the lanes' margin with the core clock slowed from
8.474 ns to VIN_CLK's 12.5 ns. On commit 00adcac it fell from 97 to 61 core
cycles, 822 to 762 ns, in workload and extremes alike, so the margin is held by
the minimum blanking in pixel time and not by a few core cycles. At 13.5 ns the
receive FIFO overflows and the target fails::

  lanes-margin: workload at 8.474 ns, lanes idle for 97 core cycles at least (822 ns)
  lanes-margin: workload at 12.5 ns, lanes idle for 61 core cycles at least (762 ns)

The gap with a VS marker in the bench is 96 core cycles at least, so A4 (33
cycles) is checked with a margin that the specification's minimum blanking can
shrink to about 47 cycles. A6, no reset or MBIST in the gap after a table packet,
is met in the two runs that have such a gap, and the interface specification now
states the outcome that it excludes: RESET_N during a table packet's pending
writes leaves that table undefined until the packet is sent again, and MBIST
leaves every table without data.

Results
-------

The second set of draws ran on commit d1aa1e7, with the new
bench. Twelve of the sixteen draws now meet the bars, against eight before. Draws 2
and 8 still miss the bar over all modules in both releases, at 22 and 25 of 30. Two
of their survivors are proved equal (``panel_52`` in draw 2, ``trunk_301`` in draw
8), and the others are open for the reasons in the table. Where a draw's figure
moved without a new test, a mutant that the command had proved equal in one run was
left undecided in the other, or the other way round, and was replaced by another
draw (for example ``correction_lane.sv:74`` in draw 2, replaced by
``correction_lane.sv:58`` and ``async_fifo.sv:63``).

.. survivors start

Written by ``scripts/mutant_table.py`` from the draws of commit 8fc1385 (before) and of commit d1aa1e7 (after).

Caught of 30 over all modules and of 20 in control logic, with sign-off's verdict on its bars.

=======  ====  =====================  =====================
Release  Draw  Before                 After
=======  ====  =====================  =====================
1.0      own   26/30, 16/20 (meets)   26/30, 17/20 (meets)
1.0      2     18/30, 15/20 (misses)  22/30, 17/20 (misses)
1.0      3     24/30, 16/20 (misses)  27/30, 19/20 (meets)
1.0      4     26/30, 15/20 (meets)   26/30, 16/20 (meets)
1.0      5     25/30, 16/20 (misses)  28/30, 16/20 (meets)
1.0      6     26/30, 17/20 (meets)   28/30, 17/20 (meets)
1.0      7     28/30, 20/20 (meets)   28/30, 20/20 (meets)
1.0      8     22/30, 15/20 (misses)  25/30, 15/20 (misses)
1.1      own   26/30, 16/20 (meets)   26/30, 17/20 (meets)
1.1      2     19/30, 15/20 (misses)  22/30, 17/20 (misses)
1.1      3     24/30, 16/20 (misses)  27/30, 19/20 (meets)
1.1      4     26/30, 14/20 (meets)   26/30, 15/20 (meets)
1.1      5     25/30, 16/20 (misses)  28/30, 16/20 (meets)
1.1      6     26/30, 16/20 (meets)   28/30, 16/20 (meets)
1.1      7     28/30, 20/20 (meets)   28/30, 20/20 (meets)
1.1      8     22/30, 15/20 (misses)  25/30, 15/20 (misses)
=======  ====  =====================  =====================

72 distinct survivors. Draws are named RELEASE/SEED.

============================  =================================================================================================================================================================================================================  =======================  =======================  =====================================================================================================================================================================================================
Place                         Change                                                                                                                                                                                                             Survived before          Survives after           Answer
============================  =================================================================================================================================================================================================================  =======================  =======================  =====================================================================================================================================================================================================
async_fifo.sv:71              u_core.u_rx_fifo.write_full stuck at 0                                                                                                                                                                             1.0/2 1.1/2              1.0/2 1.1/2              Open: needs the receive FIFO full; the reader takes a word every core cycle (118 against 80 MHz), and no run holds more than 4 of 8 entries
async_fifo.sv:63              u_core.u_tx_fifo.storage is never reset                                                                                                                                                                            none                     1.0/2 1.1/2              Open: argued equal: the reader takes an entry only behind the synchronized write pointer, which a reset clears, so no entry is read before it is written
async_fifo.sv:53              u_core.u_tx_fifo.write_binary is never reset                                                                                                                                                                       1.0/6 1.1/6              1.0/6 1.1/6              Open: argued equal: entries drained after the reset are not row starts and are dropped; two clock domains, no proof
clock_gate.sv:10              u_core.u_config.gen_buffer[0].u_slot_gate.clock inverted at pin CLK of u_core.u_config.gen_buffer[7].u_slot_gate.u_cell                                                                                            1.0/6 1.1/6              1.0/6 1.1/6              Open: the slot loads the same value half a cycle early; no reader samples in that half cycle; a proof needs both clock edges
clock_gate.sv:10              u_core.u_config.gen_buffer[0].u_slot_gate.clock inverted at pin CLK of u_core.u_config.gen_gain[36].u_gain_gate.u_cell                                                                                             1.0/4 1.1/4              1.0/4 1.1/4              Open: the gain loads the same value half a cycle early; seen only by a register write in the cycle that a frame's first row ends, which the packet timing excludes
clock_gate.sv:10              u_core.u_config.gen_buffer[0].u_slot_gate.clock inverted at pin CLK of u_core.u_config.gen_gain[43].u_gain_gate.u_cell                                                                                             1.0/5 1.1/5              1.0/5 1.1/5              Open: as gen_gain[36]
clock_mux.sv:10               u_core.u_config.gen_buffer[0].u_slot_gate.clock stuck at 0 at pin A1 of u_core.u_pixel_clock_mux.u_cell                                                                                                            1.0/2 1.0/6 1.1/2 1.1/6  1.0/2 1.0/6 1.1/2 1.1/6  Open: scan mode only: the RTL has no stitched chains; the scan check of the routed netlist shifts and captures through this mux
clock_mux.sv:10               u_core.u_core_dp_reset.test_mode stuck at 0 at pin S of u_core.u_pixel_clock_mux.u_cell                                                                                                                            1.0/4 1.1/4              1.0/4 1.1/4              Open: scan mode only, as pin A1
clock_mux.sv:10               u_core.u_pixel_clock_mux.clock_0 inverted at pin A0 of u_core.u_pixel_clock_mux.u_cell                                                                                                                             1.0/8 1.1/8              none                     Test: reset_pixel_clock_phase: VOUT_CLK phase check in every run
config_unit.sv:235, 239       'offset_write_valid & ~offset_write_ready' stuck at 0, in the logic of u_core.u_config.issue_free                                                                                                                  1.0/8 1.1/8              1.0/8 1.1/8              Proof: config_235: the same change of issue_free, proved under the assumptions that the bench runs check
config_unit.sv:134, 136       'word_position != 5'd31' stuck at 1, in the logic of u_core.u_config.word_count                                                                                                                                    1.0/5 1.1/5              1.0/5 1.1/5              Open: argued equal: a packet has at most 19 words, so the count never wraps inside one
config_unit.sv:235, 239       '~(offset_write_valid & ~offset_write_ready)' stuck at 1, in the logic of u_core.u_config.issue_free                                                                                                               1.0/own 1.1/own          1.0/own 1.1/own          Proof: config_235, proved under the assumptions that the bench runs check
config_unit.sv:192, 194       u_core.u_config.burst_overrun stuck at 0 in '~burst_overrun', in the logic of u_core.u_config.check_packet                                                                                                         1.0/2 1.1/2              none                     Test: data_config_192: overrun, a short table packet overrun by a long one
config_unit.sv:206            u_core.u_config.decide_crc_match is never reset                                                                                                                                                                    1.1/4                    1.1/4                    Proof: config_209, proved under the assumptions that the bench runs check
config_unit.sv:170, 172       u_core.u_config.gen_buffer[12].slot_word is never reset                                                                                                                                                            1.0/7 1.1/7              1.0/7 1.1/7              Open: argued equal: slot 12 is read only by a packet of 12 or more payload words, which loads it first
config_unit.sv:245, 249       u_core.u_config.packet_accepted stuck at 1 as the condition of 'end else if (packet_accepted) begin', in the logic of u_core.u_config.write_target                                                                 1.0/8 1.1/8              1.0/8 1.1/8              Proof: config_245, proved under the assumptions that the bench runs check
config_unit.sv:270, 274       u_core.u_config.payload_data[20] stuck at 1 in 'end else if (issue_free) begin', in the logic of u_core.u_config.payload_data                                                                                      1.0/8 1.1/8              1.0/8 1.1/8              Open: sets the offset data only while a table write waits and no offset write is valid; a proof needs the lanes with the configuration unit
config_unit.sv:456, 471       u_core.u_config.shadow_trunk_gain[2] stuck at 0 in '(row_count == 10'd0) ? shadow_trunk_gain : active_trunk_gain', in the logic of u_core.u_config.trunk_gain                                                      1.0/8 1.1/8              none                     Test: data_config_456: extremes, a trunk gain beside a step of V
config_unit.sv:394, 407       u_core.u_config.shadow_trunk_gain[3] stuck at 1                                                                                                                                                                    1.0/5 1.1/5              none                     Test: data_config_394: extremes, a trunk gain beside a step of V
config_unit.sv:235, 239       u_core.u_lanes.offset_read stuck at 0 in 'offset_write_valid & ~offset_write_ready', in the logic of u_core.u_config.issue_free                                                                                    1.0/3 1.1/3              1.0/3 1.1/3              Proof: config_235: the same change of issue_free, proved under the assumptions that the bench runs check
config_unit.sv:252, 256       u_core.u_config.write_index[9] stuck at 0 in 'end else if (write_active & issue_free) begin', in the logic of u_core.u_config.write_index                                                                          1.0/own 1.1/own          1.0/own 1.1/own          Proof: config_252, proved under the assumptions that the bench runs check
correction_lane.sv:74         bit 21 of '44'(rail_low_b) + (44'(rail_high_b) <<< 8)' stuck at 1 in '44'(rail_low_b) + (44'(rail_high_b) <<< 8) + $signed({4'd0, level_b, 24'd0})', in the logic of u_core.u_lanes.gen_lane[1].u_lane.drop_total  1.0/2                    none                     Proof: lane_74 (SAT): bits 43 to 24 of the sum never change
correction_lane.sv:58, 60     u_core.u_lanes.gen_lane[1].u_lane.rail_low_b[11] stuck at 1                                                                                                                                                        none                     1.0/2 1.1/2              Open: changes the drop only through a carry into bit 24, which needs bits 11 to 23 of the rail sum all ones, and then by one step, which moves an output code only for large gains; no run aims at it
correction_lanes.sv:248, 252  'issue_bank == 1'(bank)' stuck at 1 in 'word_issue && issue_bank == 1'(bank)', in the logic of u_core.u_lanes.gen_window_input[0].bank_read                                                                        1.0/2 1.1/2              1.0/2 1.1/2              Open: argued equal: it adds reads of bank 0 that nothing uses
correction_lanes.sv:162, 164  'row_ready && (pending_valid || !row_idle)' inverted as the condition of 'end else if (row_ready && (pending_valid || !row_idle)) begin', in the logic of u_core.u_lanes.pending_right                             1.0/5 1.1/5              1.0/5 1.1/5              Proof: lanes_162_inverted, proved under the assumptions that the bench runs check
correction_lanes.sv:162, 164  'row_ready && (pending_valid || !row_idle)' stuck at 0 as the condition of 'end else if (row_ready && (pending_valid || !row_idle)) begin', in the logic of u_core.u_lanes.pending_feed                            1.0/4 1.0/8 1.1/4 1.1/8  1.0/4 1.0/8 1.1/4 1.1/8  Proof: lanes_162, proved under the assumptions that the bench runs check
correction_lanes.sv:162, 164  'row_ready && (pending_valid || !row_idle)' stuck at 1 as the condition of 'end else if (row_ready && (pending_valid || !row_idle)) begin', in the logic of u_core.u_lanes.pending_right                           1.0/4 1.1/4              1.0/4 1.1/4              Proof: lanes_162_right, proved under the assumptions that the bench runs check
correction_lanes.sv:204, 208  'window_bank == issue_bank' stuck at 1 in 'window_write && window_bank == issue_bank', in the logic of u_core.u_lanes.window_conflict                                                                              1.0/4 1.1/4              1.0/4 1.1/4              Open: only slows the lanes' reads; at least 1.95 read slots are free for each one needed
correction_lanes.sv:186       u_core.u_lanes.row_start stuck at 1 as the condition of 'end else if (row_start) begin', in the logic of u_core.u_lanes.row_hold_black                                                                             1.1/6                    1.1/6                    Open: release 1.1: the active BLACK_HOLD changes only when a frame's first row ends, at least 2 rows of blanking after the previous row's correction
correction_lanes.sv:150, 152  u_core.u_lanes.pending_right[4] inverted in 'pending_valid ? pending_right : trunk_right', in the logic of u_core.u_lanes.start_right                                                                              1.0/own 1.1/own          1.0/own 1.1/own          Proof: lanes_150, proved under the assumptions that the bench runs check
correction_lanes.sv:154, 156  u_core.u_lanes.pending_right[5] stuck at 0                                                                                                                                                                         1.0/5 1.1/5              1.0/5 1.1/5              Proof: lanes_154, proved under the assumptions that the bench runs check
correction_lanes.sv:325, 329  u_core.u_lanes.offset_read is never reset                                                                                                                                                                          1.0/3 1.0/8 1.1/3 1.1/8  1.0/3 1.0/8 1.1/3 1.1/8  Open: argued equal: no offset write is pending when a datapath reset starts
current_estimator.sv:294      '~bank' inverted, in the logic of u_core.u_estimator.bank                                                                                                                                                          1.0/5 1.1/5              1.0/5 1.1/5              Open: the reading of a row stays ahead of the next burst's window writes; a case with 32 to 47-cycle gaps passes on the mutant
current_estimator.sv:189      u_core.u_estimator.d_first is never reset                                                                                                                                                                          1.0/4 1.1/4              1.0/4 1.1/4              Proof: estimator_189
current_estimator.sv:294      u_core.u_estimator.bank inverted in '~bank', in the logic of u_core.u_estimator.bank                                                                                                                               1.0/2 1.1/2              1.0/2 1.1/2              Open: as '~bank' inverted
decoupage_core.sv:421, 424    bit 2 of a constant inverted in 'test_mode ? scan_out : panel_d[3:0]', in the logic of u_core.vout_d                                                                                                               1.1/2                    1.0/2 1.1/2              Open: scan mode only: scan_out is a constant until the layout stitches the chains
mbist_controller.sv:74        'element == 3'd3' stuck at 1 in '(element == 3'd2) | (element == 3'd3)', in the logic of u_core.u_mbist.next_start                                                                                                 1.0/2 1.1/2              none                     Test: mbist_next_start: all three mbist runs, pass length
mbist_controller.sv:78        'state != DONE' stuck at 1 in '(state != IDLE) & (state != DONE)', in the logic of u_core.u_mbist.busy                                                                                                             1.0/3 1.1/3              none                     Test: mbist_busy: all three mbist runs, rows after the pass
mbist_controller.sv:115       bit 2 of a constant inverted in 'if (wait_done) begin', in the logic of u_core.u_mbist.wait_count                                                                                                                  1.0/5 1.1/5              none                     Test: mbist_settle_count: all three mbist runs, BIST_DONE at 5,133 cycles
mbist_controller.sv:152       u_core.u_mbist.mbist_pattern stuck at 0                                                                                                                                                                            1.0/3 1.1/3              none                     Test: mbist_pattern_bus: both fault runs
mbist_controller.sv:140       u_core.u_mbist.pass_done stuck at 0 in '~pass_done', in the logic of u_core.u_mbist.address                                                                                                                        1.0/7 1.1/7              1.0/7 1.1/7              Proof: mbist_140
mbist_controller.sv:65        u_core.u_mbist.down stuck at 0                                                                                                                                                                                     1.0/2 1.1/2              none                     Test: mbist_down: all three mbist runs, pass length and the coupling fault
mbist_port.sv:62              'access & mbist_write' stuck at 1, in the logic of u_core.u_lanes.u_win1.u_mbist_port.bist_write_enable                                                                                                            1.0/2 1.1/2              none                     Test: mbist_write_window1: fault run A
mbist_port.sv:63              '~mbist_write' stuck at 1 in 'access & ~mbist_write', in the logic of u_core.u_lanes.u_ofs.u_mbist_port.bist_read_enable                                                                                           1.0/8 1.1/8              1.0/8 1.1/8              Proof: mbist_63
mbist_port.sv:66              u_core.u_lanes.u_ofs.u_mbist_port.access inverted in 'access & ~mbist_write', in the logic of u_core.u_trunk.u_tot0.u_mbist_port.compare                                                                           1.0/3 1.1/3              none                     Test: mbist_compare_totals0: fault run A
mbist_port.sv:47              u_core.u_mbist.mbist_access inverted in 'mbist_access & in_range', in the logic of u_core.u_estimator.u_lut_r.u_mbist_port.access                                                                                  1.0/4 1.1/4              none                     Test: mbist_access_red: all three mbist runs
mbist_port.sv:41              u_core.u_mbist.mbist_address[8] inverted in '~|mbist_address[FULL_ADDRESS_BITS-1:ADDRESS_BITS]', in the logic of u_core.u_estimator.u_lut_r.u_mbist_port.in_range                                                  1.0/own 1.1/own          none                     Test: mbist_range_red: fault run A, the red flag's cycle
mbist_port.sv:41              u_core.u_mbist.mbist_address[8] stuck at 1 in '~|mbist_address[FULL_ADDRESS_BITS-1:ADDRESS_BITS]', in the logic of u_core.u_estimator.u_lut_g.u_mbist_port.in_range                                                1.0/3 1.1/3              none                     Test: mbist_range_green: fault run A
mbist_port.sv:75              u_core.u_estimator.u_lut_b.u_mbist_port.read_issued is never reset                                                                                                                                                 1.0/6 1.1/6              1.0/6 1.1/6              Proof: mbist_75
mbist_port.sv:50              u_core.u_estimator.u_lut_g.u_mbist_port.pattern stuck at 1                                                                                                                                                         1.0/8 1.1/8              none                     Test: mbist_pattern_green: fault run A
mbist_port.sv:50              u_core.u_lanes.u_ofs.u_mbist_port.bist_read_enable stuck at 1                                                                                                                                                      1.0/4 1.1/4              1.0/4 1.1/4              Proof: mbist_50
mbist_port.sv:50              u_core.u_lanes.u_win1.u_mbist_port.pattern stuck at 1                                                                                                                                                              1.0/6 1.1/6              none                     Test: mbist_pattern_window1: fault run A
panel_tx.sv:52                bit 2 of the value after 'end else if (row_dry | row_done) begin' inverted, in the logic of u_core.u_panel_tx.pair_count                                                                                           1.0/2 1.1/2              1.0/2 1.1/2              Proof: panel_52
panel_tx.sv:64                u_core.u_panel_tx.pixel_ls is never reset                                                                                                                                                                          1.0/3 1.1/3              none                     Test: reset_tx_ls_reset: reset_pixel, RESET_N at a line start
reset_sync.sv:26              u_core.u_core_dp_reset.reset_n stuck at 0 at pin A1 of u_core.u_pixel_dp_reset.u_bypass                                                                                                                            1.0/8 1.1/8              1.0/8 1.1/8              Open: scan mode only: the reset bypass acts with TEST_MODE high
sram_256x16.sv:36             '~write' stuck at 1, in the logic of u_core.u_estimator.u_lut_b.u_macro                                                                                                                                            1.0/2 1.0/3 1.1/2 1.1/3  1.0/2 1.0/3 1.1/2 1.1/3  Open: argued equal: the kit defines read and write together as a write-through, and the estimator samples read data only one edge after a read
sram_512x64.sv:36             '~write' stuck at 1, in the logic of u_core.u_lanes.u_win1.u_macro                                                                                                                                                 1.0/4 1.1/4              1.0/4 1.1/4              Open: the window bank's data is held for several slots after a read; the closest write after a read in the runs is 153 core cycles away
stream_classifier.sv:140      'row_count < 10'd768' stuck at 1 in 'take_word & entry_last & is_row & frame_active & (row_count < 10'd768)', in the logic of u_core.u_classifier.row_count                                                        1.0/5 1.1/5              1.0/5 1.1/5              Open: needs a 769th row in one frame, about 813,000 VIN_CLK cycles, beyond the bench's time
stream_classifier.sv:49       u_core.u_classifier.entry_word stuck at 1 in 'fifo_valid & entry_word', in the logic of u_core.u_classifier.take_word                                                                                              1.0/own 1.1/own          1.0/own 1.1/own          Proof: classifier_stream to classifier_window, five lemmas proved under assumptions A0 to A8 at the receive block's ports, which every assumption run checks, and the lanes' measured margin
sync_cell.sv:13               u_core.u_panel_tx.gen_flag_sync[7].u_flag_sync.stage1 stuck at 0                                                                                                                                                   1.0/3 1.1/3              none                     Test: mbist_flag_sync7: fault run B
sync_cell.sv:13               u_core.u_rx_fifo.gen_pointer_sync[0].u_read_to_write.stage1 stuck at 0                                                                                                                                             1.0/8 1.1/8              1.0/8 1.1/8              Open: needs the receive FIFO near full, as write_full
sync_cell.sv:13               u_core.u_tx_fifo.gen_pointer_sync[1].u_write_to_read.stage2 is never reset                                                                                                                                         1.0/2 1.1/2              1.0/2 1.1/2              Open: argued equal: it takes stage 1's reset value at the first pixel clock edge of the reset
trunk_engine.sv:93            'op_remaining_left | op_remaining_right' stuck at 1 in 'operand_a + operand_b + {36'd0, op_remaining_left | op_remaining_right}', in the logic of u_core.u_trunk.adder_sum                                         1.0/5 1.1/5              none                     Test: data_trunk_93: extremes
trunk_engine.sv:86            '~walk_busy' stuck at 1, in the logic of u_core.u_trunk.multiply_step                                                                                                                                              1.0/2 1.1/2              1.0/2 1.1/2              Open: needs a multiply while a row's feeds are summed, which the row timing excludes
trunk_engine.sv:147           bit 1 of the value after 'if (feed_write) begin' inverted, in the logic of u_core.u_trunk.total_address                                                                                                            1.0/own 1.1/own          1.0/own 1.1/own          Proof: address_trunk_147, proved with a model of both banks under the assumptions that the bench runs check
trunk_engine.sv:331           bit 24 of the value after 'if (multiply_right) begin' stuck at 1 in 'if (multiply_right) begin', in the logic of u_core.u_trunk.product                                                                            1.0/own 1.1/own          1.0/own 1.1/own          Proof: trunk_331
trunk_engine.sv:241           bit 6 of a constant inverted in 'end else if (frame_switch) begin', in the logic of u_core.u_trunk.frame_total_left                                                                                                1.0/6 1.1/6              none                     Test: data_trunk_241: extremes
trunk_engine.sv:122           bit 3 of the value after 'frame_wait <= FRAME_DELAY;' stuck at 0, in the logic of u_core.u_trunk.frame_wait                                                                                                        1.0/3 1.1/3              1.0/3 1.1/3              Open: at the tightest legal timing the early frame switch falls in the walk's last cycle and writes the same value
trunk_engine.sv:301           u_core.u_trunk.gain_shift is never reset                                                                                                                                                                           1.0/8 1.1/8              1.0/8 1.1/8              Proof: trunk_301
trunk_engine.sv:288           u_core.u_trunk.restart is never reset                                                                                                                                                                              1.0/own 1.1/own          1.0/own 1.1/own          Proof: trunk_288
video_rx.sv:106               '~overflow_toggle' stuck at 0, in the logic of u_core.u_video_rx.overflow_toggle                                                                                                                                   1.0/8 1.1/8              1.0/8 1.1/8              Open: as entry_dropped
video_rx.sv:81                u_core.u_video_rx.entry_dropped stuck at 0                                                                                                                                                                         1.0/6 1.1/6              1.0/6 1.1/6              Open: no legal input drops a word: every datapath reset and the MBIST hold reset both domains, so RX_OVERFLOW is never set
============================  =================================================================================================================================================================================================================  =======================  =======================  =====================================================================================================================================================================================================

.. survivors end

Findings
--------

No legal input sets RX_OVERFLOW in this RTL. The interface specification says
that words are dropped while the core is in reset, but every datapath reset, the
MBIST hold and RESET_N reset both domains together, so the receiver captures
nothing and counts nothing as dropped. The receive FIFO never fills, since the
classifier takes an entry in every core cycle. The dropped-word branch of the
receiver is also the one that coverage reports as never reached. The model keeps
the flag unknown after every reset, and no run checks it.

No legal input makes a row wait for the lanes. Rows arrive at least 1,056 VIN_CLK
cycles apart and leave in 1,024, and the lanes run at 118 MHz against at most
80 MHz. Nine survivors, three of them in the command's own draw, change an output
only after such a row or the offset write that it delays. A test of them would need
timing that the specification excludes, so they are proved under assumptions
instead (see below).

Open
----

* The command's own draw keeps no survivor without a test or a proof. Four of its
  survivors are proved only under the assumptions above, which the bench runs
  check but no proof covers for every legal input. ``stream_classifier.sv:49`` is
  proved by five lemmas of ``formal/prove_classifier.py`` (commit 2cf7110, about
  three minutes) under assumptions A0 to A8, which every assumption run checks
  (commit fcde1ea). The lanes' idle time before a row, which the lanes proofs and
  the window lemma rest on, is measured in those runs but not proved.
* Draws 2 and 8 miss the bar over all modules in both releases.
* The pass length of 5,133 cycles and the flag delay of 15 cycles that the MBIST
  checks pin are the design's own figures. The specification bounds a pass only
  below 20,000 cycles.
* No MBIST request is made during video, and no packet is sent during MBIST.
* The new output checks judge VOUT at quarter-period points, not at every instant.

Release 2.0
-----------

``make mutant-draws`` ran again on release 2.0's RTL (frozen at f992d75, gated
clocks), on the content of commit fc311fb, two draws at a time with three cores
each. The sign-off configuration lists the own draw's miss in ``signoff/pending``,
so its check ends as open, and ``scripts/mutant_draws.py`` now reads that verdict
too (commit dc63544). Five of the eight draws meet both bars::

  mutant-draws: draw own: all 25 of 30, control 16 of 20, misses the bars
  mutant-draws: draw 2: all 20 of 30, control 17 of 20, misses the bars
  mutant-draws: draw 3: all 25 of 30, control 18 of 20, misses the bars
  mutant-draws: draw 4: all 26 of 30, control 16 of 20, meets the bars
  mutant-draws: 61 survivors written to build/mutant_draws/survivors.csv
  mutant-draws: FAIL 3 draws miss the bars: own 2 3

====  =======================  =======================
Draw  Release 1.1 (after)      Release 2.0
====  =======================  =======================
own   26/30, 17/20 (meets)     25/30, 16/20 (misses)
2     22/30, 17/20 (misses)    20/30, 17/20 (misses)
3     27/30, 19/20 (meets)     25/30, 18/20 (misses)
4     26/30, 15/20 (meets)     26/30, 16/20 (meets)
5     28/30, 16/20 (meets)     26/30, 16/20 (meets)
6     28/30, 16/20 (meets)     28/30, 17/20 (meets)
7     28/30, 20/20 (meets)     28/30, 18/20 (meets)
8     25/30, 15/20 (misses)    26/30, 15/20 (meets)
====  =======================  =======================

The gating added lines, and the draw follows each expression's text, so most draws
changed. Five of the 61 survivors lie in logic that release 2.0 added: the offset
capture flag (``correction_lanes.sv:391`` in the own draw and draw 3, and the flag
inverted at ``:381`` in draw 2), the receive FIFO entry gate (``async_fifo.sv:72``,
own) and the row request gate (``correction_lanes.sv:167``, own). The offset
capture survives stuck and inverted because the macro holds its read data until
the next read, so the capture register loads the same word in any cycle up to that
read. The survivors at ``clock_gate.sv:10`` and ``clock_mux.sv:10`` (draws 2, 4, 5
and 6) are the configuration unit's gates and the pixel clock multiplexer of
release 1.1, whose clock pins the draw names by the core clock net, which the
lanes' first gate now shares.

The own draw's three survivors in the gating logic are proved under the chip's
guarantees in ``runs/gating_survivors.rst``. The survivors of draws 2 to 8 were
listed but not answered one by one on release 2.0. The testbench and its cases are
locked for this release, so no new test was added for any of them.

Release 2.1
-----------

``make mutant-draws`` ran on release 2.1's RTL (commit 757af1e) and testbench, on
the content of commit df8a89c, four draws at a time with three cores each, in
939 s beside the release run's extra rule decks::

  mutant-draws: draw own: all 25 of 30, control 16 of 20, misses the bars
  mutant-draws: draw 2: all 20 of 30, control 17 of 20, misses the bars
  mutant-draws: draw 3: all 25 of 30, control 18 of 20, misses the bars
  mutant-draws: draw 4: all 26 of 30, control 15 of 20, meets the bars
  mutant-draws: draw 5: all 26 of 30, control 16 of 20, meets the bars
  mutant-draws: draw 6: all 28 of 30, control 17 of 20, meets the bars
  mutant-draws: draw 7: all 28 of 30, control 18 of 20, meets the bars
  mutant-draws: draw 8: all 26 of 30, control 15 of 20, meets the bars
  mutant-draws: 62 survivors written to build/mutant_draws/survivors.csv
  mutant-draws: FAIL 3 draws miss the bars: own 2 3

Every count is release 2.0's but draw 4's control count, one lower. Each of the
62 survivors matches an entry of ``formal/survivor_answers.csv`` by file and
change text, so no survivor is new in kind. The entries' line numbers are release
2.0's, and in the three repaired files the lines have moved. The survivor lists of
release 2.0's draws were not kept, so which survivor is draw 4's extra one was not
found. The left feed survivor of draw 7
(``current_estimator.sv:447``) still survives, and no test for it was added.

Release 2.2
-----------

``make mutant-draws MUTANT_JOBS=3`` ran on release 2.2's RTL (commit e830ed0) and
testbench, on the content of commit 41b7d18, three draws at a time with three cores
each, in 1,155 s beside the release run's extra rule decks::

  mutant-draws: draw own: all 25 of 30, control 16 of 20, misses the bars
  mutant-draws: draw 2: all 20 of 30, control 17 of 20, misses the bars
  mutant-draws: draw 3: all 25 of 30, control 18 of 20, misses the bars
  mutant-draws: draw 4: all 26 of 30, control 15 of 20, meets the bars
  mutant-draws: draw 5: all 26 of 30, control 16 of 20, meets the bars
  mutant-draws: draw 6: all 28 of 30, control 17 of 20, meets the bars
  mutant-draws: draw 7: all 28 of 30, control 18 of 20, meets the bars
  mutant-draws: draw 8: all 26 of 30, control 15 of 20, meets the bars
  mutant-draws: 62 survivors written to build/mutant_draws/survivors.csv
  mutant-draws: FAIL 3 draws miss the bars: own 2 3

Every count is release 2.1's. Each of the 62 survivors matches an entry of
``formal/survivor_answers.csv`` by file and change text, and none lies on the
repaired line of the trunk engine. Release 2.1's survivor lists were not kept, so
whether the new frames of bank_invalidate kill a mutant that survived there, in
place of another, was not checked. The left feed survivor of draw 7
(``current_estimator.sv:447``) still survives, and no test for it was added.
