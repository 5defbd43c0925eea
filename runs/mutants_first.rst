Mutants and the MBIST fault runs
================================

The sign-off command's mutant check was run with the ten bench runs at commit
e886637 (``signoff run signoff/decoupage.toml --only lock,design,bench,mutants,coverage``).

::

  FAIL  mutants      1 of 2 items passed, 121 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  coverage     3 of 3 items passed, 13 s

Control logic passed with 15 of 20. Three of the seven survivors over all modules
were in the MBIST path (a March that never writes, an inverted BIST write enable, a
port that never compares). The MBIST run can only see a pass, so none of them
changed its result.

Fix
---

Two SRAM models of the bench's own, equal to the kit's models on 200,000 random
cycles on both ports, can stick one cell of one chosen instance at 1
(``+sram_fault=NAME``). Two new MBIST runs fault ``u_lut_b`` and ``u_tot1`` and
expect exactly that macro's flag on VOUT_D[7:0] and BIST_FAIL high. Sign-off's
bench, mutant and gate-level runs load these models through ``[[macro]]``.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Mutants, all modules         23 of 30    26 of 30
Mutants, control logic       15 of 20    15 of 20
Lines covered                98.8%       98.8%
Branches covered             96.8%       96.8%
Bench runs, Verilator time   6 s         10.4 s
===========================  ==========  ==========

Survivors
---------

Each survivor below was tried with a directed case or read against the
specification, and none can be caught by input within the specification.

==============================  ===========================================================
Survivor                        Why no legal input shows it
==============================  ===========================================================
trunk_engine.sv:147             Bit 1 of the totals address is inverted for the write and
                                the read alike, so the feeds come back unchanged
trunk_engine.sv:331             The product bit changes after the right-side result has
                                been taken, and the next restart clears it
correction_lanes.sv:150         A row finishes before the next is ready, so the pending-row
                                path is never taken
config_unit.sv:252              The index bit is lost only while an offset write waits,
                                and an offset write never waits
config_unit.sv:235 (control)    Offsets are read within about 20 core cycles of a row's
                                end, and an offset packet ends at least 36 pixel clocks
                                after it
==============================  ===========================================================

The all-modules figure passes with no margin. A heavy trunk run (two frames of 40
rows, trunk voltages up to 689) and offset writes to rows 512 and above were tried
and caught none of these survivors, so they were not added.
