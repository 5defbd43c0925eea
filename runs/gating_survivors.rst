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
