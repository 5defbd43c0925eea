# Decoupage-IRC

**Release 1.0** is the layout that commit 43e6107 builds. A fresh clone of that
commit, rebuilt from RTL by `make signoff SIGNOFF_FLAGS=--release`, ended in
**SIGNOFF PASS** under the sign-off command's release bars, and every own check
of the project passed on the same layout
([runs/release_1_0.rst](runs/release_1_0.rst)). Later commits change only
documents, run records and the hand-off views' read-back, none of which the
layout depends on. `make handoff` at commit d6d8713 wrote the hand-off views of
that layout and passed its read-back.

Decoupage-IRC is a video bridge chip on IHP SG13G2 that sits on the flex between
an AR headset's video source and an XGA (1,024 x 768, 90 Hz) micro-OLED panel.
It receives RGB888 video at up to 80 MHz, estimates the current that every row
draws from the panel's supply rails, and corrects every subpixel for the drop
along the rail, the drop along the column trunks (from the previous frame) and
the row's own drive threshold, before it sends the row on to the panel with a
forwarded clock. The core runs at 118 MHz in the slow corner. The chip has one
flat core of about 41,000 placed cells with eight SRAMs, inside a ring of 81
pads whose order on the flex edge is inherited from the previous part, each with
its bond pad. The die is 5,563.0 x 1,273.86 um.

![Layout of the routed chip](doc/layout.png)

The picture shows the routed chip without its power grid and fill: the eight
SRAMs along the north side of the core, the logic band below them, and the
pad ring with the flex edge at the bottom and a bond pad outside each pad.

![Core clock tree](doc/clock_tree.png)

The clock tree enters from the CLK_CORE pad in the middle of the north edge and
runs down the channel between two SRAMs into the logic band. Clock nets are red
and clock buffers black.

## Targets and results

Every figure below comes from the release run, `release_1_0`, on the layout of
commit 43e6107. The chip is one flat level, so its flat timing is the sign-off
timing itself.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 118 MHz, 8.474 ns, setup uncertainty 3% | Setup slack +0.268 ns worst, func and mbist | slack |
| Hold, fast corner | 50 ps uncertainty | Hold slack +0.051 ns worst, all modes | slack |
| Scan shift | 25 MHz | Setup +1.871 ns, hold +0.051 ns | slack |
| Video in | 5.6 ns max, 1.5 ns min against VIN_CLK | Margin 3.67 ns on setup and 1.93 ns on hold | slack, board timing |
| Panel out | 5.0 ns into 10 pF, 1.0 ns hold at the panel | Margin 0.27 ns on setup and 0.54 ns on hold, at 10.1 pF with the bond pad | slack, board timing |
| Status outputs | a fifth of the period, into 10 pF | Setup slack +0.39 ns, clocked 1 ns early on purpose | slack |
| Latency, last VIN pixel to first VOUT pixel | 20 core cycles + 8 pixel clocks, 269.4 ns | 212.5 ns | bench (workload) |
| Row rate | 69.12 kHz (XGA at 90 Hz) | 75.75 kHz | bench (workload) |
| MBIST, all eight macros in one pass | under 20,000 cycles at 118 MHz | 5,133 cycles, pass on each macro, BIST_DONE rises | bench and gatesim (mbist) |
| Cells | about 32,000 | 32,713 synthesized, 41,440 placed | size, placement |
| Core utilization at RTL freeze | 52% | 52.0% at the floorplan, 55.2% routed | [runs/rtl_freeze.rst](runs/rtl_freeze.rst), placement |
| Outline | the frozen outline, at most 7,090,000 um² | 5,563.0 x 1,273.86 um die (7,086,483 um²), 4,892.64 x 601.02 um core | goals, placement |
| Core clock | registers' skew within 0.3 ns | 0.231 ns among 6,742 registers, mean latency 1.941 ns, 13.3 mW | clocks, power |
| Static IR drop, each rail | within 3% (36 mV), fed at the supply pads | 3.61 mV (0.30%) on VSS, 2.43 mV on VDD | ir |
| Power, sustained workload, typical | none | 81.6 mW, of which 40.9 mW in the pads | power |
| Scan | four chains within 5% | 1,781, 1,781, 1,780, 1,781 flops, 22 lockup latches | `make scan-check` |
| Layers | signals on Metal1 to Metal5 | no signal above Metal5 | routing |
| DRC and LVS | kit decks, no waiver | 0 markers (extra rules not run, see below), LVS clean | drc, lvs |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.0% of branches | coverage |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 80.0% | mutants |

## Status

**Signed off.** Every check of the sign-off command passes on the release
layout under the release bars, with the exceptions listed in the sign-off
configuration, each with its reason. The own checks pass on the same layout: the
floorplan, pad order and constraint checks (`make flow-ci`), the scan shift and
capture simulation of the routed netlist (`make scan-check`), the clocks at the
port registers (`make port-clocks`) and the four-state reset simulation in the
simulator (`make reset-x`). `make ci` passed from a clean clone with an empty
HOME in about 3 minutes (176 s at commit 43e6107, 187 s at 83074ed). `signoff/pending` is not needed, since no check fails. The lock
check runs in the project's own workspace and in CI, and is not applicable in a
clone outside it.

**RTL freeze** is declared at commit 710a535, the last commit that changed the
RTL. The outline and the areas of the frozen netlist are recorded in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst), and the specification holds that
outline as a goal on the die area.

**Work of this release.** The flow's routed report now times every mode at
sign-off's corners and agrees with it within 28 ps, and the outputs are timed into
10.1 pF with their bond pads ([runs/port_load.rst](runs/port_load.rst)). The
drop analysis is fed only at the supply pads
([runs/ir_feed.rst](runs/ir_feed.rst)). The SRAMs and status registers take an
early clock from the tree builder, after two hand-built spines lost to its own
tree ([runs/clock_structures.rst](runs/clock_structures.rst)). reset_core kills
one more mutant and two are proven equal
([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). The hand-off views are
read back against sign-off's port timing, within 0.010 ns where no forwarded
clock is involved, and the pad table is checked against the plan
([runs/handoff_readback.rst](runs/handoff_readback.rst)).

**Open.**

* The core clock stays the tree builder's own. Neither hand-built spine met its
  spread or latency, and sign-off's `clock_skew_ns` (1.558 ns) still counts the
  status registers, clocked early on purpose, and the lockup latches. Clock power
  rose from 12.5 to 13.3 mW with the early clocks.
* The bond pads of the inputs are in no constraint. On the previous layout they
  cost the status outputs 0.12 ns, which the integration notes give as margin.
* The kit's extra DRC rule decks are left out, as the sign-off command does for a
  release of this size. One of them ran for over 90 minutes on this die without
  an end.
* The pad ring's rails, IOVDD and IOVSS are not part of the drop analysis. The
  drop along the rails is estimated by hand at about 0.3 mV.
* Sign-off counts eight surviving mutants, four of 30 and four of 20 in control
  logic. `make mutant-proofs` proves two of them equal to the RTL, which
  sign-off does not read. The other six have arguments from the RTL and no test
  or proof. See [doc/verification.rst](doc/verification.rst).
* 205 of 23,087 compare points of the sign-off command's RTL check rest on
  random simulation rather than a proof.
* The timing models give the panel outputs up to 0.117 ns less setup slack than
  sign-off at the slow corner, because a model can't credit the clock path that
  VOUT_CLK shares with its data. The read-back allows for that.
* The fast corner's SRAM views are at -55 C against -40 C for the cells and pads.
  The least hold slack, 0.051 ns at an SRAM data input, is not proven at -40 C.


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
| `make ci` | The test command: model unit tests and generated cases, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through global placement with its own checks, equivalence of the placed netlist, and early sign-off (about 3 minutes) |
| `make bench` | Every testbench run in Verilator and in the simulator |
| `make place` | Synthesis, floorplan, scan flops and global placement |
| `make final` | The whole layout to a sealed and filled GDS |
| `make signoff` | The whole layout, then the full sign-off run and the project's own checks; `SIGNOFF_FLAGS=--release` or `--record` passes those to the sign-off command |
| `make handoff` | The hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, constraints and pad table, then the pad order against the plan, the LEF against the layout and the timing models against the sign-off run |
| `make board-timing`, `make pad-table` | The integration notes' board-level timing from a sign-off run, and the plan's pad table from the layout |
| `make picture` | The layout and clock tree pictures of this README |
| `make mutant-proofs` | The proofs that two surviving mutants equal the RTL |
| `make scan-check`, `make port-clocks`, `make reset-x` | The scan shift and capture simulation, the clock check at the port registers and the four-state reset simulation |

CI runs `.ci/run`, which installs the Python packages that the checks import
and calls `make ci`.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | What is seen at the ports: video, packets, registers, the correction arithmetic, resets, test modes |
| [doc/plan.rst](doc/plan.rst) | The implementation: units, number formats, clocks and resets, pads, floorplan, budgets |
| [doc/integration.rst](doc/integration.rst) | Board-level I/O timing, supplies and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases and what covers each |
| [doc/verification.rst](doc/verification.rst) | The reference model, test cases and bench runs |
| [doc/dft.rst](doc/dft.rst) | Scan chains, lockup latches and their checks |
| [runs/](runs/) | One record for each run that decided something, and the table of layout runs |
