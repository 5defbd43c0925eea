# Decoupage-IRC

**Release 2.2 replaces release 2.1.** It is release 2.1 with one RTL repair in
the trunk engine, laid out anew from RTL with the same scripts
([runs/release_2_2.rst](runs/release_2_2.rst)). The frame after a frame without
rows now has zero trunk drop however close together the empty frame's two VIN_VS
edges come, because a frame start inside the trunk engine's 20-cycle frame-switch
wait marks the one switch that is left as ending a frame without rows. Before,
the two switches merged and the frame took the trunk drop of the frame before the
empty one. The bank_invalidate run of the testbench has two such empty frames,
with their edges 2 and 10 VIN_CLK cycles apart, and fails on release 2.1's RTL.

Release 2.1 repaired three port defects of release 2.0 (one-row frames ended by
VIN_VS, RESET_N inside an MBIST pass, and a datapath reset with a row on VOUT,
see [runs/release_2_1.rst](runs/release_2_1.rst)). Release 2.0 built the chip
from RTL with release 1.1's function (the black level hold) and gated the core's
clocks on each register group's own load condition (133 integrated clock gates).
In the sustained workload at the typical corner the core draws 22.27 mW against
release 1.2's 40.81 mW (the goal is at most 85%), and the pads 40.87 mW. Die, pad
ring, pinout, pad order, bond pads, core box, clocks and modes are release 2.0's.

**Release 2.2 is not signed off,** so release 1.2 stays the tape-out database
until a release run passes. A fresh clone of commit ad32ee0, with an empty HOME
and an empty build folder, ran `make signoff SIGNOFF_FLAGS=--release` in
6,627 s and built the same routed DEF and netlist as the workspace run.
Every check of the sign-off command passed but one: sign-off's own draw of
mutants catches 25 of 30 on release 2.2's RTL, one short of its bar. The five
survivors are release 2.1's, each proved equal to the RTL under guarantees that
the bench runs check (see Status), and the draw stands in `signoff/pending`.
Every own check passed, the kit's extra rule decks found no marker (863 rules), and `make handoff` wrote the views with the
sums of [runs/manifest_2_2.sha256](runs/manifest_2_2.sha256).

Decoupage-IRC is a video bridge chip on IHP SG13G2 that sits on the flex between
an AR headset's video source and an XGA (1,024 x 768, 90 Hz) micro-OLED panel.
It receives RGB888 video at up to 80 MHz, estimates the current that every row
draws from the panel's supply rails, and corrects every subpixel for the drop
along the rail, the drop along the column trunks (from the previous frame) and
the row's own drive threshold, before it sends the row on to the panel with a
forwarded clock. The core runs at 118 MHz in the slow corner. The chip has one
flat core of about 36,600 placed cells with eight SRAMs, inside a ring of 81
pads whose order on the flex edge is inherited from the previous part, each with
its bond pad. The die is 5,563.0 x 1,273.86 um.

![Layout of the routed chip](doc/layout.png)

The picture shows release 2.2's routed chip without its power grid and fill:
the eight SRAMs along the north side of the core, the logic band below them,
and the pad ring with the flex edge at the bottom and a bond pad outside each
pad.

![Gated core clock tree](doc/gated_clock_tree.png)

The gated core clock tree: the nets from CLK_CORE to the clock gates are red,
the 133 gates are black boxes drawn larger than the cells, and the gated nets
below them are blue, over the SRAMs and pads in grey. The eight receive FIFO
entry gates hang on the pixel clock, in orange. `doc/clock_tree.png` shows every
clock net of the chip.

## Targets and results

Every figure below comes from release 2.2's sign-off run with `--record` on the
layout of commit 79c1117's content (run release_2_2_record in
[runs/release_2_2.rst](runs/release_2_2.rst)), unless its row names another run.
The release run of commit ad32ee0 (run release_2_2) built the same routed DEF and
netlist.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 118 MHz, 8.474 ns, setup uncertainty 3% | Setup slack +0.257 ns worst, all modes, at the panel output window; +0.523 ns between registers | slack |
| Hold, fast corner | 50 ps uncertainty | Hold slack +0.089 ns worst, all modes | slack |
| Scan shift | 25 MHz | Setup +1.919 ns (RESET_N recovery; +7.70 ns on setup paths), hold +0.089 ns | slack |
| Video in | 5.6 ns max, 1.5 ns min against VIN_CLK | Margin 3.09 ns on setup and 1.80 ns on hold | slack, board timing |
| Panel out | 5.0 ns into 10 pF, 1.0 ns hold at the panel | Margin 0.26 ns on setup and 0.50 ns on hold; positive with flex leads up to 3 nH (run flex_switching_5) | slack, board timing, `make flex-switching` |
| Latency, last VIN pixel to first VOUT pixel | 20 core cycles + 8 pixel clocks, 269.4 ns | 212.5 ns | bench (workload) |
| Row rate | 69.12 kHz (XGA at 90 Hz) | 75.75 kHz | bench (workload) |
| MBIST, all eight macros in one pass | under 20,000 cycles at 118 MHz | 5,133 cycles, pass on each macro, BIST_DONE rises | bench and gatesim (mbist) |
| Core power, sustained workload, typical | at most 34.7 mW (85% of release 1.2's 40.81 mW) | 22.27 mW: clock network 7.21, registers 10.05, logic 2.38, SRAMs 2.63 | goals |
| Pad power | within 1% of release 1.2's 40.86 mW | 40.87 mW | goals |
| Cells | about 32,000 | 28,792 synthesized, 36,576 placed | size, placement |
| Outline | the frozen outline, at most 7,090,000 um² | 5,563.0 x 1,273.86 um die (7,086,483 um²), core 4,892.64 x 601.02 um; 54% of the core routed | goals, floorplan check |
| Core clock | registers' spread within 0.3 ns | 0.146 ns over gated and free registers at the slow corner, mean latency 2.43 ns | clock tree stage |
| Hold and delay cells | removed at their cause where the tree can | 1,017 hold and delay cells, 474 of them delay cells, against 741 and 423 in release 2.1 and 1,122 and 670 in release 1.0; 429 sit between scan neighbours on different gated branches, of which 44 are needed for a 0.1 ns margin and none for sign-off's 0 ns | `make hold-cells` |
| Static IR drop, each rail | within 3% (36 mV), fed at the supply pads | 2.18 mV (0.18%) on VSS, 1.72 mV on VDD, VDD fed on each slotted strip | ir |
| Scan | four chains within 5% | 1,782, 1,783, 1,782, 1,782 flops, 30 lockup latches, shift and capture simulated without a wrong bit, run release_2_2 | `make scan-check` |
| Layers | signals on Metal1 to Metal5 | no signal above Metal5 | routing |
| DRC and LVS | kit decks, no waiver | 0 markers with the main decks; 0 markers with the extra decks (863 rules, Pad.dR and Slt.c.TM2 among them) in their own run, run release_2_2; LVS clean | drc, lvs, `make drc-extra` |
| Coverage | 90% of lines and branches, and no less than release 1.1's 98.8% and 97.1% | 98.9% of lines, 97.1% of branches | coverage |
| Mutants, sign-off's draw | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 80.0% (16 of 20): open; each of the nine survivors is proved equal under guarantees that the bench runs check, which the command does not read | mutants, `make mutant-proofs survivor-proofs` |
| Gating | each unit equal to release 1.1 at its outputs; every gate closes in the workload | all six gated units proved, with the four repairs of releases 2.1 and 2.2 on both sides; 133 gates in the layout, each closing | `make gating-proofs`, `make gating-report` |
| Current density of the supply grid | the kit's limits (not in the specification) | worst 0.134 of the technology LEF's limit, in the fast corner's own drop analysis (0.120 typical, 0.108 slow), run release_2_2 | `make corner-power current-density` |
| Hand-off views | read back against sign-off | 336 port comparisons passed, pad table and LEF checked, run release_2_2; the same 16 sums from the workspace layout | `make handoff` |

## Status

**Closed in release 2.2.**

* The trunk engine's frame switch is repaired in the RTL (commit e830ed0): a
  frame start inside the switch's wait now marks the switch as ending a frame
  without rows. The bank_invalidate run has two empty frames whose VIN_VS edges
  are 2 and 10 cycles apart, each followed by a frame that must have zero trunk
  drop, and a frame between them that must use the totals of the frame before
  it. The run fails on release 2.1's RTL and passes on release 2.2's
  ([runs/release_2_2.rst](runs/release_2_2.rst)).
* Every bench run now also runs with one correction lane, the build that the
  plan accepts if the cell count must shrink, in both simulators and in CI
  (`make one-lane`, 12 of 12 pass in each). Sign-off reads only the two-lane
  build, where that code is switched off. On a one-lane copy with the first
  pixel of a pair loaded on the wrong cycles (`correction_lanes.sv` line 589
  inverted), all 12 runs fail (`make one-lane-bad`). The RTL is unchanged
  ([runs/one_lane.rst](runs/one_lane.rst), from CI on a fresh clone of commit
  d0915c2).
* The layout is a new run of the same scripts. No ECO script or patch was
  needed, and the ECO scripts of releases 1.1 and 1.2 stay at commit e224e1c,
  which `make releases` checks out.
* The gating proof gives release 1.1's trunk engine the same one-line repair, and
  the gating checks and proofs, the mutant proofs, the mutant copies and the
  survivor proofs all pass on release 2.2's RTL
  (`make gating-checks gating-proofs mutant-proofs mutant-kills survivor-proofs`).
* Release 2.1's repairs of the ports and their tests stand
  ([runs/release_2_1.rst](runs/release_2_1.rst)), as do release 2.0's other
  results: `make releases` rebuilds releases 1.0, 1.1
  and 1.2 to their manifests ([runs/release_2_0.rst](runs/release_2_0.rst), run
  at commit 0d32c96), the power baseline
  ([runs/power_baseline.rst](runs/power_baseline.rst)), the slotted joins and
  bond pads ([runs/bond_pads_2_0.rst](runs/bond_pads_2_0.rst)), and the design
  review's findings H1 to H5 ([doc/design_review.rst](doc/design_review.rst)).

**Open.**

* **Mutants, 25 of 30.** Sign-off's draw on release 2.2's RTL is release 2.1's
  draw and leaves the same five survivors, where the bar asks for four at most,
  so `signoff run --release` fails on it. The testbench can be extended, but no
  legal input reaches these five: each is proved equal to the
  RTL under the chip's guarantees, and the guarantees are checked in the bench
  runs:
  * the offset capture flag after an offset write, the receive FIFO entry's gate
    without its push and the row request gate with row ready stuck at 1, by
    `make survivor-proofs` ([runs/gating_survivors.rst](runs/gating_survivors.rst));
  * the row request's hold path, the configuration write index's top bit, a
    product bit of the trunk multiply, the classifier's word take, the trunk's
    restart reset and the offset term of the issue condition, by
    `make mutant-proofs` ([runs/mutant_proofs_2_0.rst](runs/mutant_proofs_2_0.rst)).

  The receive FIFO entry's gate acts only on a full FIFO, which the interface's
  clocks never allow, so only a test outside the specification (a core clock
  slower than the pixel clock) could catch it. The command proves mutants only
  under any input with the macros cut out, so it still counts them.
* **The March reset guarantee.** The mbist runs now cut passes with RESET_N,
  which the interface allows, so `march_reset_check` stops them, and
  `make assumption-runs` and `make survivor-assumptions` fail in the three mbist
  runs alone (every other check holds in all twelve runs of the simulator). The
  proof of the row-total address survivor (`trunk_engine.sv:147`) assumes no
  RESET_N in the March, so it no longer rests on a guarantee that the runs show.
* The other proofs' guarantees (lanes idle before a row request, receive FIFO
  never full, read data held between reads and others) are checked in the bench
  runs, not proved for every legal input.
* Seven more mutant draws ([runs/mutant_draws.rst](runs/mutant_draws.rst)) give
  the same counts on release 2.2's RTL as on release 2.1's. The own draw and
  draws 2 and 3 miss the bar over all modules. Each of their 62 survivors
  matches an answer of release 2.0's draws. Three
  clock-gate survivors are argued only, and one behaviour is not tested: with
  the condition of `feed_left` inverted (`current_estimator.sv:447`, draw 7)
  the stored left feed lacks the row's last
  pixel, which reaches the panel only through the next frame's trunk drop. Two
  frames of a few hundred bright rows at the largest trunk gain would catch it;
  that test was worked out from the trunk drop formulas, not run.
* The shift mode's video inputs still need 141 hold cells and the panel outputs
  299, which no clock tree change removes, and 429 hold cells sit between scan
  neighbours on different gated branches, because the chains are stitched before
  the tree is built. On the routed layout only 44 of those 429 are needed to keep
  a 0.1 ns margin, and none to meet sign-off's 0 ns. Release 2.1's layout of the
  same scripts had 229 there and 741 hold cells in all
  ([runs/hold_cells.rst](runs/hold_cells.rst) gives the causes in release 1.0).
* In a probe of eleven more one-line changes of the one-lane code, ten fail
  the one-lane runs. One, `row_end` taken on the even slot of the row's last
  word (`correction_lanes.sv` line 235), passes them all; reading the RTL shows
  that it changes `row_busy` only in a cycle where nothing that reads it can act,
  but this is argued, not proved ([runs/one_lane.rst](runs/one_lane.rst)).
* A_BIST_EN has no reset, so it is unknown at power-on until the first CLK_CORE
  edge under RESET_N. The four-state reset check watches the chip's outputs, not
  the macro pins.
* The current density check judges every corner against the kit's limits for
  105 C, which lie above what the slow corner's 125 C allows.
* The SRAM views' fast corner is the kit's -55 C, against -40 C for the cells.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and
the tools listed in [tools/README.rst](tools/README.rst): a synthesis tool, a
place-and-route tool, a simulator and an equivalence checker, with OpenROAD,
Yosys, Verilator and KLayout for the remaining steps. The IHP SG13G2 kit is
read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`. Make `build/` a
link to a folder outside the checkout if you want results to survive a fresh
checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests and generated cases, the sign-off command's lock, design, bench, mutant and coverage checks, the gating checks, the bench runs with one correction lane and their bad input, the flow through global placement with its own checks, equivalence of the placed netlist and early sign-off, three at a time (135 s from a clean clone of commit d0915c2 with an empty HOME) |
| `make bench` | Every testbench run in Verilator and in the simulator |
| `make one-lane`, `make one-lane-bad` | Every testbench run with the core's correction lanes set to one lane, in both simulators, and a one-lane copy with a pair-loading fault that every run must fail |
| `make place` | Synthesis, floorplan, scan flops and global placement |
| `make final` | The whole layout to a sealed and filled GDS |
| `make signoff` | The whole layout, the sign-off run, the extra rule decks beside it and the project's own checks; `SIGNOFF_FLAGS=--release` or `--record` passes those to the sign-off command (about two hours, most of it the extra decks) |
| `make drc-extra` | The drc check with the kit's extra rule decks alone, on the final GDS (about 100 minutes) |
| `make releases` | Releases 1.0, 1.1 and 1.2 rebuilt and signed off from commit e224e1c, with their hand-off views compared with their manifests (hours) |
| `make handoff` | The hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, constraints and pad table, read back against the sign-off run, and their manifest |
| `make gating-checks`, `make gating-bad` | The checkers of every clock gate in the twelve bench runs, and a copy with one gate's enable tied low for each gated unit |
| `make gating-proofs` | Each gated unit proved equal to its release 1.1 version, with gates taken as register enables (about 5 minutes) |
| `make gating-report` | Each gate with its registers, its open fraction in the workload and the power it saved, from a sign-off run |
| `make power-baseline` | Release 1.2's power tables and register activity (after `make releases`) |
| `make hold-cells` | The hold and delay cells of a routed layout by cause |
| `make supply-shapes`, `make corner-power`, `make current-density` | The supply wires against the slit rules, power and drop at the slow and fast corners, and the current density of the supply grid in each corner's analysis, each with its bad input |
| `make scan-check`, `make port-clocks`, `make reset-x` | The scan shift and capture simulation, the clock check at the port registers and the four-state reset simulation of the RTL and both netlists (`make reset-x-bad` for its bad copy) |
| `make assumption-runs`, `make assumption-bad` | The proofs' assumption checks in every bench run, and their bad copies |
| `make mutant-proofs`, `make mutant-kills`, `make mutant-draws` | Proofs of earlier survivors, the mutant copies that the bench must catch, and eight of the sign-off command's draws |
| `make survivor-proofs`, `make survivor-assumptions`, `make survivor-assumptions-bad` | Proofs of the gating survivors, their guarantees checked in every bench run, and the checks' bad inputs |
| `make board-timing`, `make pad-table`, `make picture` | The integration notes' board-level timing, the plan's pad table and the pictures of this README |
| `make flex-switching` | Simultaneous switching of the panel outputs on the flex edge (after `make handoff`) |

CI runs `.ci/run`, which installs the Python packages that the checks import
and calls `make ci`.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | What is seen at the ports: video, packets, registers, the correction arithmetic, resets, test modes |
| [doc/plan.rst](doc/plan.rst) | The implementation: units, number formats, clocks, clock gates and resets, pads, floorplan, budgets |
| [doc/integration.rst](doc/integration.rst) | Board-level I/O timing, supplies, bond pads and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases and what covers each, through release 2.1 |
| [doc/verification.rst](doc/verification.rst) | The reference model, test cases, bench runs, gating checks and proofs |
| [doc/dft.rst](doc/dft.rst) | Scan chains, clock gates in scan, lockup latches and their checks |
| [runs/](runs/) | One record for each run that decided something, and the table of layout runs |
