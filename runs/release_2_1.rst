Release 2.1
===========

Release 2.1 is release 2.0 with three RTL repairs at the ports, laid out anew from
RTL with the same scripts, settings, floorplan, pad ring, clocks and modes. Each
defect broke a rule of the specification on a legal input, and each has a test in
the testbench that fails on release 2.0's RTL (commit 3a1b117) and passes on
release 2.1's (commit 757af1e, the last commit that changed ``rtl/``).

The figures come from two runs of the same layout:

* release_2_1_record, ``signoff run signoff/decoupage.toml --record`` on the layout
  that ``make final`` built in the project's workspace from the content of commit
  dff5d31 (THREADS=8). It ended in SIGNOFF OPEN, with every check passed but the
  mutant draw, and wrote ``runs/signoff.csv``.
* release_2_1, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
  6d88cd8 with an empty HOME and an empty build folder (section Release run).

Both built the same routed DEF and netlist (SHA-256 eacc95a4... and 99c0e852...).

Defects and repairs
-------------------

**A one-row frame whose VS edge follows its last word.** The interface allows a
rising edge of VIN_VS in the cycle right after a burst's last word. The receiver
then puts the VS marker into that word's receive FIFO entry, and the classifier
raises ``burst_end`` for the row and clears ``row_count`` for the new frame in the
same cycle. The configuration unit loaded the active copy on ``burst_end`` of a row
with ``row_count`` at 1, which such a row never meets, so a frame whose only row was
ended this way was corrected with the previous frame's registers, or with the reset
values after RESET_N. The unit now loads on the ended row's own number
(``row_index`` zero). The other uses of ``row_count`` at a burst's end are the
classifier's own row limit and row number, which take the value from before the
marker, as they must, and the trunk gain select, which does not act at a burst's
end.

**RESET_N inside an MBIST pass.** The SRAM datasheet allows no access in the clock
edge before or after A_BIST_EN changes. Each MBIST port cleared A_BIST_EN with the
same asynchronous reset as its access enables, so RESET_N in the March took
A_BIST_EN low right after an access. The access enables still clear at once, and
A_BIST_EN is now a register without reset that follows the controller's
``mbist_enable`` (itself cleared by the reset) at the next edge, which leaves an
idle edge on each side. At power-on A_BIST_EN is unknown until the first CLK_CORE
edge under RESET_N. The only other way a pass ends is the controller's CLOSE state,
whose idle cycles were already checked.

**A datapath reset clearing the panel outputs between VOUT_CLK edges.** The panel
output registers took the pixel domain's datapath reset, which asserts at once when
the configuration unit's ``datapath_reset`` or the MBIST controller's
``datapath_hold`` rises, both CLK_CORE registers. VOUT_DE, VOUT_LS, VOUT_FS and
VOUT_D then fell a few ns after a CLK_CORE edge. The output registers now take
RESET_N's synchronizer alone as their reset. A datapath reset clears the
transmitter's row state and empties the send FIFO's read side, so the output
registers load zeros at the next rising edge of VOUT_CLK.

=====================  ====================================  ===================================
Test (run)             Release 2.0's RTL                     Release 2.1's RTL
=====================  ====================================  ===================================
One-row frame          row 22 differs, 346 of 1,024          passes
(packets)              pixels
One-row frame after    the row leaves uncorrected, 1,024     passes
RESET_N (reset_pin)    of 1,024 pixels differ
PIXEL_RESET and        outputs fall 3.8 and 10.9 ns after    passes
CORE_RESET with a row  a rising VOUT_CLK edge (reset_core),
on VOUT                0.2 and 4.5 ns (reset_pixel)
MBIST request with a   outputs fall 3.3 ns after a rising    passes
row on VOUT (mbist)    VOUT_CLK edge
RESET_N at core        the SRAM model stops the run:         passes, and a whole pass and two
cycles 150, 1,264,     access within one cycle of A_BIST_EN  corrected frames follow
3,400 and 4,790 of a   changing to 0
pass (mbist)
=====================  ====================================  ===================================

With the SRAM models' stop turned into a message, release 2.0's RTL breaches the
rule at every cut in every macro that the March accesses there. The launch check
of the testbench now requires every change of the four outputs to come in the time
step of a rising VOUT_CLK edge, and allows a fall between edges only while RESET_N
is low. A bench copy that holds VOUT_DE high while RESET_N is low is caught
(``doc/verification.rst``).

Layout before and after
-----------------------

The same scripts and settings laid the repaired RTL out without change. The
layout stages take about 10 minutes on 8 threads, and detailed routing ended with
no violation.

===================================  ===========  ===========
Figure                               Release 2.0  Release 2.1
===================================  ===========  ===========
Synthesized cells                    28,761       28,656
Placed cells                         36,524       37,342
Setup slack, slow corner (ns)        +0.270       +0.373
Hold slack, fast corner (ns)         +0.089       +0.085
Scan shift setup, slow (ns)          +1.750       +2.835
Register spread at the tree (ns)     0.201        0.169
Mean register latency, slow (ns)     2.50         2.39
Hold cells                           1,088        741
Delay cells among them               462          423
Core power, workload, typical (mW)   22.66        21.79
Clock network (mW)                   7.62         6.72
Registers (mW)                       10.05        10.04
Logic (mW)                           2.37         2.40
SRAMs (mW)                           2.62         2.62
Pad power (mW)                       40.87        40.86
Static drop, VDD and VSS (mV)        1.75, 2.27   1.65, 2.12
Utilization of the core, routed      54.2%        54.3%
===================================  ===========  ===========

The three repairs add no logic of note. The new layout's clock tree came out
shorter, with less spread, so the clock network draws 0.9 mW less and fewer hold
cells are needed, mainly between scan neighbours on different gated branches (229
against 387) and at the panel outputs (226 against 301). ``make hold-cells`` lists
them by cause.

Verification
------------

The testbench passes in Verilator, the simulator and sign-off's gate simulation,
with latency 212.5 ns, row rate 75.75 kHz and 5,133 MBIST cycles. Coverage is
98.9% of lines and 97.1% of branches. ``make gating-checks`` passes with 20
checkers armed in every run of both simulators, after the configuration unit's
checker took the repaired load. ``make gating-proofs`` proves all six gated units
equal to release 1.1 with the three repaired files taken from commit 757af1e on
both sides, and refutes the broken active gate. ``make mutant-proofs`` proves every
entry on the moved lines, ``make mutant-kills`` catches all 21 mutant copies after
five of them were written against the new lines, and ``make survivor-proofs``
gives 15 proofs passed and 15 bad proofs refuted, now with the RTL of 757af1e.

``make assumption-runs`` and ``make survivor-assumptions`` fail, in the three mbist
runs alone: ``march_reset_check`` stops every RESET_N in the March, and the mbist
runs now pull RESET_N there, which the interface allows. The proof of
``trunk_engine.sv:147`` (``make mutant-proofs``) assumes no such reset, so it no
longer rests on a guarantee that the bench runs show.

Sign-off's mutant draw on release 2.1's RTL is the draw of release 2.0 at the
moved lines: 25 of 30 over all modules (bar 26) and 16 of 20 in control logic (bar
14), with the same five survivors and four control survivors, whose proofs
``runs/gating_survivors.rst`` and ``runs/mutant_proofs_2_0.rst`` give. The draws with seeds 2 to 8
(``runs/mutant_draws.rst``) were not run again.

Release run
-----------

A fresh clone of commit 6d88cd8, with an empty HOME and an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` in 6,842 s. It built the layout to
the same routed DEF and netlist as release_2_1_record, ran the sign-off command
under the release bars, the extra rule decks in their own run and every own
check::

    SIGNOFF FAIL decoupage (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... power_mw=62.65 period_ns=8.474 setup_slack_ns=0.37262 hold_slack_ns=0.084927 ... core_power_mw=21.786
    extra decks: ran 863 KLayout rules, density; markers in build/signoff/decoupage_extra/drc
    extra decks: drc pass in 6349 s, 3 items, failed only under pending rows: none; no marker of Slt.c.TM2, Pad.dR

Every check passed but the mutant draw, which fails under the release bars
because an open item may not stand there. The record check passed against the
figures of release_2_1_record. The lock check is not applicable outside the
project's workspace, where ``signoff lock`` passes. All eleven own checks passed,
each with its bad input where it has one: the floorplan and constraint checks,
the scan chains (1,782 to 1,783 flops, 22 lockup latches, shift and capture
simulated), the port clocks, the four-state reset on the RTL and both netlists,
the supply shapes, the power at the slow and fast corners, the current density
(worst 0.132 of the limit) and the gating report.

``make handoff`` then wrote release 2.1's views in the same clone and passed their
read-back::

    pad table: 81 passed, 0 failed
    lef check: 67 passed, 0 failed
    handoff compare: 336 passed, 0 failed

``runs/manifest_2_1.sha256`` holds the sums of the views, the routed DEF and the
netlist, and ``make handoff`` on the workspace layout gave the same 16 sums.

Bad inputs and what was not run
-------------------------------

Releases 1.0 to 1.2 were not rebuilt (``make releases``), since nothing that they
build from changed. The bad inputs of the bench checks were run on the workspace
after the release run: ``make gating-bad`` caught a tied-low gate in each of the
six gated units, ``make assumption-bad`` saw each of the eight checks stop its run
(``assume_march`` trivially, since the mbist runs now break that check anyway),
and ``make survivor-assumptions-bad`` saw both new checks catch their bad inputs in
both simulators.
