# Decoupage-IRC

Decoupage-IRC is a video bridge chip on IHP SG13G2 that sits on the flex between
an AR headset's video source and an XGA (1,024 x 768, 90 Hz) micro-OLED panel.
It receives RGB888 video at up to 80 MHz, estimates the current that every row
draws from the panel's supply rails, and corrects every subpixel for the drop
along the rail, the drop along the column trunks (from the previous frame) and
the row's own drive threshold, before it sends the row on to the panel with a
forwarded clock. The core runs at 118 MHz in the slow corner. The chip has one
flat core of about 42,000 placed cells with eight SRAMs, inside a ring of 81
pads whose order on the flex edge is inherited from the previous part, each with
its bond pad. The die is 5,563.0 x 1,273.86 um.

![Layout of the routed chip](doc/layout.png)

The picture shows the routed chip without its power grid and fill: the eight
SRAMs along the north side of the core, the logic band below them, and the
pad ring with the flex edge at the bottom and a bond pad outside each pad.

## Targets and results

The design is signed off: one whole run of the sign-off command, `signoff run
signoff/decoupage.toml`, ended in **SIGNOFF PASS** in every mode (`func`,
`shift`, `mbist`) at the slow, typical and fast corners, and the project's own
checks passed on the same layout. The figures below come from that run,
`bond_pads` in [runs/bond_pads.rst](runs/bond_pads.rst), on the layout that the
flow builds from this commit (the flow, constraints and sign-off configuration
are unchanged since commit f5452e0). The chip is one flat level,
so its flat timing is the sign-off timing itself.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 118 MHz, 8.474 ns, setup uncertainty 3% | Setup slack +0.124 ns worst, func and mbist | bond_pads, slack |
| Hold, fast corner | 50 ps uncertainty | Hold slack +0.021 ns worst, all modes | bond_pads, slack |
| Scan shift | 25 MHz | Setup +2.853 ns, hold +0.021 ns | bond_pads, slack |
| Video in | 5.6 ns max, 1.5 ns min against VIN_CLK | Setup slack +3.86 ns, hold +1.77 ns | bond_pads, slack |
| Panel out | 5.0 ns into 10 pF, 1.0 ns hold at the panel | Setup slack +0.12 ns, hold +0.61 ns | bond_pads, slack |
| Latency, last VIN pixel to first VOUT pixel | 20 core cycles + 8 pixel clocks, 269.4 ns | 212.5 ns | bond_pads, bench (workload) |
| Row rate | 69.12 kHz (XGA at 90 Hz) | 75.75 kHz | bond_pads, bench (workload) |
| MBIST, all eight macros in one pass | under 20,000 cycles at 118 MHz | 5,133 cycles, pass on each macro, BIST_DONE rises; mbist mode setup +0.124 ns | bond_pads, bench and gatesim (mbist), slack |
| Cells | about 32,000 | 32,775 synthesized, 41,739 placed | bond_pads, size and placement |
| Core utilization at RTL freeze | 52% | 52.0% at the floorplan, 55.2% routed | [runs/rtl_freeze.rst](runs/rtl_freeze.rst), bond_pads |
| Outline | die length set by the 62 flex pads | 5,563.0 x 1,273.86 um die with bond pads, 4,892.64 x 601.02 um core | bond_pads, placement |
| Static IR drop, each rail | within 3% (36 mV) | 3.6 mV (0.30%) on VSS, 2.4 mV on VDD | bond_pads, ir |
| Power, sustained workload, typical | none | 80.6 mW, of which 40.5 mW in the pads | bond_pads, power |
| Scan | four chains within 5% | 1,781, 1,781, 1,780, 1,781 flops, 32 lockup latches | `make scan-check` on the routed netlist |
| Layers | signals on Metal1 to Metal5 | no signal above Metal5 | bond_pads, routing |
| DRC and LVS | kit decks, no waiver | 0 markers (extra rules not run, see below), LVS clean | bond_pads, drc, lvs |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.0% of branches | bond_pads, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 75.0% | bond_pads, mutants |


## Status

**Closed.** Every check of the sign-off command passes on the routed chip, with
the exceptions listed in the sign-off configuration, each with its reason. The
own checks pass on the same layout: the floorplan, pad order and constraint
checks (`make flow-ci`), the scan shift and capture simulation of the routed
netlist (`make scan-check`), the clocks at the port registers (`make
port-clocks`) and the four-state reset simulation in the simulator (`make
reset-x`). `make signoff` from a clean clone rebuilt the chip in 22 minutes and
gave the same verdicts and figures ([runs/clean_signoff.rst](runs/clean_signoff.rst)),
and `make ci` passed from a clean clone in about 3 minutes
([runs/ci_clean_clone.rst](runs/ci_clean_clone.rst)). `signoff/pending` is not
needed, since no check fails.

**RTL freeze** is declared at commit 710a535, the last commit that changed the
RTL. The outline and the areas of the frozen netlist are recorded in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst).

**Open.**

* The flow's own routed timing report reads the status outputs 1.8 ns short,
  because its extraction counts 1.62 pF of bond pad metal on every port net.
  Sign-off's extraction counts none, and a hand estimate from the Metal2 area
  capacitance gives about 0.1 pF. Neither was checked against the kit's own
  figure for the pad. See [runs/bond_pads.rst](runs/bond_pads.rst).
* The kit's extra DRC rule decks are left out (`decks.extra_rules = false`), as
  at a release of this size. One of them ran for over 90 minutes on this die
  without an end.
* The static drop is computed with the core grid fed where it meets the pad
  ring. The rails inside the pad ring, and IOVDD and IOVSS, are not analysed.
* Four of 30 mutants and five of 20 in control logic survive. They are listed
  in [doc/verification.rst](doc/verification.rst), each with the reason why no
  test at the ports sees it. The reasons are argued from the RTL, not proven,
  and no further test was written for them.
* 205 of 23,087 compare points of the sign-off command's RTL check rest on
  random simulation rather than a proof.
* The hand-off LEF, Liberty and SPEF views are written by `make handoff` from
  the flow's own extraction and are not checked by the sign-off command.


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
| `make ci` | The test command: model unit tests and generated cases, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through global placement with its own checks, equivalence of the placed netlist, and early sign-off (about 4 minutes) |
| `make bench` | Every testbench run in Verilator and in the simulator |
| `make place` | Synthesis, floorplan, scan flops and global placement |
| `make final` | The whole layout to a sealed and filled GDS |
| `make signoff` | The whole layout, then the full sign-off run and the project's own checks |
| `make handoff` | The hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, constraints and pad table |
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
