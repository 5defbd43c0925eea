Release 2.2
===========

Release 2.2 is release 2.1 with one RTL repair in the trunk engine, laid out anew
from RTL with the same scripts, settings, floorplan, pad ring, clocks and modes.
The defect broke the trunk drop rule of the specification on a legal input, and the
bank_invalidate run of the testbench now fails on release 2.1's RTL (commit
757af1e) and passes on release 2.2's (commit e830ed0, the last commit that changed
``rtl/``).

The figures come from two runs of the same layout:

* release_2_2_record, ``signoff run signoff/decoupage.toml --record -j 8`` on the
  layout that ``make final`` built in the project's workspace from the content of
  commit 79c1117 (THREADS=8). It ended in SIGNOFF OPEN, with every check passed
  but the mutant draw, and wrote ``runs/signoff.csv`` (committed in ad32ee0).
* release_2_2, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
  ad32ee0 with an empty HOME and an empty build folder (section Release run).

Defect and repair
-----------------

**Two VIN_VS edges a few cycles apart.** The interface lets a rising edge of VIN_VS
come in any cycle with VIN_DE low and sets no time between two edges, so a frame
without rows can be only a few cycles long. The trunk engine holds each
``frame_start`` back by 20 core cycles before its frame switch, so that the feeds
of a row ended by the VS marker are stored first. A second ``frame_start`` inside
that wait reloaded it, and the two switches became one. The frame after the empty
frame then took the row count and the feed totals of the frame before it, where
the specification asks for a trunk drop of zero on both sides, because the
previous frame had no rows.

A ``frame_start`` that comes while the wait is running now sets ``frame_invalid``,
so the one switch that is left loads a row count of zero and zero totals,
remainders and distances, as after a BANK_INVALIDATE. Every state that the switch
loads takes ``frame_invalid`` into account, except the bank parity, which still
toggles once for the two frames. That does no harm, because no row reads the
previous bank while its row count is zero, and the next switch takes the new
frame's own bank. A frame with rows cannot end inside the wait, because a row's
1,024 words take at least 1,024 core cycles. ``frame_start`` feeds only the trunk
engine, and no other unit passes it through a delay. The configuration unit loads
its active copy on the first accepted row of a frame, which an empty frame never
has.

The repair is one line of ``rtl/trunk_engine.sv`` and one comment line, so the
file keeps its line numbers, and the mutant entries, proofs and patches that name
them needed no change.

=========================  ==========================================  ===============
Test (bank_invalidate)     Release 2.1's RTL                           Release 2.2's RTL
=========================  ==========================================  ===============
Frame of 3 rows after an   rows 39 to 41 differ in 893, 1,013 and      passes
empty frame whose VIN_VS   1,023 of 1,024 pixels, corrected with the
edges are 2 cycles apart   first frame's totals
Frame of 8 rows after it   passes                                      passes
Frame of 3 rows after an   rows 50 to 52 differ in 606, 916 and        passes
empty frame whose edges    1,006 of 1,024 pixels, corrected with the
are 10 cycles apart        totals of the frame of 8 rows
=========================  ==========================================  ===============

The tree of commit f5c68c8 with release 2.1's trunk engine fails the run at these
rows in Verilator. The same frames fail with the second empty frame's edges 11 and
12 cycles apart and pass with 13 or more, in a trial of the bench on release 2.1's
RTL that was not kept. The case generator stops unless each frame after an empty one differs from
the same rows under the earlier totals in at least 1,024 subpixels (6,962 and
4,780), and the frame of 8 rows from zero drop (4,243). The reference model's unit
tests cover edges 2, 3, 10 and 14 cycles apart. The other eleven runs are
unchanged.

Layout before and after
-----------------------

The same scripts and settings laid the repaired RTL out without change, in about
10 minutes on 8 threads, and detailed routing ended with no violation.

===================================  ===========  ===========
Figure                               Release 2.1  Release 2.2
===================================  ===========  ===========
Synthesized cells                    28,656       28,792
Setup slack, slow corner (ns)        +0.373       +0.257
Hold slack, fast corner (ns)         +0.085       +0.089
Register spread at the tree (ns)     0.169        0.146
Mean register latency, slow (ns)     2.39         2.43
Hold cells                           741          1,017
Delay cells among them               423          474
Core power, workload, typical (mW)   21.79        22.27
Clock network (mW)                   6.72         7.21
Registers (mW)                       10.04        10.05
Logic (mW)                           2.40         2.38
SRAMs (mW)                           2.62         2.63
Pad power (mW)                       40.86        40.87
Static drop, VDD and VSS (mV)        1.65, 2.12   1.72, 2.18
Panel out margins, setup and hold    0.46, 0.58   0.26, 0.50
===================================  ===========  ===========

The worst setup path is now the panel output window, from the status flag
synchronizer ``u_core.u_panel_tx.u_show_sync.stage2`` to VOUT_D[19] (+0.257 ns).
The worst path between registers has +0.523 ns. Synthesis of the changed RTL gave
136 more cells, and the placement, the tree and the repairs that follow differ
throughout, so the layout is a new one. Its tree has less spread, but the flow's
hold repair added 276 more cells: 429 between scan neighbours on different gated
branches (229 in release 2.1), of which 44 are needed to keep a 0.1 ns margin on
the routed layout and none to meet sign-off's 0 ns, and 299 at the panel outputs
(226). ``make hold-cells`` lists them by cause. They cost about 0.5 mW of
clock network power, and the core still draws 64% of the goal.

Verification
------------

The testbench passes in Verilator, the simulator and sign-off's gate simulation,
with latency 212.5 ns, row rate 75.75 kHz and 5,133 MBIST cycles. Coverage is
98.9% of lines and 97.1% of branches. ``make gating-checks`` passes with 20
checkers armed in every run of both simulators. ``make gating-proofs`` proves all
six gated units equal to release 1.1, whose trunk engine gets the same one-line
repair (the script requires the line to stand there exactly once), and refutes the
broken active gate. ``make mutant-proofs`` proves every entry, ``make
mutant-kills`` catches all 21 mutant copies, and ``make survivor-proofs`` now
requires the RTL of e830ed0.

``make assumption-runs`` and ``make survivor-assumptions`` fail as in release 2.1,
in the three mbist runs alone, where ``march_reset_check`` stops each RESET_N in
the March. Every check holds in the new frames of bank_invalidate.

Sign-off's mutant draw on release 2.2's RTL is release 2.1's draw: 25 of 30 over
all modules (bar 26) and 16 of 20 in control logic (bar 14), with the same five
survivors and four control survivors.

Release run
-----------

A fresh clone of commit ad32ee0, with an empty HOME and an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` in 6,627 s. It built the
layout to the same routed DEF and netlist as release_2_2_record (SHA-256
f0ac92a0... and 8ed70257...), ran the sign-off command under the release bars,
the extra rule decks in their own run and every own check::

    SIGNOFF FAIL decoupage (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... power_mw=63.136 period_ns=8.474 setup_slack_ns=0.25722 hold_slack_ns=0.089411 ... core_power_mw=22.268
    extra decks: ran 863 KLayout rules, density; markers in build/signoff/decoupage_extra/drc
    extra decks: drc pass in 6170 s, 3 items, failed only under pending rows: none; no marker of Slt.c.TM2, Pad.dR

Every check passed but the mutant draw, which fails under the release bars
because an open item may not stand there. The record check passed against the
figures of release_2_2_record. The lock check is not applicable outside the
project's workspace, where ``signoff lock`` passes. All eleven own checks passed,
each with its bad input where it has one: the floorplan and constraint checks,
the scan chains (1,782 to 1,783 flops, 30 lockup latches, shift and capture
simulated), the port clocks, the four-state reset on the RTL and both netlists,
the supply shapes, the power at the slow and fast corners, the current density
(worst 0.134 of the limit) and the gating report (133 gates, each closing in the
workload).

``make handoff`` then wrote release 2.2's views in the same clone and passed their
read-back::

    pad table: 81 passed, 0 failed
    lef check: 67 passed, 0 failed
    handoff compare: 336 passed, 0 failed

``runs/manifest_2_2.sha256`` holds the sums of the views, the routed DEF and the
netlist, and ``make handoff`` on the workspace layout gave the same 16 sums. The
LEF, the pad table and the four constraint files have release 2.1's sums, and the
GDS, netlist, timing models, parasitics and routed DEF are new.

Bad inputs and what was not run
-------------------------------

Releases 1.0 to 1.2 were not rebuilt (``make releases``), since nothing that they
build from changed. The bad inputs of the bench checks were run on the workspace
beside the release run: ``make gating-bad`` caught a tied-low gate in each of the
six gated units, ``make assumption-bad`` saw each of the eight checks stop its run
(``assume_march`` trivially, since the mbist runs break that check anyway), and
``make survivor-assumptions-bad`` saw both new checks catch their bad inputs. The
eight mutant draws are in ``runs/mutant_draws.rst``.
