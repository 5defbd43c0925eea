# Decoupage-IRC

**Release 1.2 is the tape-out database.** It is release 1.1 with the three
TopMetal2 joins from the core ring to the north VDD pads split into strips of
18.33 um, 5 um apart, because the kit allows no TopMetal2 wider than 30 um
without a slit (rule Slt.c.TM2), and release 1.1's joins were 65 um wide. It is a
metal-only change of release 1.1's routed database: function, pinout, netlist,
cells, placement, clock trees and signal wiring are those of release 1.1, and
only the TopMetal2 mask changes. `flow/slotted_joins.tcl` draws the strips, and
`signoff/decoupage_1_2.toml` signs it off with a frozen table on release 1.1's
database ([runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.2's hand-off
views have the netlist, Liberty and SPEF of release 1.1, with the same SHA-256.
A fresh clone of commit 5c00ed5, with an empty HOME and an empty build folder,
ran `make signoff SIGNOFF_FLAGS=--release` in 8,268 s: releases 1.0 and 1.1
rebuilt to their manifests' sums and ended in SIGNOFF PASS, release 1.2 ended in
**SIGNOFF PASS** with its frozen table and goals, every own check passed, and the
kit's extra rule decks found no marker on release 1.2's GDS but the 81 of the
recommended rule Pad.dR, which stand open (see Status).

**Release 1.1** is release 1.0 with the black level hold (register BLACK_LEVEL
at index 0x06), made as an ECO on the routed release 1.0 layout
([runs/release_1_1.rst](runs/release_1_1.rst)). With CORRECT_EN and BLACK_HOLD
both set, a subpixel of code 0 leaves as 0, so black stays black under positive
offsets and drop correction. Release 1.0 rejects every packet that writes index
0x06, so no packet that release 1.0 accepts can set the bit. The ECO added 228
cells in free sites (three registers, 219 gates and six delay cells) in front of
the D pins of 157 existing registers, removed, moved and resized none, and
rerouted 592 nets ([runs/eco_black_hold.rst](runs/eco_black_hold.rst)).

**How each release is built.** Release 1.0 is built from the committed RTL,
constraints and scripts, as it was released. Release 1.1 is built from release
1.0's routed database: `eco/black_hold.patch` is applied to a copy of the tree in
`build/eco/tree` (RTL, model, case generator and cases), the patched RTL is
synthesized as the reference netlist, and `flow/eco.tcl` edits the routed release
1.0 database. Release 1.2 is built from release 1.1's routed database by
`flow/slotted_joins.tcl`. Releases 1.1 and 1.2 are signed off in the patched
copy, each with its own configuration, the same locked limits, a frozen table on
the release before and goals on what may change. `make signoff` does all of it
in that order.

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

![Slotted join of release 1.2](doc/slotted_join.png)

TopMetal2 alone around the middle north VDD pad in release 1.2: the three strips
of its join with their two slits, from the core's outer ring at the bottom up to
the pad's plate, which crosses them, with the pad cell's own metal above it and
the metal fill on either side (`make r12-picture`).

![Cells added by the release 1.1 ECO](doc/eco_black_hold.png)

The release 1.1 ECO's cells, drawn larger than they are: the configuration
unit's in blue, the lanes' in red and the three new registers in black.

## Targets and results

Every figure below comes from the release run `release_1_2`, a clean clone of
commit 5c00ed5 (see [runs/release_1_2.rst](runs/release_1_2.rst)), on release
1.2's layout, unless its row names another run. Releases 1.0 and 1.1 rebuilt in
the same run with their manifests' sums; their figures are in
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release_evidence.rst](runs/release_evidence.rst). The chip is one flat
level, so its flat timing is the sign-off timing itself.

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
| Outline | the frozen outline, at most 7,090,000 um² | 5,563.0 x 1,273.86 um die (7,086,483 um²), unchanged by both changes | goals, frozen |
| Release 1.1 ECO | nothing of release 1.0 moved or removed; cells and nets within twice the estimate | 228 cells added (at most 456), 0 removed, moved or resized, 592 nets rerouted (at most 1,000), run release_1_1 | frozen, goals |
| Release 1.2 change | only TopMetal2 changes | 0 cells added, removed, moved or resized; 1 net rerouted (VDD, at most 1); every other layer unchanged; the DEF and GDS differ from release 1.1's only in the joins' TopMetal2, and no fill changed | frozen, goals, `make r12-shapes` |
| Core clock | registers' skew within 0.3 ns | mean latency 1.944 ns; the three new registers on leaves within 0.15 ns of their neighbours | clocks |
| Static IR drop, each rail | within 3% (36 mV), fed at the supply pads | 3.62 mV (0.30%) on VSS, 2.54 mV on VDD (release 1.1: 2.43 mV), VDD fed on each strip | ir |
| Supply current density | the kit's limits (not in the specification) | worst 0.22 of the technology LEF's limit (a cell's Metal1 supply pin) at the fast corner's current, 1.116 times the typical; joins' strips 0.017 at most; nothing over its limit in any of the three releases | `make current-density` |
| Power, sustained workload, typical | none | 81.7 mW | power |
| Scan | four chains within 5% | 1,781, 1,783, 1,781, 1,781 flops, 22 lockup latches | `make eco-scan-check` |
| Layers | signals on Metal1 to Metal5 | no signal above Metal5 | routing |
| DRC and LVS | kit decks, no waiver | 0 markers in the release run, which leaves out the extra rule decks; with the extra decks on release 1.2's GDS no Slt.c.TM2 marker, and only the 81 markers of the recommended Pad.dR, pending (run release_1_2, and drc_extra_4); LVS clean | drc, lvs, `make r12-drc-extra` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.1% of branches (release 1.0: 98.8%, 97.0%) | coverage |
| Mutants, sign-off's draw | 85% of 30, 70% of 20 in control | 86.7%, 85.0% in both releases (run release_evidence) | mutants |
| Mutants, seven more draws | none | 12 of 16 draws meet the bars (commit d1aa1e7) | `make mutant-draws` |
| Survivors of the 16 draws | none | 72: 20 caught by tests, 23 proved equal (13 under assumptions checked in every bench run), 29 open (all 25 proofs pass on commit 095fa29 for release 1.0 and on 40ee90d for release 1.1, assumption runs on fcde1ea) | `make mutant-proofs`, `make assumption-runs` |
| Flex edge switching | none | setup margin 0.10 ns left at 3 nH, no input glitch (run flex_switching_1) | `make flex-switching` |

## Status

**Signed off, all three releases, by the sign-off command's release bars; the
extra rule decks pass on release 1.2 but for one recommended rule.**
In the release run `release_1_2` (a fresh clone of commit 5c00ed5, empty HOME and
build folder, 8,268 s), all three releases ended in SIGNOFF PASS under the
release bars, with every check run, and every own check passed: on releases 1.0
and 1.1 the floorplan, constraint, scan, port clock and four-state reset checks,
and on release 1.2 the shape comparison with release 1.1, the supply widths and
the current density of all three releases, each with its bad input. The extra
rule decks, which the release bars leave out, ran on release 1.2's GDS beside
the rest: no Slt.c.TM2 marker, and no rule broken but Pad.dR, which stands in
`signoff/pending` ([runs/release_1_2.rst](runs/release_1_2.rst)). `make ci`
passed from a clean clone of the same commit with an empty HOME in 295 s, and
`make r12-handoff` wrote release 1.2's views there and passed their read-back.
The commits after 5c00ed5 change only the current density report's names for
bond pad pins, a printed line of the extra-deck reader, the picture target and
documents; none of them was in that run.

Earlier release runs signed off releases 1.0 and 1.1: a fresh clone of commit
a88261d in 2,832 s ([runs/release_evidence.rst](runs/release_evidence.rst)), and
a fresh clone of commit 1b94d43 on a replaced build machine in 2,603 s, with the
same SHA-256 of each routed DEF and netlist and of every hand-off view. In each,
every check of the sign-off command passed under the release bars, with the
exceptions listed in each sign-off configuration, each with its reason, and the
own checks passed: the floorplan, pad order and constraint checks, the scan shift
and capture simulation of the routed netlist, the clocks at the port registers
and the four-state reset simulation. Release 1.2's netlist, placement and clock
trees are release 1.1's (frozen check), so the own checks of release 1.1 stand
for it, and its own checks are the shape comparison, the supply widths and the
current density. `signoff/pending` holds one row, Pad.dR under the extra-deck
configuration. The lock check runs in the project's own workspace and in CI, and
is not applicable in a clone outside it or in the patched copy.

**RTL freeze** is declared at commit 710a535, the last commit that changed
release 1.0's RTL. Release 1.1 changes the RTL only through `eco/black_hold.patch`.
The outline and the areas of the frozen netlist are recorded in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst), and the specification holds that
outline as a goal on the die area.

**Work of this release.** Release 1.2's plan was reviewed, and its findings G1
to G4 are covered as [doc/design_review.rst](doc/design_review.rst) says. The
slotting stage is a script on release 1.1's routed database with its own sign-off
configuration, a frozen table and goals; release 1.0's RTL and scripts, with
`flow/pdn.tcl`, and release 1.1's patch and configuration are unchanged, so both
rebuild to their manifests. The next release built from RTL should move the
strips into `flow/pdn.tcl`. A current density check of the supply grid is new
and runs on every release layout. The integration notes now state that a host
which asserts RESET_N sends its table packets again.

Release 1.1's work: BLACK_LEVEL is specified in the interface specification, and
its review findings E1 to E5 are covered as the design review says. The ECO is a
script on the routed release 1.0 database with its own sign-off configuration, a
frozen table and goals ([runs/eco_black_hold.rst](runs/eco_black_hold.rst)), and
all twelve release 1.0 runs with their own cases pass on the patched RTL (`make
eco-bench-1-0`).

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
* CI takes about 5 minutes (272 s at b45fcc3, 295 s at 5c00ed5 beside a release run, 299 s at 6995527 beside a DRC run, 278 s at 1b94d43, 285 s at 095fa29, 279 s at 40ee90d, 298 s at 236cf77, 309 s at a88261d, 277 s at 5e287dc, 325 s at 7040590
  on a busier machine), against about 3 before release 1.1, for the patched copy's
  mutants and coverage.
* The core clock stays the tree builder's own. Neither hand-built spine met its
  spread or latency, and sign-off's `clock_skew_ns` (1.561 ns) still counts the
  status registers, clocked early on purpose, and the lockup latches. Clock power
  rose from 12.5 to 13.3 mW with the early clocks.
* The bond pads of the inputs are in no constraint. On the previous layout they
  cost the status outputs 0.12 ns, which the integration notes give as margin.
* **Pad.dR, 81 markers of a recommended rule, stands open on release 1.2.** Each
  bond pad opening is 15.7 um from the seal ring, against the 25 um that the kit
  recommends for wedge-wedge bonding (the mandatory 7.5 um of Pad.d is met). The
  row stands in `signoff/pending` under `decoupage_1_2_extra`, and the integration
  notes state the bonding process as an assembly requirement. Moving the bond pads
  moves cells, which a metal-only release keeps; the next full build should place
  them for 25 um where the pad ring allows.
* Releases 1.0 and 1.1 keep their unslotted joins and fail Slt.c.TM2 with the
  extra decks (runs drc_extra_1 to drc_extra_3,
  [runs/drc_extra_rules.rst](runs/drc_extra_rules.rst)); they rebuild only to
  hold their manifests. Release 1.2 replaces them for tape-out.
* `flow/pdn.tcl` still draws the unslotted joins, which release 1.2's stage
  then slots. A release built from RTL must move the strips into the grid
  script, or its GDS fails Slt.c.TM2 again.
* The current density check scales the typical drop analysis by one factor to
  the fast corner, rather than analysing at that corner, and judges the limits
  that the kit gives for 105 C, with no derating for the slow corner's 125 C
  (where the current is 0.90 of the typical). The kit rates no supply pad cell;
  the pads' currents (13.5 mA at most) are compared only with the project's
  own estimate of their rails.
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
| `make signoff` | Release 1.0's whole layout, its sign-off run and the project's own checks, then release 1.1's ECO and release 1.2's slotted joins, each with its sign-off run and own checks, and release 1.2's extra-deck drc beside them; `SIGNOFF_FLAGS=--release` or `--record` passes those to the sign-off command (about two hours) |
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
| `make r12-layout` | Release 1.2 alone: the slotted joins on release 1.1's routed database, to GDS, and its feed points |
| `make r12-signoff` | Release 1.2's sign-off run in the patched copy, then its own checks: the shape comparison with release 1.1 and its bad input, the supply widths, the power at the slow and fast corners, and the current density of all three releases with its bad input |
| `make r12-drc-extra` | The drc check with the kit's extra rule decks on release 1.2's GDS, read by `scripts/extra_deck_result.py` (about 100 minutes; `make signoff` runs it in the background) |
| `make current-density` | Current density of every supply segment and via of each release's sign-off run, against the technology LEF |
| `make r12-handoff` | Release 1.2's hand-off views, into `build/handoff_1_2`, read back as for the other releases |
| `make scan-check`, `make port-clocks`, `make reset-x` | The scan shift and capture simulation, the clock check at the port registers and the four-state reset simulation |

CI runs `.ci/run`, which installs the Python packages that the checks import
and calls `make ci`.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | What is seen at the ports: video, packets, registers, the correction arithmetic, resets, test modes |
| [doc/plan.rst](doc/plan.rst) | The implementation: units, number formats, clocks and resets, pads, floorplan, budgets |
| [doc/integration.rst](doc/integration.rst) | Board-level I/O timing, supplies and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases and what covers each, releases 1.1 and 1.2 included |
| [doc/verification.rst](doc/verification.rst) | The reference model, test cases and bench runs |
| [doc/dft.rst](doc/dft.rst) | Scan chains, lockup latches and their checks |
| [runs/](runs/) | One record for each run that decided something, and the table of layout runs |
