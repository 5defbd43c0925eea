Release 2.0
===========

Release 2.0 is built from RTL with release 1.1's function, and gates the core's
clocks on each register group's own load condition. It also draws the north VDD
joins slotted in the power grid script and the bond pads for the kit's
recommended seal distance, so it replaces release 1.2. Die, pad ring, pinout,
pad order, core box, clocks and modes are release 1.2's.

The figures come from two runs of the same content, commit 4a275de:

* release_2_0_record, ``signoff run signoff/decoupage.toml --record`` on the
  layout that ``make final`` built in the project's workspace (THREADS=8). It
  ended in SIGNOFF OPEN, with every check passed but the mutant draw, which
  stands in ``signoff/pending``. Its figures are in ``runs/signoff.csv``.
* release_2_0, ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` in
  a fresh clone of commit 4a275de with an empty HOME and an empty build folder
  (section Release run below).

Clock gates
-----------

Each gate is the kit's integrated gate behind ``clock_gate``, with the internal
scan enable as its test enable. The layout places each gate at the centre of
its registers before the tree is built. Open fractions and saved power come
from ``make gating-report`` on release_2_0_record: the open fraction is the
toggle rate of the gate's output over that of its clock in the workload, and
the saving compares the registers' power with release 1.2's, register by
register (``runs/power_1_2_registers.csv``).

=====================  =====  =========  ============  ===========  ======================================
Unit                   Gates  Registers  Open          Saved (mW)   Enable
=====================  =====  =========  ============  ===========  ======================================
Lanes                  26     1,749      0.05% to 24%  3.64         Each lane stage on its slot's valid
                                                                    bit, the rail recursion, window data
                                                                    and capture words, each pair buffer
                                                                    entry, row request and constants,
                                                                    offset port
Send FIFO              16     800        1.5% each     2.78         Each entry on its own write
Trunk engine           4      469        0.05% to 7%   2.03         Bank port, row total reads, walk and
                                                                    multiply on the row job and the frame
                                                                    switch
Estimator              9      341        0.09% to 50%  0.54         Pixel stages on their valid bits, the
                                                                    table port on a word or a table
                                                                    write, sums, window halves, row
                                                                    registers
Receive FIFO           8      224        9.0% each     0.37         Each entry on its own write (pixel
                                                                    clock)
MBIST controller       1      33         0             0.17         March state, counters and bus
                                                                    registers on a request or a pass
Configuration unit     69     2,395      under 0.2%    0.00         Register writes, as in release 1.0
=====================  =====  =========  ============  ===========  ======================================

The saved column counts the registers' own power, 9.53 mW in all. The rest of
the saving is in the clock tree's buffers behind closed gates (below).

Every gate closes in the workload, and each of the 133 gates of the RTL is in
the layout with registers behind it (the report's own test, with a gate list
that names one gate more, fails as it must).

Power before and after
----------------------

Both columns are the sign-off command's power check in the sustained workload at
the typical corner. Release 1.2's is its sign-off run of the release record
(``runs/power_baseline.rst`` names it).

================================  ===========  ===========
Figure (mW)                       Release 1.2  Release 2.0
================================  ===========  ===========
Total                             81.67        63.53
Pads                              40.86        40.87
Core                              40.81        22.66
Clock network                     13.29        7.62
Registers (sequential)            22.09        10.05
Logic (combinational)             2.79         2.37
SRAMs                             2.64         2.62
Leakage                           0.012        0.012
================================  ===========  ===========

By unit, from each run's per-instance table (registers and gates of each unit;
clock buffers, logic and SRAMs apart):

==================================  ===========  ===========
Part of the core (mW)               Release 1.2  Release 2.0
==================================  ===========  ===========
Clock tree buffers                  13.17        7.30
Lanes, registers and gates          9.77         4.05
Send FIFO, registers and gates      3.34         0.58
Trunk engine, registers and gates   2.99         0.97
Logic, hold and repair cells        2.79         2.38
Estimator, registers and gates      2.73         1.93
SRAMs                               2.64         2.62
Configuration unit                  1.42         1.42
Receive FIFO                        0.82         0.46
MBIST controller                    0.24         0.08
Other units                         0.91         0.87
Core                                40.81        22.66
==================================  ===========  ===========

The core meets the goal of 34.7 mW with 12.0 mW to spare, and the pads stay
within 0.01% of release 1.2's. The baseline expected 13.6 mW of saving from the
planned gates; the run saved 18.15 mW, because the clock tree's leaf buffers
behind closed gates saved more than the baseline credited.

Hold and delay cells
--------------------

``make hold-cells`` on release 1.0's layout listed its 1,122 hold cells and 670
delay cells by cause (``runs/hold_cells.rst``). Two causes are in the clock
tree, and release 2.0 removes them there:

* The SRAMs' clock pins are asked to lead the registers by 1.0 ns instead of
  0.5 ns (``flow/cts.tcl``), so hold at their inputs is met by the clock.
* The tree builder's skew bound is 0.15 ns instead of 0.3 ns
  (``tools/layout.tcl``). At 0.3 ns, the first layout with gates skewed the
  gated branches apart and needed 2,365 hold cells, 900 of them between
  registers and 954 between scan neighbours.

=============================  ===========  ===========
Cause (hold cells)             Release 1.0  Release 2.0
=============================  ===========  ===========
SRAM input hold                293          126
Panel output window            346          301
Scan shift between neighbours  345          387
Early-clocked launch register  4            12
Register to register           13           134
Video inputs in shift mode     116          128
Scan enable input              5            6
Total hold cells               1,122        1,088
Delay cells                    670          462
=============================  ===========  ===========

The panel outputs and the video inputs in shift mode stay, since no clock change
removes them. The gated branches still cost hold between registers and between
scan neighbours on different branches. The status registers now lead by 1.5 ns,
since the gated tree is 0.55 ns longer than release 1.0's (mean latency 2.50 ns
at the slow corner), and their three scan successors need 12 cells.

Bond pads and joins
-------------------

``runs/bond_pads_2_0.rst`` describes the 70 x 60 um bond pads, whose openings lie
26.6 um or more from the seal ring, over no pad cell, and the three north VDD
joins, each three TopMetal2 strips of 18.33 um 5 um apart, now drawn by
``flow/pdn.tcl`` and fed on each strip. The bond pad is a macro of the layout
with a generated LEF, GDS, an empty timing view and subcircuit, and a labelled
TopMetal2 pin, which LVS needs. The supply shapes pass the slit rules, and a DEF
with one VDD wire 65 um wide fails, as it must.

Verification
------------

The locked testbench passes in Verilator, the simulator and sign-off's gate
simulation, with latency 212.5 ns, row rate 75.75 kHz and 5,133 MBIST cycles.
Coverage is 98.9% of lines and 97.1% of branches (release 1.1: 98.8% and
97.1%). ``make gating-checks`` passes with 20 checkers armed in every run of
both simulators, ``make gating-bad`` catches a tied-low gate in each gated unit,
and ``make gating-proofs`` proves the configuration unit, MBIST controller,
FIFO, estimator, trunk engine and lanes equal to release 1.1 at their outputs
(``doc/verification.rst``). ``make assumption-runs`` passes with the new check
that MBIST reaches the macros only while the lanes are in reset, and
``make assumption-bad`` sees every check stop its run.

Sign-off's mutant draw catches 25 of 30 over all modules (bar 26) and 16 of 20
in control logic (bar 14). The survivors and their reasons:

==========================================  ==========================================================
Survivor                                    Reason
==========================================  ==========================================================
correction_lanes.sv:391, the offset         Only adds a capture after an offset write, when the
capture flag's write term stuck at 1        macro's read data still holds the row's offsets, since
                                            it changes only on a read
async_fifo.sv:72, the push term of a        Only loads entry 4 while the write pointer rests on it,
receive FIFO entry's gate stuck at 1        which is unread unless the FIFO is full, which no legal
                                            input makes
correction_lanes.sv:161, pending_right      The row request's hold path, which the assumption runs
bit inverted                                show never loads (the lanes idle 97 cycles at least
                                            before each request)
config_unit.sv:256, write_index bit 9       Release 1.1's survivor, proved equal under the chip's
stuck at 0                                  guarantees for releases 1.0 and 1.1
trunk_engine.sv:373, product bit 24 stuck   Release 1.1's survivor, proved equal from a start of
at 1 in the right-side multiply             zeros for releases 1.0 and 1.1
correction_lanes.sv:167, the request        Opens the gate every cycle, which clears a pending flag
gate's row_ready term stuck at 1 (control)  that no run sets
==========================================  ==========================================================

The bench is locked for this release, so no case was added, and the older
proofs (``make mutant-proofs``) were not rerun on release 2.0's lines. The draw
stands open in ``signoff/pending``.

RTL freeze
----------

Release 2.0's RTL is frozen at commit f992d75, the last commit that changed
``rtl/``. The outline is release 1.2's, fixed.

Earlier releases
----------------

``make releases`` ran once from a fresh clone of commit 0d32c96 with an empty
HOME, beside the other runs of this record. It checked commit e224e1c out in
``build/releases/tree``, ran that commit's own ``make signoff
SIGNOFF_FLAGS=--release`` and its three hand-off targets, and compared the views
with the committed manifests. It took 10,800 s::

    SIGNOFF PASS decoupage: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS decoupage_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS decoupage_1_2: 30 passed; not applicable: lock, rebuilt, levels, faults
    extra decks: drc open in 7993 s, 4 items, failed only under pending rows: rule/Pad.dR; no marker of Slt.c.TM2
    releases: manifest_1_0 equal, 16 sums
    releases: manifest_1_1 equal, 16 sums
    releases: manifest_1_2 equal, 16 sums

A first try, at commit ea2a900, exported the commit with ``git archive`` and
stopped at release 1.1, because that commit lays release 1.1's patched copy from
the files that git lists, and the export had no repository. The target now
checks the commit out as a clone. So every released design still rebuilds to its routed DEF, netlist and hand-off
sums, with its own sign-off verdict. Release 1.2's 81 Pad.dR markers stand under
that release's own pending row, as they did at its release.

Release run
-----------

A fresh clone of commit 4a275de, with an empty HOME and an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` in 7,321 s beside ``make releases``.
It built the layout to the same routed DEF and netlist as release_2_0_record
(SHA-256 b5714678... and 866adf9d...), ran the sign-off command under the
release bars, the extra rule decks in their own run and every own check::

    SIGNOFF FAIL decoupage (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... power_mw=63.528 period_ns=8.474 setup_slack_ns=0.2702 hold_slack_ns=0.089022 ... core_power_mw=22.66
    extra decks: ran 863 KLayout rules, density; markers in build/signoff/decoupage_extra/drc
    extra decks: drc pass in 6796 s, 3 items, failed only under pending rows: none; no marker of Slt.c.TM2, Pad.dR

Every check passed but the mutant draw, which fails under the release bars
because an open item may not stand there: record and goals included, with the
figures of release_2_0_record. The lock check is not applicable outside the
project's workspace, where the run at release_2_0_record passed it. Every own
check passed, each with its bad input: the floorplan and constraint checks, the
scan chains (1,782 to 1,783 flops, 25 lockup latches), the port clocks, the
four-state reset, the supply shapes, the power at the slow and fast corners, the
current density (worst 0.15 of the limit, a cell's Metal1 supply pin) and the
gating report. The extra decks found no marker of any rule on release 2.0's GDS.

The hand-off check compared the chip's GDS with the one GDS that the sign-off
run had read, and the run now also reads the bond pad's GDS, so ``make handoff``
stopped there. ``scripts/handoff_compare.py`` now looks for the chip's GDS among
the files read (commit 30e4e36; a GDS that the run did not read fails). The clone
was fast-forwarded to 30e4e36, which changes only that script and the CI target
against 4a275de, so nothing was rebuilt, and ``make handoff`` then wrote release
2.0's views in 38 s and passed their read-back::

    pad table: 81 passed, 0 failed
    lef check: 67 passed, 0 failed
    handoff compare: sign-off run decoupage read this layout as build/flow/final.gds, GDS 518d0e2a5b84
    handoff compare: 336 passed, 0 failed

``runs/manifest_2_0.sha256`` holds the sums of the views, the routed DEF and the
netlist.

Not run or not met
------------------

* The mutant draw misses its bar by one, as above, so ``--release`` fails on it.
* The older mutant proofs, kills and draws were not rerun on release 2.0's RTL.
* The flex switching simulation was not rerun on release 2.0's views.
