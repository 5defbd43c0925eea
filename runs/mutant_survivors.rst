Surviving mutants
=================

The sign-off run of the routed chip (bond_pads) left nine mutants alive: four of
the 30 drawn over all modules and five of the 20 drawn in control logic. Each had
an argument from the RTL and no test. Every survivor was applied as a source edit
to a copy of the RTL (``formal/mutate.py``, one edit of the line that the sign-off
command names), then either simulated against a directed stimulus or proved equal
to the original. The RTL is unchanged.

Cause
-----

One survivor is reachable. The datapath reset after a CORE_RESET or PIXEL_RESET bit
lasts four core cycles, and the mutant at ``config_unit.sv:302`` shortens it to
three. In some clock phases the pixel domain then leaves reset one VIN_CLK edge
sooner. No burst can come that close to a reset packet, because every burst keeps
32 cycles after a packet, but a VS edge can. A VS that rises in the pixel domain's
last cycle of reset starts no frame in the design and starts one in the mutant,
which then corrects a row that must be ignored.

Two survivors change a register that no output reads at that time, and closed as
proofs. The other six need a condition that the timing of "Decoupage-IRC
interface" never produces: a row that waits for the lanes, a burst dropped in
part, or a faulty SRAM. They stay argued.

Fix
---

reset_core now ends with a second CORE_RESET, a VS 11 cycles after the packet, a
row that must be ignored and two frames corrected from zero trunk drop. The gap
was found by simulation of the RTL with probes on the reset synchronizers in a
scratch copy. The model takes a VS marked as inside a reset without starting a
frame. The bench already has the twelve runs that the sign-off command allows, so
the part was added to reset_core rather than given a run of its own.

``make mutant-proofs`` (``formal.mk``) proves ``trunk_engine.sv:331`` and
``trunk_engine.sv:288`` by k-induction on the trunk engine, cut at its SRAM pins.

::

  prove: trunk_331 PASS, sby status PASS
  prove: trunk_288 PASS, sby status PASS
  mutant-proofs: all proved

To see the target fail, ``make mutant-proofs MUTANT_PROOFS=trunk_331_condition``
was run on the mutant that sticks ``multiply_right`` at 1 as a condition, which
fifo_full and packets catch. It ended in an induction counterexample, status
UNKNOWN, and the target failed. With ``--depth 30`` the same proof found a real
counterexample at 30 steps (``BMC failed!``) after about 3 minutes.

The directed part was seen to kill the reset mutant in a scratch build before the
sign-off run (1,024 of 1,024 pixels differ in the first ignored row) and passes on
the RTL.

Results
-------

``make bench`` passed all twelve runs in Verilator and in the simulator.
reset_core took 0.9 s in Verilator and 1.0 s in the simulator, against 10 s a run.
The sign-off check was then run as ``signoff run signoff/decoupage.toml --only
bench,mutants,coverage --out build/signoff/verif``.

::

  PASS  bench        16 of 16 items passed, 11 s
  PASS  coverage     3 of 3 items passed, 11 s
  PASS  mutants      2 of 2 items passed, 98 s
  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
  107,control,caught,test=reset_core,"rtl/config_unit.sv:302: bit 0 of a constant inverted ..."

The gate-level check was run on copies of the synthesized and final netlists of
the current layout build, with ``signoff run signoff/decoupage.toml --only gatesim
-D synthesis=DIR -D layout=DIR``. Every run, reset_core included, passed on both
netlists from three random starts and from all ones.

::

  PASS  gatesim      24 of 24 items passed, 49 s

The draw is the same as in bond_pads: the same 50 mutants with the same numbers and
changes, so no new survivor appeared.

=====================================  ==============  ==============
Figure                                 bond_pads       This run
=====================================  ==============  ==============
Mutants caught, all modules            26 of 30        26 of 30
Mutants caught, control logic          15 of 20        16 of 20
Survivors proved equal (own target)    none            2
Lines covered                          98.8%           98.8%
Branches covered                       97.0%           97.0%
Bench, sign-off's Verilator runs       12.2 s          10.6 s
=====================================  ==============  ==============

=============================  ==========================================================
Former survivor                Answer
=============================  ==========================================================
config_unit.sv:302             Caught by reset_core
trunk_engine.sv:331            Proved, ``make mutant-proofs`` (trunk_331)
trunk_engine.sv:288            Proved, ``make mutant-proofs`` (trunk_288)
trunk_engine.sv:147            Argued: one address permutation for every functional
                               access of both banks
mbist_port.sv:41               Argued: the same March on the red table in the upper half
correction_lanes.sv:150        Argued: no row waits, lanes idle at least 102 core cycles
config_unit.sv:235             Argued: an offset write meets a read only for a waiting row
config_unit.sv:252             Argued: as config_unit.sv:235
stream_classifier.sv:49        Argued: needs a burst dropped in part, which never occurs
=============================  ==========================================================

Open
----

* The sign-off command does not read ``make mutant-proofs``, so it still counts the
  two proved mutants as survivors. Its figures above are the bars it judges.
* The six argued mutants have neither a test nor a proof. For
  ``trunk_engine.sv:147`` a proof needs a model of both total banks and of the
  frame's row count. For the lanes mutants the margin of 102 core cycles was
  measured in the nine case runs, at 80 MHz with minimum blanking, not proved.
* reset_core's new part rests on the design's own reset length, which the interface
  leaves open. If the length changes, the run fails and its gap must be found again.
