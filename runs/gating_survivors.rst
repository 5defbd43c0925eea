Gating survivors of the mutant draw
===================================

Release 2.0 gates the core's clocks through ``rtl/clock_gate.sv``, and the
sign-off command's own mutant draw on its RTL (commit f992d75) catches 25 of 30
mutants over all modules, where the bar is 26, and 16 of 20 in control logic.
Three survivors lie in the new gating logic. The command's own proof of each ended
undecided or disproved, because it cuts out the macros and allows any input. This
record replaces their written reasons by proofs under the chip's guarantees and
checks each guarantee in every bench run.

The runs were made on the working tree of commit fc311fb, whose ``rtl/`` is that of
f992d75 (the proof script refuses any other), with the targets of ``survivors.mk``
read beside the Makefile (``make -f Makefile -f survivors.mk TARGET``) on three
cores.

Survivors
---------

========  ===================================================  ==========================================
Survivor  Sign-off change                                      Mutant as a source edit
========  ===================================================  ==========================================
1         ``correction_lanes.sv:391``, ``!offset_write_q``     ``lanes_391``: ``offset_capture <=
          stuck at 1 in ``offset_capture``                     offset_enable_q && 1'b1``
12        ``async_fifo.sv:72``, ``push`` stuck at 1 in the     ``fifo_72``: the enable of entry 4 of the
          enable of ``u_rx_fifo.gen_entry[4]``                 28-bit FIFO without ``push``
97        ``correction_lanes.sv:167``, ``row_ready`` stuck at  ``lanes_167``: ``.enable (1'b1 ||
          1 in the enable of ``u_request_gate``                row_start)``
========  ===================================================  ==========================================

The edits are entries of ``formal/survivor_proofs.py`` in the form of
``formal/mutate.py``, whose ``apply`` writes them and refuses a line that reads
otherwise. The FIFO edit picks the receive FIFO by its width, so the send FIFO
keeps its push, as in the draw.

Proofs
------

``formal/survivor_proofs.py`` builds each proof as ``formal/prove_gating.py`` does
and reuses its functions: both copies have their clock gates turned into register
enables, their macros cut at the pins (read data a free input shared by both
copies), and the lanes' multipliers cut into free products. The RTL's copy is
compared with the mutant's at every output, every macro pin and every register of
the same name, in every cycle, from a start of zeros, with Yosys and SymbiYosys
(k-induction with Yices, depth 8). Only a pass counts.

No output needed a valid bit. The interface specification says nothing about the
internal outputs of these units, and none was qualified: the lanes' four outputs
and 48 macro pins, and all 15 outputs of the receive path, are equal in every
cycle. Registers that the mutant may change while nothing reads them are compared
under the condition that reads them, and the invariants that induction needs are
asserted on the RTL's copy, so they are proved too.

Survivor 1, offset capture after a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads the offset words also in the cycle after an offset write. The
wrapper drives the macro's ``A_REN`` with ``enable & ~write``, so a write never
reads. The kit's datasheet of RM_IHPSG13_1P_512x64_c2_bm_bist (sections Operation
Tables and Timing Diagrams) and its behavioural model (module
SRAM_1P_behavioral_bm_bist) update ``A_DOUT`` only on a read or a write-through,
both with ``A_REN`` high, and hold it through a write and an idle cycle.
``tb/sram_512x64_model.sv`` does the same, since its write-through read needs
``A_REN`` as well. The proof models the offset macro so: its read data is free
after a read on either port and held otherwise.

Under that model, and with the BIST port reading only while the lanes are in
reset as the MBIST controller ensures, the capture after a write loads the word of
the row's own read, which the RTL's words already hold. The offset words are
compared while a row is in the lanes and no offset read is under way, which
covers every cycle in which stage c reads them. In those cycles the RTL's words
are asserted equal to the macro's read data.

Survivor 12, receive FIFO entry without its push
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads entry 4 in every pixel clock cycle in which the write pointer
stands at it. That entry holds a word still to be read only when the FIFO is full,
and the mutant overwrites it then even without an arriving word. So the proof
assumes that the write side never sees the FIFO full, which is more than "never
full when a word arrives".

The unit is the receive path of ``formal/survivor_rx_path.sv``: both datapath reset
synchronizers from one request, the FIFO and the stream classifier, wired as in
``decoupage_core`` with TEST_MODE low and the written words free. The pixel clock
and the core clock are free and unrelated (``multiclock on``). Entry 4 is compared
while it holds an unread word, the other entries in every cycle. The invariants
are the order of the pointers and their synchronized copies within one lap of 8,
the Gray registers against their pointers, and each reset synchronizer's first
stage released before its second. The classifier takes a word only with
``fifo_valid``, so all its outputs are equal in every cycle.

Survivor 97, request gate without the row-ready term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant opens the request gate in every cycle, which clears a held request
while the lanes are busy. Under the assumption of ``formal/lanes_idle_view.sv``,
that a row is announced only to idle lanes with no request held, the proof shows
that ``pending_valid`` stays low in the RTL, and with it the mutant equals the RTL.

Bad proofs
~~~~~~~~~~

Each proof has a bad twin that must end with a counterexample. The offset proof on
copies whose 512 x 64 macros read through their writes fails at step 5 on the
offset words in use. The FIFO proof without its assumption fails at step 33 on
entry 4 while it holds an unread word. The request proof without the idle lanes
fails at step 3 on ``pending_valid``.

===========================  ==================================  ======  =====
Proof                        Assumptions                         Result  Time
===========================  ==================================  ======  =====
``lanes_391``                SRAM read data held between reads,  Proved  37 s
                             MBIST reads in reset
``fifo_72``                  Receive FIFO never full             Proved  2 s
``lanes_167``                Lanes idle at a row request         Proved  59 s
``lanes_391_write_through``  The macro reads through writes      Fails   5 s
``fifo_72_full``             None                                Fails   46 s
``lanes_167_busy``           None                                Fails   3 s
===========================  ==================================  ======  =====

The times are the solver's in one run of ``make survivor-proofs``, which took
2 min 42 s in all.

::

  prove: lanes_391 PASS, sby status PASS (see /work/main/build/survivors/proofs/lanes_391)
  prove: fifo_72 PASS, sby status PASS (see /work/main/build/survivors/proofs/fifo_72)
  prove: lanes_167 PASS, sby status PASS (see /work/main/build/survivors/proofs/lanes_167)
  prove: lanes_391_write_through fails at offset_odd_word_q
  prove: lanes_391_write_through PASS, the bad proof fails as it must
  prove: fifo_72_full fails at u_rx_fifo.storage
  prove: fifo_72_full PASS, the bad proof fails as it must
  prove: lanes_167_busy fails at pending_valid
  prove: lanes_167_busy PASS, the bad proof fails as it must
  survivor-proofs: PASS, three survivors proved and three bad proofs refuted

Assumption checks
-----------------

Two guarantees had no check, and ``formal/survivor_assumptions.sv`` binds one for
each. The others were already checked by ``formal/assumption_checks.sv``:
``lanes_idle_check``, ``mbist_access_reset_check`` and ``test_mode_check`` (TEST_MODE
low, which keeps the internal scan enable low as the proofs tie it).

===================  ======================================  ===================================
Check                Stops the run when                      Bad input
===================  ======================================  ===================================
``rx_full_check``    the receive FIFO's write side sees it   CLK_CORE at 16 ns
                     full at a pixel clock edge              (``+period_ns=16``), slower than
                                                             VIN_CLK, in workload
``sram_hold_check``  a 512 x 64 macro's read data changes    A copy of the RTL whose macros read
                     without a read at the edge before       through their writes (``A_REN``
                                                             from ``enable`` alone)
===================  ======================================  ===================================

``make survivor-assumptions`` runs the twelve bench runs in Verilator and in the
simulator with both files bound in, 14 checks armed in each run: the eight
existing ones, the FIFO check and the read data check in each of the five
512 x 64 macros. Every run passed in both simulators with all 14 armed (24 lines
of the form below), and both simulators gave the same records.

::

  survivor-assumptions: verilator test=workload PASS, 14 checks armed
  survivor-assumptions: simulator test=workload PASS, 14 checks armed
  survivor-assumptions: verilator records, the receive FIFO held 4 of 8 words at most, the lanes were idle for 97 cycles at least before a row request
  survivor-assumptions: simulator records, the receive FIFO held 4 of 8 words at most, the lanes were idle for 97 cycles at least before a row request
  survivor-assumptions: PASS, every run of both simulators keeps the survivor proofs' assumptions

``make survivor-assumptions-bad`` runs each bad input in both simulators, and each
run must print its check's message.

::

  survivor-assumptions-bad: rx_full PASS, verilator stopped '+test=workload +period_ns=16' with: the receive FIFO was full
  survivor-assumptions-bad: rx_full PASS, simulator stopped '+test=workload +period_ns=16' with: the receive FIFO was full
  survivor-assumptions-bad: sram_hold PASS, verilator stopped '+test=workload +period_ns=8.474' with: changed without a read
  survivor-assumptions-bad: sram_hold PASS, simulator stopped '+test=workload +period_ns=8.474' with: changed without a read
  survivor-assumptions-bad: PASS, each new check caught its bad input

Before and after
----------------

========  ========================================  =============================================
Survivor  Before                                    After
========  ========================================  =============================================
1         Argued: the macro holds its read data     Proved at the lanes' outputs under the kit's
          through a write                           read data rule and MBIST in reset, both
                                                    checked in every bench run
12        Argued: no legal input fills the          Proved at the receive path's outputs with
          receive FIFO                              unrelated clocks, under a FIFO never full,
                                                    checked in every bench run
97        Argued: the assumption runs show no       Proved at the lanes' outputs under idle lanes
          held request                              at each request, checked in every bench run
========  ========================================  =============================================

What stays open
---------------

The sign-off command still counts all three as survivors, because its rule allows
any input and no macro model. The draw stays at 25 of 30, and the mutant check stays
open.

The assumptions are checked in the twelve bench runs, not proved for every legal
input. That the receive FIFO never fills rests on the reader taking a word in every
core cycle at 118 MHz against at most 80 MHz, with 4 of 8 words the most seen. The
lanes' idle time rests on the measured margin of 97 core cycles. The read data
check watches the bench's SRAM model, which behaves as the kit's, not the silicon.

The proofs compare the units' outputs, not the chip's pins, and start from zeros.
The receive path is a hand copy of the core's wiring. Clock gates are taken as
register enables, and the synchronizers sample without metastability.

Survivors of draws 2 to 8
-------------------------

``make mutant-draws`` drew seeds 2 to 8 on the same RTL (Mutant draws on both
releases, section Release 2.0), and 15 of their survivors had no row in
``formal/survivor_answers.csv``. Each has one now. Eleven are proved by twelve new
proofs of ``formal/survivor_proofs.py``, the three in the configuration unit's clock
gates are argued only, and one is a real behaviour that the locked bench misses.

====  ======  ========================================  ======  ==========================
Draw  Number  Sign-off change                           Answer  Evidence
====  ======  ========================================  ======  ==========================
2     8       ``current_estimator.sv:306``,             proof   ``estimator_306``
              ``c_current_b`` never reset
2     19      ``correction_lanes.sv:381``,              proof   ``lanes_381``
              ``offset_capture`` inverted
3     12      ``current_estimator.sv:427``,             proof   ``estimator_427`` and
              ``row_ready_index`` never reset                   ``lanes_ready_index``
3     21      ``correction_lanes.sv:172``,              proof   ``lanes_172_index``
              ``pending_index[1]`` stuck at 1
3     29      ``trunk_engine.sv:343``,                  proof   ``trunk_343_count``
              ``multiply_count`` never reset
3     108     ``correction_lanes.sv:391``, the capture  proof   ``lanes_391_inverted``
              condition inverted
4     14      ``clock_gate.sv:10``, clock inverted at   open    argued
              ``gen_gain[36]``
4     94      ``trunk_engine.sv:343``,                  proof   ``trunk_343_done``
              ``multiply_done`` never reset
5     2       ``correction_lanes.sv:200``,              proof   ``lanes_200``
              ``row_level_step`` never reset
5     10      ``clock_gate.sv:10``, clock inverted at   open    argued
              ``gen_gain[43]``
5     21      ``correction_lanes.sv:180``,              proof   ``lanes_180_idle``
              ``!row_idle`` stuck at 0 in
              ``pending_valid``
5     29      ``trunk_engine.sv:159``,                  proof   ``trunk_159``
              ``total_write_data`` never reset
6     11      ``clock_gate.sv:10``, clock inverted at   open    argued
              ``gen_buffer[7]``
7     97      ``correction_lanes.sv:172``,              proof   ``lanes_172_valid``
              ``pending_valid`` never reset
7     98      ``current_estimator.sv:447``,             test    escape, no test added
              ``row_ready`` inverted as the condition
              of ``feed_left``
====  ======  ========================================  ======  ==========================

Proofs of the draw survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proofs are built as those above: clock gates as register enables, macros cut,
the lanes' multipliers cut, every output, macro pin and same-named register compared
in every cycle from a start of zeros, and the scan enable tied low as
``test_mode_check`` keeps it. A register that loses its reset moves to a process of
its own on the same gated clock, so that after a reset it keeps a free value where the
RTL has zero.

* ``c_current_b``, ``row_level_step`` and ``total_write_data`` are compared only where
  they are read: with ``c_valid``, from the row start to its last slot in stage a,
  and in the walk's two total steps or a bank access. The banks' data pins are
  compared with an access and a write. ``multiply_done`` is compared out of reset,
  since it loads a zero at the first edge in reset.
* ``row_ready_index`` is an output of the estimator, so ``estimator_427`` compares it
  while ``row_ready`` is high, and ``lanes_ready_index`` proves that lanes which read
  zero in its place without ``row_ready`` are equal to the RTL's.
* The inverted capture, as a flop or as its condition, loads the offset words in
  every cycle but the one after the read. The row's words arrive in the fifth cycle
  of the row instead of the fourth, which is still the cycle in which stage c first
  adds them with ``slot_valid[5]``. The proof compares the words in those cycles,
  under the two guarantees of ``lanes_391``.
* The three held-request mutants need the lanes idle at every row request
  (``lanes_idle_check``), under which no request is ever held.
* Without its reset, ``multiply_count`` may finish a multiply after the reset. Its
  product is zero, since ``product`` and ``gain_shift`` are reset, so only
  ``trunk_ready`` rises early, and the lanes leave that input unread. The view
  ``formal/survivor_multiply_view.sv`` marks the first restart after a reset. Before
  it the multiplier's state and ``trunk_ready`` are not compared, and the RTL's copy
  is asserted at rest.

Each proof has a bad twin, which compares what the proof leaves out or drops the
guarantee, and must end with a counterexample. The idle-lanes twin of
``lanes_172_index`` fails on the invariant of no held request, because the stuck
bit is read only after a held request has waited out a row of 512 words, which is
beyond the depth.

``make survivor-proofs`` ran all 15 proofs and 15 bad proofs in one run of 1,005 s
on the working tree over f992d75's RTL, read as ``make -f Makefile -f survivors.mk``
(the Makefile includes the file as well, and make warns of the repeated recipes).
The solver's times in that run:

==========================  ======  =====  ============================  ===========  =====
Proof                       Result  Time   Bad proof                     Fails at     Time
==========================  ======  =====  ============================  ===========  =====
``estimator_306``           Proved  0 s    ``estimator_306_always``      c_current_b  0 s
``lanes_381``               Proved  52 s   ``lanes_381_early``           offset word  2 s
``estimator_427``           Proved  0 s    ``estimator_427_always``      output       0 s
``lanes_ready_index``       Proved  85 s   ``lanes_ready_index_zero``    row_index    1 s
``lanes_172_index``         Proved  75 s   ``lanes_172_index_busy``      invariant    1 s
``trunk_343_count``         Proved  16 s   ``trunk_343_count_ready``     trunk_ready  208 s
``lanes_391_inverted``      Proved  40 s   ``lanes_391_inverted_early``  offset word  2 s
``trunk_343_done``          Proved  18 s   ``trunk_343_done_reset``      register     2 s
``lanes_200``               Proved  99 s   ``lanes_200_always``          level_step   1 s
``lanes_180_idle``          Proved  107 s  ``lanes_180_idle_busy``       pending      1 s
``trunk_159``               Proved  27 s   ``trunk_159_pins``            A_DIN        0 s
``lanes_172_valid``         Proved  78 s   ``lanes_172_valid_busy``      pending      1 s
==========================  ======  =====  ============================  ===========  =====

The three proofs of the own draw passed in the same run (``lanes_391`` 40 s,
``fifo_72`` 2 s, ``lanes_167`` 65 s) and their bad twins failed as before. Last
lines::

  prove: lanes_172_valid PASS, sby status PASS (see /work/main/build/survivors/proofs/lanes_172_valid)
  prove: trunk_343_count_ready fails at trunk_ready
  prove: trunk_343_count_ready PASS, the bad proof fails as it must
  prove: lanes_172_valid_busy fails at pending_valid
  prove: lanes_172_valid_busy PASS, the bad proof fails as it must
  survivor-proofs: PASS, 15 proofs passed and 15 bad proofs refuted

No proof needed a new guarantee, so ``formal/survivor_assumptions.sv`` is unchanged
and ``make survivor-assumptions`` was not run again.

The feed escape
~~~~~~~~~~~~~~~

With ``row_ready`` inverted, ``feed_left`` loads in the cycle of the row's last pixel,
whose gate opens with ``d_valid & d_row_end``, and not in the next. The sums take that
pixel only at the end of the cycle, so the stored left feed misses the row total T in
its prefix sum, and F_L falls by at least floor(T/2048). Any legal row whose mean
estimate is 2 or more shows it. The feed reaches the panel only through the next
frame's trunk drop, and in the bench's cases, whose frames are short, it moves no
output code. A case with two frames of a few hundred bright rows each, K_trunk at its
maximum and full gains would change the last rows of the second frame. No such case
was added, because the bench and its cases are locked, and the run time it needs has
not been measured against the bench's 40 s budget.

Still open
~~~~~~~~~~

* The draw 7 survivor in ``feed_left`` is a real behaviour that the bench misses.
* The three inverted clocks of the configuration unit's gates (``gen_gain[36]``,
  ``gen_gain[43]``, ``gen_buffer[7]``) are argued only. The word loads at the falling
  edge of the cycle of its write, with the value that the rising edge would load,
  since ``payload_data`` and ``word_data`` are flops of the core clock. A gain word is
  read only by the active copy at the end of a frame's first row, and slot 7 only by
  a packet's writes. The blanking after a packet and the writes' completion within 32
  VIN_CLK keep each load out of its reader's cycle. A proof needs both clock edges
  or a checked guarantee of no register write at the active load, and neither was
  made.
* The sign-off command still counts all 15 as survivors. Its draws are unchanged.
* The new proofs are unit proofs from a start of zeros, with clock gates as register
  enables. ``estimator_427`` rests on ``lanes_ready_index`` and on the wiring of
  ``decoupage_core``, where the lanes are the index's only other reader.
