Port load and the routed report
===============================

With bond pads the flow's own routed report missed setup on the status outputs
by 1.8 ns and listed 415 pins past their Liberty limits, while sign-off passed
the same layout with +0.124 ns and a clean electrical check. This record covers
the causes, the new routed report, which agrees with sign-off within 25 ps in
every mode and corner, and the bond pad load, which both tools leave out of the
extraction alike and the constraints now count at every output.

Causes
------

Five differences between the two tools' timing were found on the signed-off
layout, one after the other, by comparing their parasitics net by net and their
worst paths stage by stage.

========================================  ===================================  ============================
Difference                                Flow before                          Sign-off
========================================  ===================================  ============================
Port nets                                 1.62 pF of bond pad metal each,      No parasitics, since the
                                          all six plates counted to the        port nets have no wire
                                          substrate
Corners of the wires                      Nominal capacitance at both          1.12 times nominal at slow,
                                          corners                              0.88 at fast
Via resistance                            2 ohms on Via1 to Via4, which the    The technology LEF's 20 ohms
                                          platform's wire values leave in      (4.0 on TopVia1, 2.2 on
                                          the database, so the routed wires    TopVia2)
                                          carry 0.17 times sign-off's
                                          resistance (median over nets)
Extraction engine                         Default engine, 3.9% more wire       OpenROAD's extraction with
                                          capacitance than sign-off            the same rules
A_DOUT limit of the 512x64 SRAM           0.00 pF, from the platform's copy    0.064 pF, the kit's figure
                                          of the Liberty ("6.4e-14", farads
                                          in a pF library)
========================================  ===================================  ============================

Of the 415 pins past their limits, 320 were the A_DOUT pins of the five 512x64
SRAMs. Another 64 were the 32 input ports and the pins of their pads, which the
bond pad metal slowed (2.91 ns slew against 2.51 ns, and 1.87 pF on the board's
``sg13g2_buf_4`` against its 1.2 pF). The last 31 were the output pads' outside
pins at the board load, which sign-off lists and holds to the pad's delay tables.
Sign-off's view is right for the first two groups. The kit's own Liberty of the
macro gives 0.064 pF, which sign-off reads, and the bond pad's real load is
0.10 pF, not 1.62 pF, as derived in the plan's section on the bond pad load.

Fix
---

``flow/report.tcl`` now times the routed chip in a session of its own, from the
routing stage's database. It reads the kit's SRAM and pad Liberty into scenes
named after sign-off's corners, gives the vias the LEF's resistance, writes only
the nets that have a wire, scales the wire capacitance by 1.12 and 0.88 and
prints one line for each mode and corner. On the signed-off layout::

    report: mode func corner slow_1p08V_125C setup 0.114 ns hold 0.203 ns
    report: mode func corner fast_1p32V_m40C setup 3.604 ns hold 0.020 ns
    report: limits: 0 pins past their limits, 31 output pad pins past theirs at the board load, worst 10.00 pF

The extraction engine was chosen by its agreement with sign-off. The worst
difference over the twelve setup and hold figures, with all other fixes in
place, was:

===========================  ==================  ==================
Engine                       Signed-off layout   Layout at 10.1 pF
===========================  ==================  ==================
Default                      72 ps               47 ps
Commit e6c046fa (kept)       25 ps               16 ps
===========================  ==================  ==================

Before the via fix the kept engine read the second layout's status outputs
39 ps better than sign-off, through the clock tap ``status_clock_buffer``.

Board load
----------

The constraints were first changed to 10.1 pF at every output, the board's
10 pF and the bond pad. Sign-off's sdc check accepts that load (``--only sdc``
passed). But synthesis then gives another netlist, 32,739 cells against the
32,801 that the old constraints give bit for bit, and ``make flow-ci`` from a
clean clone stops at scan stitching::

    Error: scan_stitch.tcl, 56 no second stage behind u_core.u_panel_tx.u_show_sync.stage1$_DFF_PN0_

Timing-driven global placement put ``rebuffer7517`` between the two stages of
that synchronizer, and the stitching expects them wired directly. With the
stitching taught to look through buffers, in a trial that was not kept, it
stopped further on, in the part that puts the scan multiplexers in front of the
VOUT_D pads. The change was therefore reverted, and the constraints keep 10 pF
with a comment that the bond pad is not in it. The integration notes give the
bond pads as a margin, from a trial on the signed-off layout with 10.1 pF at the
outputs and 0.1 pF on every input.

Results
-------

The flow from this commit rebuilds the signed-off layout exactly (the same final
DEF), and ``signoff run signoff/decoupage.toml --only slack,electrical --out
build/signoff/ports`` passes with setup +0.124 ns and hold +0.021 ns. Setup and
hold are in ns, and mbist reads as func.

======  ====================  ===============  ===============  ==========
Mode    Corner                Flow before      Flow now         Sign-off
======  ====================  ===============  ===============  ==========
func    slow setup / hold     -1.817 / 0.155   0.114 / 0.203    0.124 / 0.207
func    fast setup / hold     3.004 / 0.040    3.604 / 0.020    3.626 / 0.021
shift   slow setup / hold     1.074 / 0.155    2.828 / 0.203    2.853 / 0.207
shift   fast setup / hold     5.172 / 0.040    5.987 / 0.020    5.994 / 0.021
======  ====================  ===============  ===============  ==========

The layout stages were also rebuilt from the signed-off netlist with 10.1 pF at
the outputs (``make -o build/synth/decoupage.v``, a different layout of 40,396
cells), and ``--only slack,electrical,sdc`` passed on it. There the report was
within 16 ps of sign-off.

======  ====================  ===============  ===============  ==========
Mode    Corner                Flow             Sign-off         Difference
======  ====================  ===============  ===============  ==========
func    slow setup / hold     0.255 / 0.219    0.249 / 0.216    +7 / +3 ps
func    fast setup / hold     3.666 / 0.049    3.682 / 0.051    -16 / -2 ps
shift   slow setup / hold     3.215 / 0.219    3.222 / 0.216    -7 / +3 ps
shift   fast setup / hold     6.098 / 0.049    6.100 / 0.051    -2 / -2 ps
======  ====================  ===============  ===============  ==========

Setup slack of the output groups in the func mode at the slow corner, in ns:

===================================================  ===============  ============
Layout and load                                      Status outputs   VOUT outputs
===================================================  ===============  ============
Signed-off, 10 pF, flow before                       -1.817           0.198
Signed-off, 10 pF, flow now                          0.299            0.114
Signed-off, 10 pF, sign-off                          0.292            0.124
Signed-off, 10.1 pF, flow                            0.281            0.113
Signed-off, 10.1 pF, sign-off                        0.275            0.123
Signed-off, 10.1 pF and 0.1 pF on inputs, flow       0.165            0.113
Rebuilt at 10.1 pF, flow                             0.255            0.291
Rebuilt at 10.1 pF, sign-off                         0.249            0.298
===================================================  ===============  ============

The output bond pads cost the status outputs 18 ps and VOUT 2 ps, since
VOUT_CLK carries the same load as its data. The input bond pads cost the status
outputs another 116 ps, because the board's ``sg13g2_buf_4`` drives CLK_CORE
later.

Landing the load
----------------

The constraints now give every output 10.1 pF in every mode. Built from
synthesis, that netlist first stopped at scan stitching, because placement had
buffered a synchronizer between its two stages, and then produced scan output
multiplexers whose data input was the inverted TEST_MODE, because placement had
also buffered TEST_MODE ahead of the VOUT_D gates. Sign-off's equivalence check
failed on VOUT_D[1] to VOUT_D[3], and gate simulation failed every run. Placement
now keeps the synchronizers' first-stage nets and the four scan output nets
unbuffered, and stitching traces the gates' inputs back through buffers and
inverters and stops unless exactly one comes from TEST_MODE.

Every stage now reads the kit's SRAM views and the technology LEF's via
resistance, so that the routing stage's own repair sees what the report sees.
On the release layout (run release_1_0) the report and sign-off gave:

=======  ===============  =================  =================
Mode     Corner           Setup, flow /      Hold, flow /
                          sign-off (ns)      sign-off (ns)
=======  ===============  =================  =================
func     slow_1p08V_125C  0.268 / 0.268      0.145 / 0.143
func     fast_1p32V_m40C  3.609 / 3.624      0.052 / 0.051
shift    slow_1p08V_125C  1.843 / 1.871      0.145 / 0.142
shift    fast_1p32V_m40C  5.546 / 5.553      0.052 / 0.051
mbist    slow_1p08V_125C  0.268 / 0.268      0.145 / 0.143
mbist    fast_1p32V_m40C  3.609 / 3.624      0.052 / 0.051
=======  ===============  =================  =================

Every figure lies within 28 ps of sign-off's, and the runs table carries the
flow's figure without a footnote. On the release layout the status outputs have
0.39 ns of setup slack at the slow corner and the panel outputs 0.27 ns.

On a layout built one commit earlier, whose scan outputs were still wrong, the
flow had read setup at the slow corner 98 ps below sign-off in func and mbist,
on a path of 40 cells through the rail arithmetic in ``u_lanes`` where nearly
every stage took 1 to 3 ps more in the flow. On the release layout that path is
not the worst, and its cause was not looked into further.

What was not checked
--------------------

The fast corner's SRAM views are at -55 °C against -40 °C for the cells and
pads, in both tools alike. The typical corner is not timed by the flow. The
inputs' bond pads are not in the constraints and are given as a margin in the
integration notes.
