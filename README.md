# Decoupage-IRC

**Release 2.0 replaces release 1.2 as the tape-out database.** It is built from
RTL with release 1.1's function (the black level hold), and it gates the core's
clocks on each register group's own load condition: 133 integrated clock gates,
64 of them new in the lanes, estimator, trunk engine, FIFO storage and MBIST
controller. In the sustained workload at the typical corner the core draws
22.66 mW against release 1.2's 40.81 mW (56%, the goal is at most 85%), and the
pads 40.87 mW against 40.86 mW. The north VDD joins are drawn slotted by the
power grid script, and each bond pad is 70 x 60 um, so that its opening lies
26.6 um or more from the seal ring (the kit's recommended 25 um, rule Pad.dR).
Die, pad ring, pinout, pad order, core box, clocks and modes are release 1.2's.

**Release 2.0 is not signed off.** A fresh clone of commit 4a275de, with an
empty HOME and an empty build folder, ran `make signoff SIGNOFF_FLAGS=--release`
in 7,321 s. Every check of the sign-off command passed but one: sign-off's own
draw of mutants catches 25 of 30 on release 2.0's RTL, one short of its bar, and
the locked testbench cannot reach the five survivors, each of which is proved
equal to the RTL under guarantees that every bench run checks (see Status). The kit's extra rule
decks, in a run of their own on the same GDS, found no marker (863 rules), every
own check passed with its bad input, and `make handoff` wrote the views and
passed their read-back ([runs/release_2_0.rst](runs/release_2_0.rst),
[runs/manifest_2_0.sha256](runs/manifest_2_0.sha256)). `make releases` rebuilt
releases 1.0, 1.1 and 1.2 to their manifests with SIGNOFF PASS.

Decoupage-IRC is a video bridge chip on IHP SG13G2 that sits on the flex between
an AR headset's video source and an XGA (1,024 x 768, 90 Hz) micro-OLED panel.
It receives RGB888 video at up to 80 MHz, estimates the current that every row
draws from the panel's supply rails, and corrects every subpixel for the drop
along the rail, the drop along the column trunks (from the previous frame) and
the row's own drive threshold, before it sends the row on to the panel with a
forwarded clock. The core runs at 118 MHz in the slow corner. The chip has one
flat core of about 36,500 placed cells with eight SRAMs, inside a ring of 81
pads whose order on the flex edge is inherited from the previous part, each with
its bond pad. The die is 5,563.0 x 1,273.86 um.

![Layout of the routed chip](doc/layout.png)

The picture shows release 2.0's routed chip without its power grid and fill:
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

Every figure below comes from release 2.0's sign-off run with `--record` on
commit 4a275de's content (run release_2_0_record in
[runs/release_2_0.rst](runs/release_2_0.rst)), unless its row names another run.
The release run of the same commit built the same routed DEF and netlist and gave
the same figures.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 118 MHz, 8.474 ns, setup uncertainty 3% | Setup slack +0.270 ns worst, all modes | slack |
| Hold, fast corner | 50 ps uncertainty | Hold slack +0.089 ns worst, all modes | slack |
| Scan shift | 25 MHz | Setup +1.750 ns, hold +0.089 ns | slack |
| Video in | 5.6 ns max, 1.5 ns min against VIN_CLK | Margin 3.57 ns on setup and 1.87 ns on hold | slack, board timing |
| Panel out | 5.0 ns into 10 pF, 1.0 ns hold at the panel | Margin 0.27 ns on setup and 0.46 ns on hold | slack, board timing |
| Latency, last VIN pixel to first VOUT pixel | 20 core cycles + 8 pixel clocks, 269.4 ns | 212.5 ns | bench (workload) |
| Row rate | 69.12 kHz (XGA at 90 Hz) | 75.75 kHz | bench (workload) |
| MBIST, all eight macros in one pass | under 20,000 cycles at 118 MHz | 5,133 cycles, pass on each macro, BIST_DONE rises | bench and gatesim (mbist) |
| Core power, sustained workload, typical | at most 34.7 mW (85% of release 1.2's 40.81 mW) | 22.66 mW: clock network 7.62, registers 10.05, logic 2.37, SRAMs 2.62 | goals |
| Pad power | within 1% of release 1.2's 40.86 mW | 40.87 mW | goals |
| Cells | about 32,000 | 28,761 synthesized, 36,524 placed | size, placement |
| Outline | the frozen outline, at most 7,090,000 um² | 5,563.0 x 1,273.86 um die (7,086,483 um²), core 4,892.64 x 601.02 um; 50.86% of the core at the floorplan, 54.2% routed | goals, floorplan check |
| Core clock | registers' spread within 0.3 ns | 0.201 ns over gated and free registers at the slow corner, mean latency 2.50 ns | clock tree stage |
| Hold and delay cells | removed at their cause where the tree can | 1,088 hold cells and 462 delay cells, against 1,122 and 670 in release 1.0 | `make hold-cells` |
| Static IR drop, each rail | within 3% (36 mV), fed at the supply pads | 2.27 mV (0.19%) on VSS, 1.75 mV on VDD, VDD fed on each slotted strip | ir |
| Scan | four chains within 5% | 1,782, 1,783, 1,782, 1,782 flops, 25 lockup latches, every gate open in shift | `make scan-check` |
| Layers | signals on Metal1 to Metal5 | no signal above Metal5 | routing |
| DRC and LVS | kit decks, no waiver | 0 markers with the main decks; 0 markers with the extra decks (863 rules, Pad.dR and Slt.c.TM2 among them) in their own run, run release_2_0; LVS clean | drc, lvs, `make drc-extra` |
| Coverage | 90% of lines and branches, and no less than release 1.1's 98.8% and 97.1% | 98.9% of lines, 97.1% of branches | coverage |
| Mutants, sign-off's draw | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 80.0% (16 of 20): open; each of the nine survivors is proved equal under guarantees that every bench run checks, which the command does not read; five of eight draws meet both bars | mutants, `make mutant-proofs survivor-proofs survivor-assumptions mutant-draws` |
| Gating | each unit equal to release 1.1 at its outputs; every gate closes in the workload | all six gated units proved; 133 gates in the layout, each closing | `make gating-proofs`, `make gating-report` |
| Current density of the supply grid | the kit's limits (not in the specification) | worst 0.148 of the technology LEF's limit, in the fast corner's own drop analysis (0.134 typical, 0.123 slow); the join strips 0.009 at most (2.55 mA on 18.33 um); layout of 4a275de's content, analyses of this session's `make corner-power` | `make corner-power current-density` |
| Hand-off views | read back against sign-off | 336 port comparisons passed, pad table and LEF checked, run release_2_0 | `make handoff` |

## Status

**Closed in release 2.0.**

* Release 1.1's function is main's: its RTL, model, case generator and cases
  are ordinary commits, and the locked case sums match (`signoff lock`).
* `make releases` rebuilds releases 1.0, 1.1 and 1.2 from commit e224e1c in a
  clone under `build/releases` and compares them with
  `runs/manifest_1_0.sha256` to `runs/manifest_1_2.sha256`
  ([runs/release_2_0.rst](runs/release_2_0.rst) gives its run).
* The power baseline by kind, unit and register group, with each group's load
  activity, is in [runs/power_baseline.rst](runs/power_baseline.rst). The hold
  and delay cells of release 1.0 are listed by cause in
  [runs/hold_cells.rst](runs/hold_cells.rst). The SRAM clocks now lead the
  registers by 1.0 ns, which took the SRAM input hold cells from 293 to 126,
  and the clock tree's skew bound is 0.15 ns, which the gated branches needed.
* The gating checks pass in all twelve runs of both simulators with 20
  checkers armed, a copy with one gate's enable tied low is caught for each
  gated unit, and every gated unit is proved equal to its release 1.1 version
  ([doc/verification.rst](doc/verification.rst)).
* The slotted joins are drawn by `flow/pdn.tcl`, the bond pads by
  `flow/bond_pad.py` ([runs/bond_pads_2_0.rst](runs/bond_pads_2_0.rst)).
* The design review's findings H1 to H5 are covered as
  [doc/design_review.rst](doc/design_review.rst) says.
* On the routed layout of release 2.0, after the release run: the four-state
  reset simulation of the routed netlist passes and its bad copy fails
  ([runs/reset_x_routed.rst](runs/reset_x_routed.rst)), the flex switching
  simulation with the 70 x 60 um bond pads keeps every margin positive up to
  3 nH ([runs/flex_switching.rst](runs/flex_switching.rst)), and the power and
  drop are analysed at the slow and fast corners, so the current density is
  judged in each corner's own analysis (worst 0.148 of the limit). A second
  release run from a fresh clone of commit 8504c38 with an empty HOME, with
  these checks among the own checks, built the same routed DEF and netlist
  (SHA-256 b5714678... and 866adf9d...) in 6,545 s and ended as the first: SIGNOFF
  FAIL on the mutant draw alone, every own check passed, and the extra decks
  found no marker (run release_2_0_rerun in [runs/runs.csv](runs/runs.csv)).

**Open.**

* **Mutants, 25 of 30.** Sign-off's draw on release 2.0's RTL leaves five
  survivors, where the bar asks for four at most, so `signoff run --release`
  fails on it and `signoff/pending` lists it. The testbench and its cases are
  locked for this release, so no test can be added, and the RTL is not changed to
  move a mutant. Each of the five, and the four survivors in control logic, is
  proved equal to the RTL under the chip's guarantees, and every guarantee is
  checked in all twelve bench runs of both simulators:
  * the offset capture flag after an offset write, the receive FIFO entry's gate
    without its push and the row request gate with row ready stuck at 1, in the
    new gating logic, by `make survivor-proofs`, with the receive FIFO never full
    and the offset macro's read data held between reads as new checks
    ([runs/gating_survivors.rst](runs/gating_survivors.rst));
  * the row request's hold path, the configuration write index's top bit, a
    product bit of the trunk multiply, the classifier's word take, the trunk's
    restart reset and the offset term of the issue condition, from release 1.1's
    logic, by `make mutant-proofs` moved to release 2.0's lines
    ([runs/mutant_proofs_2_0.rst](runs/mutant_proofs_2_0.rst)).

  The command proves mutants only under any input with the macros cut out, so it
  still counts them. Of seven other draws, five meet both bars and draws 2 and 3
  miss the bar over all modules ([runs/mutant_draws.rst](runs/mutant_draws.rst)).
  Of their 15 survivors without an earlier answer, eleven are proved the same way,
  three clock-gate survivors (a configuration gate's clock inverted) are argued
  only, and one is a behaviour that the locked bench misses: with the condition
  of `feed_left` inverted (`current_estimator.sv:447`, draw 7) the stored left
  feed lacks the row's last pixel, which reaches the panel only through the next
  frame's trunk drop, and the bench's short frames change no output code with
  it. Two frames of a few hundred bright rows at the largest trunk gain would
  catch it; that test was worked out from the trunk drop formulas, not run, and
  the bench is locked ([runs/gating_survivors.rst](runs/gating_survivors.rst)).
* The proofs' guarantees (lanes idle before a row request, receive FIFO never
  full, read data held between reads, MBIST only in reset and others) are checked
  in the bench runs, not proved for every legal input.
* The shift mode's video inputs still need 128 hold cells and the panel outputs
  301, which no clock tree change removes ([runs/hold_cells.rst](runs/hold_cells.rst)).
  The scan chains are stitched before the tree is built, so 387 hold cells sit
  between scan neighbours on different gated branches.
* The current density check judges every corner against the kit's limits for
  105 C, which lie above what the slow corner's 125 C allows.
* The SRAM views' fast corner is the kit's -55 C, against -40 C for the cells.
* The hand-off check stopped in the release run on the bond pad's GDS, which
  the sign-off run now reads too. The script was mended in commit 30e4e36 and the
  views were written in the same clone after a fast-forward to it, with no
  rebuild.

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
| `make ci` | The test command: model unit tests and generated cases, the sign-off command's lock, design, bench, mutant and coverage checks, the gating checks, the flow through global placement with its own checks, equivalence of the placed netlist and early sign-off, three at a time (125 s from a clean clone of commit 8504c38 with an empty HOME, and 227 s at d390e93 beside a release run) |
| `make bench` | Every testbench run in Verilator and in the simulator |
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
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases and what covers each, through release 2.0 |
| [doc/verification.rst](doc/verification.rst) | The reference model, test cases, bench runs, gating checks and proofs |
| [doc/dft.rst](doc/dft.rst) | Scan chains, clock gates in scan, lockup latches and their checks |
| [runs/](runs/) | One record for each run that decided something, and the table of layout runs |
