Mutant proofs and copies on release 2.0's RTL
=============================================

Release 2.0's RTL (frozen at f992d75) has release 1.1's function with 133 clock
gates. Many registers of the trunk engine, the lanes, the estimator and the MBIST
controller now sit behind ``rtl/clock_gate.sv`` with no load condition of their
own, and their lines moved. ``formal/mutate.py`` checks the text at each mutated
line before it edits it, so every proof whose line had moved stopped, and
``make mutant-proofs`` and ``make mutant-kills`` had not been run on the gated
RTL. This record moves each entry and patch to release 2.0's lines, makes the
proofs read gated units, and gives the results of both targets on the RTL of
f992d75.

Entries and patches
-------------------

Every entry of ``formal/mutate.py`` that is not named ``assume_*`` now names its
line and text in release 2.0's RTL. The ``assume_*`` entries are unchanged.

==============================  =====================  ======================  =================
Entry                           Release 1.0 lines      Release 2.0 lines       Meaning on 2.0
==============================  =====================  ======================  =================
``trunk_147``                   153                    168                     changed
``trunk_147_writes``            162, 180               180, 198                same
``trunk_288``                   291                    325                     same
``trunk_331``                   332                    374                     same
``trunk_331_condition``         331                    373                     same
``trunk_301``                   298, 306, 315, 323     332, 348, 357, 365      changed
``estimator_189``               209, 234, 245          258, 275, 337           same
``mbist_140``                   148                    158                     same
``lanes_150``                   150                    161                     same
``lanes_154``                   150                    161                     same
``lanes_150_live``              150                    161                     same
``lanes_162``                   166                    184                     same
``lanes_162_right``             161, 168, 174          179, 186, 192           changed
``lanes_162_inverted``          161, 168, 174          179, 186, 192           changed
``config_235``                  235                    239                     same
``config_252``                  259                    263                     same
``config_252_issue``            254                    258                     same
``config_209``                  209, 215, 220          211, 217, 222           same
``config_245``                  240, 247, 262          244, 251, 266           same
``config_302``                  304                    308                     same
``classifier_49``               unchanged              unchanged               same
``panel_52``                    unchanged              unchanged               same
``mbist_75``                    unchanged              unchanged               same
``mbist_50``                    unchanged              unchanged               same
``mbist_63``                    unchanged              unchanged               same
==============================  =====================  ======================  =================

Four entries changed meaning, because a gate took the place of a load condition:

* ``trunk_147`` inverted bit 1 of the row-total address's hold path, so the bit
  toggled between feeds. ``u_bank_port_gate`` now loads the address only with a
  feed, so the 2.0 mutant inverts bit 1 of the loaded address
  (``feed_row[9:1] ^ 9'd2``). Every bank access follows a feed by one cycle, so
  the banks see the same addresses in both forms.
* ``trunk_301`` (``gain_shift`` never reset) keeps the register on
  ``multiply_clock``, as a reset removed from a gated flop leaves it behind its
  gate.
* ``lanes_162_right`` and ``lanes_162_inverted`` load ``pending_right`` on
  ``request_clock``, so the stuck and inverted condition act only when
  ``u_request_gate`` opens, not in every cycle as in release 1.1.

The 21 patches in ``formal/mutants`` were written again at release 2.0's lines
with the same added and removed lines. On the RTL of f992d75 only three had
applied without an offset, and two (``mbist_busy``, ``mbist_write_window1``)
needed fuzz, because the gating rewrote their context. The copies' places in
``formal/kills`` follow. ``scripts/mutant_kills.py`` now applies each patch with
no fuzz and fails a patch that applies only at an offset.

========================================  ================  ================
Check on the RTL of f992d75               Before            After
========================================  ================  ================
Entries whose line reads as listed        5 of 24           24 of 24
Patches that apply with no offset or      3 of 21           21 of 21
fuzz
``make mutant-proofs``                    not run           all proved
``make mutant-kills``                     not run           21 of 21 caught
========================================  ================  ================

Proofs on gated units
---------------------

A gated register is clocked by a kit cell that the proofs read as a box, so each
proof now turns the gates into register enables with ``formal/ungate.py``, as the
gating proofs do. This covers the trunk, estimator and MBIST controller proofs,
both steps of the lanes proofs, and the row-total address proof, which ungates
the whole miter with the controller in it. The test enable of every gate stays a
free input shared by both copies (``scan_enable_internal`` is now a port of
``formal/mbist_controller_view.sv`` and ``formal/trunk_address_top.sv``), so none
of these proofs assumes scan mode off. The configuration and classifier proofs
assume it, as before.

Three faults of the proof set came out on the way, each seen to fail first:

* ``formal/classifier_block.sv`` left the estimator's ``scan_enable_internal``
  open, and each copy's estimator took it as a free input of its own. The
  ``estimator`` lemma failed in induction on the row sums, while the other four
  lemmas passed with the port open. The port is connected now, and the miter
  build runs ``check -assert``, which stops on an undriven wire. The same check
  was added to the miters of ``formal/prove.py`` and ``formal/prove_address.py``.
* ``formal/mbist_controller_view.sv`` did not connect the controller's new scan
  enable either, and ``mbist_140`` passed with it read as zero.
* After the JSON round trip of ungating, a view's input port aliases the mutated
  register, so ``trunk_301`` and ``trunk_331`` failed on ``gain_shift`` and
  ``product`` in cycles that the views hide. ``formal/prove.py`` now leaves out
  the mutated register together with every wire that aliases it.

``lane_74`` copies line 122 of ``rtl/correction_lane.sv`` word for word into
``formal/lane_drop_top.sv``, and ``make mutant-proofs`` fails unless that line
still reads the same.

Results
-------

``make mutant-proofs`` on the working tree over f992d75's RTL, 740 s::

    prove: trunk_331 PASS, sby status PASS
    prove: trunk_288 PASS, sby status PASS
    prove: trunk_301 PASS, sby status PASS
    prove: estimator_189 PASS, sby status PASS
    prove: panel_52 PASS, sby status PASS
    prove: mbist_140 PASS, sby status PASS
    prove: mbist_75 PASS, sby status PASS
    prove: mbist_50 PASS, sby status PASS
    prove: mbist_63 PASS, sby status PASS
    prove: config_235 PASS, sby status PASS
    prove: config_252 PASS, sby status PASS
    prove: config_209 PASS, sby status PASS
    prove: config_245 PASS, sby status PASS
    prove: lanes_150 PASS, lemma on both copies and tied copies equal
    prove: lanes_154 PASS, lemma on both copies and tied copies equal
    prove: lanes_162 PASS, lemma on both copies and tied copies equal
    prove: lanes_162_right PASS, lemma on both copies and tied copies equal
    prove: lanes_162_inverted PASS, lemma on both copies and tied copies equal
    prove: address_trunk_147, ungate: 9 clock gates, 75 registers now with an enable
    prove: address_trunk_147 PASS, sby status PASS, 125 s
    prove: 42 flops behind 38 clock gates now load by enable
    prove: classifier_stream PASS, sby status PASS, 2 s
    prove: 246 flops behind 142 clock gates now load by enable
    prove: classifier_config PASS, sby status PASS, 141 s
    prove: classifier_tables PASS, sby status PASS, 84 s
    prove: 284 flops behind 156 clock gates now load by enable
    prove: classifier_estimator PASS, sby status PASS, 7 s
    prove: classifier_window PASS, sby status PASS, 8 s
    prove: lane_74, the lane's drop sum at correction_lane.sv:122 with bit 21 of its rail part forced high, by SAT
    prove: lane_74 PASS
    mutant-proofs: all proved

``make mutant-kills MUTANT_JOBS=3``, 264 s. Each copy failed every run listed
for it with an error of the bench or, for ``mbist_access_red``, with the SRAM
model's assertion on A_BIST_EN, and none by time-out. Three of the 21 lines, the
first two cut short::

    mutant-kills: 21 mutant copies, 3 at a time
    mutant-kills: data_config_192                  caught test=overrun: [179.441 us] ERROR VOUT row 5 differs from required expected row 5 (frame 3, row 0 of the frame)
    mutant-kills: mbist_access_red                 caught test=mbist: Aborting...; test=mbist,sram_fault=u_lut_g:u_win1, ...
    mutant-kills: config_302                       caught test=reset_core: [432.491 us] ERROR VOUT row 16 differs from required expected row 17 (frame 6, row 0 of the frame)
    mutant-kills: PASS all 21 mutant copies caught

The log of ``mbist_access_red`` gives the assertion: ``%Fatal:
sram_256x16_model.sv:137: ... access within one cycle of A_BIST_EN changing to
1``.

The bad inputs, each of which must fail, with their closing lines::

    $ make mutant-proofs MUTANT_PROOFS=trunk_331_condition LANE_LINE=121
    prove: trunk_331_condition FAIL, sby status UNKNOWN
    prove: lane_74 FAIL, line 121 of rtl/correction_lane.sv is not the sum in formal/lane_drop_top.sv
    mutant-proofs: FAIL
    $ python3 formal/prove.py trunk_331_condition --depth 30 --build build/formal/bad
    prove: trunk_331_condition FAIL, sby status FAIL
    $ python3 formal/prove.py lanes_150_live --build build/formal/bad
    prove: lanes_150_live FAIL, the tied copies are not proved equal (see .../lanes_150_live/equiv.log)
    $ python3 formal/prove.py config_252_issue --build build/formal/bad
    prove: config_252_issue FAIL, sby status UNKNOWN
    $ python3 formal/prove_address.py --mutant trunk_147_writes --build build/formal/bad
    prove: address_trunk_147_writes FAIL, sby status FAIL, 3 s
    $ python3 formal/prove_address.py --flip 0 --build build/formal/bad_flip
    prove: address_trunk_147 FAIL, sby status FAIL, 3 s
    $ python3 formal/prove_address.py --unchecked --build build/formal/bad_unchecked
    prove: address_trunk_147 FAIL, sby status UNKNOWN, 7 s
    $ python3 formal/prove_classifier.py stream --bad first --build build/formal/bad
    prove: line 182 fails in the base case: assert (gate.word_first == gold.word_first);
    prove: classifier_stream_first FAIL, sby status FAIL, 2 s
    $ python3 formal/mutate.py trunk_331 OUT --root RELEASE_1_1
    mutate: rtl/trunk_engine.sv has 344 lines, so no line 374 reads '          trunk_right <= product_limited;\n'
    $ python3 scripts/mutant_kills.py --tables bad.csv    # data_config_192 listed for test=workload
    mutant-kills: data_config_192                  FAIL   still passes test=workload
    mutant-kills: FAIL 1 of 1 mutant copies not caught

The proof ``trunk_331_condition`` at depth 30 found a real counterexample at
step 21 in 158 s. Release 1.1's ``data_config_192.patch`` fails the copy's build
with ``applies only at an offset``.

``make assumption-bad`` then passed as before: each of the twelve bad sequences
lowered its flag in both simulators, and all eight ``assume_*`` copies stopped
their runs (114 s).

Survivors of sign-off's draw
----------------------------

Six survivors of sign-off's draw on release 2.0's RTL come from release 1.1's
logic. Each is the mutant of an existing entry, at the line and in the form that
the draw gives, so no proof was added.

======  ====================================  ======================  ====================================
Number  Mutant                                Proof                   Assumptions and their check
======  ====================================  ======================  ====================================
19      ``config_unit.sv:256``,               ``config_252``          burst order (stream_order_check),
        ``write_index[9]`` stuck at 0 in                              offset writes taken at once
        the hold path                                                 (offset_write_check), scan enable
                                                                      low (A7 of
                                                                      classifier_assumption_check),
                                                                      datapath reset with the power-on
                                                                      reset (reset_order_check)
23      ``correction_lanes.sv:161``,          ``lanes_150``           a row announced only to idle lanes
        ``pending_right[4]`` inverted in                              (lanes_idle_check)
        ``start_right``
26      ``trunk_engine.sv:373``, bit 24 of    ``trunk_331``           none
        ``product`` stuck at 1 after the
        right side
100     ``stream_classifier.sv:49``,          ``classifier_stream``   A0 to A8
        ``entry_word`` stuck at 1 in          to                      (classifier_assumption_check), and
        ``take_word``                         ``classifier_window``   idle lanes (lanes_idle_check)
105     ``trunk_engine.sv:322``,              ``trunk_288``           none
        ``restart`` never reset
107     ``config_unit.sv:239``, the offset    ``config_235``          as survivor 19
        term of ``issue_free`` stuck at 1
======  ====================================  ======================  ====================================

The other proofs rest on these checked assumptions: ``address_trunk_147`` on no
power-on reset in the March (march_reset_check) and TEST_MODE low
(test_mode_check), ``mbist_75`` on TEST_MODE low, and ``mbist_50`` and
``mbist_63`` on the MBIST bus as A7 states it. No proof needed a new assumption.
Each assumption is checked in the bench runs, not proved for every legal input.
``formal/survivor_answers.csv`` names release 2.0's line of every survivor of
the earlier draws and says what holds on 2.0.

Open
----

* Survivors 1, 12 and 97 of the 2.0 draw, in the gating logic, are proved by
  ``make survivor-proofs`` (``runs/gating_survivors.rst``), and
  ``formal/survivor_answers.csv`` has their rows.
* The answers marked open were argued on release 1.1 and were not run again on
  2.0. Two of them now read other code: the row constants have no load
  condition behind ``u_row_gate`` (``row_hold_black``), and each transmit FIFO
  entry is a register of its own behind its gate (``storage``).
* Ungating takes each gate as a register enable of ``GATE | SCE`` sampled at the
  rising edge, which is what the kit's latch-based cell does. No proof covers
  the cell itself.
* ``mbist_50`` and ``mbist_63`` model the offsets macro's read register in
  ``formal/mbist_macro_view.sv`` after the kit's SRAM model. No proof covers the
  macro.
* The draw matches of ``trunk_engine.sv`` bit 1 of ``total_address`` and of
  ``row_hold_black`` name release 1.1's text, which release 2.0's draws can't
  give again.
* The times above are those of one run on this machine, which other runs
  shared.
