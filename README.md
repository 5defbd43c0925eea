# Decoupage-IRC

**Release 1.1** is the layout that commit 7acdd5c builds: release 1.0 with the
black level hold (register BLACK_LEVEL at index 0x06), made as an ECO on the
routed release 1.0 layout. A fresh clone of that commit, with an empty HOME and
an empty build folder, ran `make signoff SIGNOFF_FLAGS=--release`, which built
and signed off release 1.0, applied the ECO and signed off release 1.1: both
ended in **SIGNOFF PASS** under the release bars, and every own check passed on
both layouts, in 2,898 s ([runs/release_1_1.rst](runs/release_1_1.rst)).
`make eco-handoff` wrote release 1.1's views and passed their read-back.

**Hand-off evidence.** Since commit a88261d the bench is stronger and the flex
edge's simultaneous switching is simulated, while both layouts stay as released.
The bench was run against sixteen draws of mutants, the sign-off command's own
and seven more on each release, and gained checks of the MBIST pass and its flags,
faults in all eight SRAMs, checks of VOUT in every cycle and three new stimulus
parts; twelve of the sixteen draws now meet the command's bars, against eight
before ([runs/mutant_draws.rst](runs/mutant_draws.rst)). A fresh clone of commit
a88261d rebuilt both releases at 8 threads with the same SHA-256 of every routed
DEF and netlist as before, and signed off both with the new bench
([runs/release_evidence.rst](runs/release_evidence.rst)). The panel outputs keep
setup margin with flex leads of up to 3 nH
([runs/flex_switching.rst](runs/flex_switching.rst)). Since commits 9ad1bbc
and 2cf7110, `make mutant-proofs` also proves five more of the sign-off draw's
survivors equal to the RTL, under assumptions about the rest of the chip that
`make assumption-runs` checks in every bench run (commit fcde1ea).

**What changed from release 1.0.** With CORRECT_EN and BLACK_HOLD both set, a
subpixel of code 0 now leaves as 0, so black stays black under positive offsets
and drop correction. Release 1.0 rejects every packet that writes index 0x06, so
no packet that release 1.0 accepts can set the bit. The die, pads, pins, outline,
the placement of every release 1.0 cell and the clock trees are unchanged: the
ECO added 228 cells in free sites (three registers, 219 gates and six delay
cells) in front of the D pins of 157 existing registers, removed, moved and
resized none, and rerouted 592 nets
([runs/eco_black_hold.rst](runs/eco_black_hold.rst)).

**How each release is built.** Release 1.0 is built from the committed RTL,
constraints and scripts, as it was released. Release 1.1 is built from release
1.0's routed database: `eco/black_hold.patch` is applied to a copy of the tree in
`build/eco/tree` (RTL, model, case generator and cases), the patched RTL is
synthesized as the reference netlist, and `flow/eco.tcl` edits the routed release
1.0 database. Its sign-off configuration, `signoff/decoupage_eco.toml`, runs in
the patched copy with the same locked limits, a frozen table on release 1.0's
database and goals on cells moved, removed and added and nets rerouted.
`make signoff` does all of it in that order.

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

![Cells added by the release 1.1 ECO](doc/eco_black_hold.png)

The release 1.1 ECO's cells, drawn larger than they are: the configuration
unit's in blue, the lanes' in red and the three new registers in black.

## Targets and results

Every figure below comes from the release run, `release_1_1`, on the ECO layout
of commit 7acdd5c, unless its row names another run, and release 1.0's figures
from the same run are in [runs/release_1_1.rst](runs/release_1_1.rst). The release
run of a88261d (`release_evidence`) rebuilt both layouts with the same sums and
gave the same timing, power and coverage. The chip is one flat level, so its flat
timing is the sign-off timing itself.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 118 MHz, 8.474 ns, setup uncertainty 3% | Setup slack +0.264 ns worst (panel output), +0.505 ns register to register | slack |
| Hold, fast corner | 50 ps uncertainty | Hold slack +0.051 ns worst, all modes | slack |
| Scan shift | 25 MHz | Setup +1.837 ns by the flow's report, hold +0.051 ns | slack |
| Video in | 5.6 ns max, 1.5 ns min against VIN_CLK | Margin 3.67 ns on setup and 1.93 ns on hold | slack, board timing |
| Panel out | 5.0 ns into 10 pF, 1.0 ns hold at the panel | Margin 0.26 ns on setup and 0.54 ns on hold, at 10.1 pF with the bond pad | slack, board timing |
| Latency, last VIN pixel to first VOUT pixel | 20 core cycles + 8 pixel clocks, 269.4 ns | 212.5 ns | bench (workload) |
| Row rate | 69.12 kHz (XGA at 90 Hz) | 75.75 kHz | bench (workload) |
| MBIST, all eight macros in one pass | under 20,000 cycles at 118 MHz | 5,133 cycles, pass on each macro, BIST_DONE rises | bench and gatesim (mbist) |
| Cells | about 32,000 | 32,939 synthesized, 41,668 placed | size, placement |
| Outline | the frozen outline, at most 7,090,000 um² | 5,563.0 x 1,273.86 um die (7,086,483 um²), unchanged by the ECO | goals, frozen |
| ECO | nothing of release 1.0 moved or removed; cells and nets within twice the estimate | 228 cells added (at most 456), 0 removed, moved or resized, 592 nets rerouted (at most 1,000) | frozen, goals |
| Core clock | registers' skew within 0.3 ns | mean latency 1.944 ns; the three new registers on leaves within 0.15 ns of their neighbours | clocks |
| Static IR drop, each rail | within 3% (36 mV), fed at the supply pads | 3.62 mV (0.30%) on VSS, 2.43 mV on VDD | ir |
| Power, sustained workload, typical | none | 81.7 mW | power |
| Scan | four chains within 5% | 1,781, 1,783, 1,781, 1,781 flops, 22 lockup latches | `make eco-scan-check` |
| Layers | signals on Metal1 to Metal5 | no signal above Metal5 | routing |
| DRC and LVS | kit decks, no waiver | 0 markers in the release run, which leaves out the extra rule decks; run apart, those find 3 slit markers and 81 of a recommended rule in both releases (runs drc_extra_1 and drc_extra_2, see Open); LVS clean | drc, lvs, `make drc-extra` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.1% of branches (release 1.0: 98.8%, 97.0%) | coverage |
| Mutants, sign-off's draw | 85% of 30, 70% of 20 in control | 86.7%, 85.0% in both releases (run release_evidence) | mutants |
| Mutants, seven more draws | none | 12 of 16 draws meet the bars (commit d1aa1e7) | `make mutant-draws` |
| Survivors of the 16 draws | none | 72: 20 caught by tests, 23 proved equal (13 under assumptions checked in every bench run), 29 open (all 25 proofs pass on commit 095fa29 for release 1.0 and on 40ee90d for release 1.1, assumption runs on fcde1ea) | `make mutant-proofs`, `make assumption-runs` |
| Flex edge switching | none | setup margin 0.10 ns left at 3 nH, no input glitch (run flex_switching_1) | `make flex-switching` |

## Status

**Signed off, both releases, by the sign-off command's release bars.** The kit's
extra DRC rule decks, which those bars leave out, fail on both layouts on a slit
rule and a recommended pad rule (see Open). The latest release run, on a fresh clone of commit
a88261d with the new bench, ended in SIGNOFF PASS for both releases with every own
check passed, in 2,832 s, and `make ci` passed from a clean clone of the same
commit with an empty HOME in 309 s ([runs/release_evidence.rst](runs/release_evidence.rst)).
On a replaced build machine, a fresh clone of commit 1b94d43 repeated that run in
2,603 s, with both releases in SIGNOFF PASS, every own check passed and the same
SHA-256 of each routed DEF and netlist and of every hand-off view, and `make ci`
passed from a clean clone of it in 278 s.
In the release run of 7acdd5c every check of the sign-off
command passed on release 1.0's layout and on release 1.1's ECO layout under the
release bars, with the exceptions listed in each sign-off configuration, each with
its reason. The own checks passed on both layouts: the floorplan, pad order and
constraint checks, the scan shift and capture simulation of the routed netlist,
the clocks at the port registers and the four-state reset simulation. `make ci`
passed from a clean clone with an empty HOME at commit 7040590 (325 s) and at
5e287dc (277 s), with release 1.1's function checks on the patched copy (187 s
before them). `signoff/pending`
is not needed, since no check fails. The lock check runs in the project's own
workspace and in CI, and is not applicable in a clone outside it or in the
patched copy.

**RTL freeze** is declared at commit 710a535, the last commit that changed
release 1.0's RTL. Release 1.1 changes the RTL only through `eco/black_hold.patch`.
The outline and the areas of the frozen netlist are recorded in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst), and the specification holds that
outline as a goal on the die area.

**Work of this release.** BLACK_LEVEL is specified in the interface
specification, and its review findings E1 to E5 are covered as
[doc/design_review.rst](doc/design_review.rst) says. The ECO is a script on the
routed release 1.0 database with its own sign-off configuration, a frozen table
and goals ([runs/eco_black_hold.rst](runs/eco_black_hold.rst)); release 1.0's
RTL, constraints, bench, scripts and configuration are unchanged, and all twelve
release 1.0 runs with their own cases pass on the patched RTL (`make
eco-bench-1-0`). Four faults of the first ECO versions were found by the routed
report and by the first release run, and mended: a scan link that missed hold, a
zero detector too weak for its wire, a register on the status registers'
deliberately early leaf, and a register 2 mm from its clock leaf.

**Open.**

* The four-state reset simulation reads the RTL and the synthesized netlist of
  each release, not the routed netlists, whose bond pads have no simulation
  model. The scan check and sign-off's gate simulation read the routed netlists.
* Sign-off's own mutant draw put no mutant into release 1.1's new logic; draw 6
  put one there (`correction_lanes.sv:186`, the row copy of the hold taken in
  every cycle), which changes no output under the interface's blanking and has no
  test or proof. The new bench parts were seen to fail on models with the hold
  ignored, taken too early, accepted around 0x06, cleared by CORE_RESET or kept by
  RESET_N, and release 1.0's runs fail on the plan that the review turned down.
* Release 1.1's rows in `runs/signoff.csv` were recorded on the ECO layout of
  commit 358a93b, which had three delay cells fewer; the release run's figures
  lie within the record check's 2% band of them.
* Of sixteen draws of mutants (sign-off's own and seeds 2 to 8 on each release,
  `make mutant-draws` on commit d1aa1e7), draws 2 and 8 miss the bar of 26 of 30
  over all modules in both releases, at 22 and 25 of 30; every draw meets the
  control bar. Of the 72 survivors seen before and after the new bench, 20 are
  caught by new tests, 23 are proved equal and 29 are open with a reason
  ([runs/mutant_draws.rst](runs/mutant_draws.rst)). Four of the open ones need a
  full or dropping receive FIFO, which no legal input makes; four act only in
  scan mode, where the RTL has no chains; one needs a 769th row, beyond the
  bench's time. The other 20 are argued equal to the RTL in every legal input,
  without a proof.
* Thirteen of the 23 proved survivors are proved only under assumptions about what
  the rest of the chip gives their unit: no row waits for the lanes, no offset
  write waits, receive FIFO entries come in burst order, the datapath is reset
  with the power-on reset, RESET_N stays high in the March and TEST_MODE is low,
  and, for the classifier, A0 to A8 at the receive block's ports.
  `make assumption-runs` checks all of them in the twelve bench runs of both
  releases, in Verilator and in the simulator (commit fcde1ea), but no proof
  covers every legal input, and the sign-off command does not run these checks.
  The lanes' assumptions rest on the minimum blanking's margin, which the runs
  measure (the lanes idle for 97 core cycles at least before a row request, and
  still 61 with the core clock slowed to 80 MHz, by `make lanes-margin` at commit
  00adcac) and no proof covers. The bench's gaps with a VS marker are 96 core cycles at least,
  so the classifier's 33-cycle gap is checked with more margin than the minimum
  blanking leaves (about 47).
* No legal input sets RX_OVERFLOW in this RTL, because every datapath reset and
  the MBIST hold reset both clock domains together, so no run checks that flag.
* The MBIST checks pin the design's own pass length (5,133 cycles) and flag delay
  (15 cycles); the interface only bounds a pass below 20,000 cycles.
* The flex switching simulation (run flex_switching_1) leaves out the rails'
  own capacitance, the ring beyond the south corners, the leads' mutual
  inductance, the substrate between IOVSS and the core ground, a data output that
  does not change and a device rating for the 0.49 V overshoot. Leads longer than
  3 nH were not simulated.
* CI takes about 5 minutes (299 s at 6995527 beside a DRC run, 278 s at 1b94d43, 285 s at 095fa29, 279 s at 40ee90d, 298 s at 236cf77, 309 s at a88261d, 277 s at 5e287dc, 325 s at 7040590
  on a busier machine), against about 3 before release 1.1, for the patched copy's
  mutants and coverage.
* The core clock stays the tree builder's own. Neither hand-built spine met its
  spread or latency, and sign-off's `clock_skew_ns` (1.561 ns) still counts the
  status registers, clocked early on purpose, and the lockup latches. Clock power
  rose from 12.5 to 13.3 mW with the early clocks.
* The bond pads of the inputs are in no constraint. On the previous layout they
  cost the status outputs 0.12 ns, which the integration notes give as margin.
* **The kit's extra DRC rule decks fail on both released layouts.** The sign-off
  command leaves them out of a release run of this size, so SIGNOFF PASS does not
  cover them. Run to the end apart from it (runs drc_extra_1 and drc_extra_2 on
  the GDS of commit 1b94d43, 95 and 110 minutes), they find two rules broken in
  both releases ([runs/drc_extra_rules.rst](runs/drc_extra_rules.rst)):
  * Slt.c.TM2, 3 markers: the TopMetal2 joins from the core ring to the three
    north VDD pads are 65 x 56.56 um with no slit, where the kit allows 30 um.
    A probe that split each join into three strips (run drc_extra_fix, not
    applied) cleared them, left the netlist and every other shape of the DEF
    unchanged, and passed grid, routing, ir and lvs with 2.55 mV of VDD drop.
    The layouts stay as released, so the fix needs a new release of each.
  * Pad.dR, 81 markers of a recommended rule: each bond pad opening is 15.7 um
    from the seal ring, against the 25 um that the kit recommends for
    wedge-wedge bonding (the rule of 7.5 um is met). The integration notes
    state it as an assembly requirement.
* The pad ring's rails, IOVDD and IOVSS are not part of the drop analysis. The
  drop along the rails is estimated by hand at about 0.3 mV.
* Sign-off's own draw leaves seven surviving mutants, four of 30 and three of 20
  in control logic, in both releases. `make mutant-proofs` proves six of them
  equal to the RTL, which sign-off does not read: `trunk_engine.sv:331` and
  `:288` from a start of zeros, and `trunk_engine.sv:147`,
  `correction_lanes.sv:150`, `config_unit.sv:235` and `:252` under the
  assumptions above. The red table's MBIST range is now caught by a test.
  `stream_classifier.sv:49` is proved by five lemmas
  (`formal/prove_classifier.py`, commits 2cf7110 and 024e41f) under assumptions
  A0 to A8 at the receive block's ports, which every assumption run checks. The
  one that excludes RESET_N and MBIST from the gap after a table packet rests on
  an outcome that the interface specification now states: RESET_N during a table
  packet's pending writes leaves that table undefined until the packet is sent
  again. No bench run makes that meeting. The window lemma also rests on the
  lanes' measured margin. See [doc/verification.rst](doc/verification.rst).
* 205 of 23,087 compare points of the sign-off command's RTL check rest on
  random simulation rather than a proof (release 1.0).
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
| `make ci` | The test command: model unit tests and generated cases, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through global placement with its own checks, equivalence of the placed netlist, early sign-off, and the same function checks of release 1.1 on the patched copy (about 5 minutes) |
| `make bench` | Every testbench run in Verilator and in the simulator |
| `make place` | Synthesis, floorplan, scan flops and global placement |
| `make final` | The whole layout to a sealed and filled GDS |
| `make signoff` | Release 1.0's whole layout, its sign-off run and the project's own checks, then release 1.1's ECO, its sign-off run and the own checks on the ECO layout; `SIGNOFF_FLAGS=--release` or `--record` passes those to the sign-off command |
| `make eco` | Release 1.1 alone: the patched copy, its reference netlist and the ECO on the routed release 1.0 layout, to GDS |
| `make eco-signoff` | Release 1.1's sign-off run in the patched copy and the own checks on the ECO layout |
| `make eco-bench-1-0` | Release 1.0's bench and cases on the patched RTL |
| `make eco-paths`, `make eco-picture` | The worst paths through the ECO's cells, and the picture of them |
| `make handoff` | Release 1.0's hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, constraints and pad table, then the pad order against the plan, the LEF against the layout and the timing models against the sign-off run |
| `make eco-handoff` | The same views of release 1.1, from the ECO layout, into `build/handoff_1_1` |
| `make board-timing`, `make pad-table` | The integration notes' board-level timing from a sign-off run, and the plan's pad table from the layout |
| `make picture` | The layout and clock tree pictures of this README |
| `make mutant-proofs` | The proofs that surviving mutants equal the RTL, eleven of them under the chip's guarantees at their units' ports (about 9 minutes) |
| `make eco-mutant-proofs` | The same proofs on release 1.1's patched copy |
| `make assumption-runs` | The twelve bench runs of both releases, in Verilator and in the simulator, with checks of every assumption that the proofs make |
| `make lanes-margin` | The lanes' least idle time before a row request with the core clock slowed from 118 MHz to 80 MHz |
| `make assumption-bad` | Each assumption check against a copy of the RTL that breaks it, and the classifier's assumption flags against twelve bad sequences; every check must stop its run |
| `make mutant-draws` | The sign-off command's mutant check with its own draw and seeds 2 to 8 on both releases, with every survivor listed (about 25 minutes, outside CI) |
| `make mutant-kills` | The bench against each mutant copy in `formal/mutants`, on both releases; the runs named in `formal/kills` must fail |
| `make flex-switching` | Simultaneous switching of the panel outputs on the flex edge, in ngspice with the kit's IO cell netlists (after `make handoff`) |
| `make drc-extra`, `make eco-drc-extra` | The sign-off command's drc check with the kit's extra rule decks, which a release run of this size leaves out, on release 1.0's or release 1.1's GDS (hours, outside CI) |
| `make scan-check`, `make port-clocks`, `make reset-x` | The scan shift and capture simulation, the clock check at the port registers and the four-state reset simulation |

CI runs `.ci/run`, which installs the Python packages that the checks import
and calls `make ci`.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | What is seen at the ports: video, packets, registers, the correction arithmetic, resets, test modes |
| [doc/plan.rst](doc/plan.rst) | The implementation: units, number formats, clocks and resets, pads, floorplan, budgets |
| [doc/integration.rst](doc/integration.rst) | Board-level I/O timing, supplies and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases and what covers each, release 1.1's included |
| [doc/verification.rst](doc/verification.rst) | The reference model, test cases and bench runs |
| [doc/dft.rst](doc/dft.rst) | Scan chains, lockup latches and their checks |
| [runs/](runs/) | One record for each run that decided something, and the table of layout runs |
