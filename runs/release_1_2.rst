Release 1.2
===========

Release 1.2 is release 1.1 with the three TopMetal2 joins from the core ring to
the north VDD pads slotted, so that no supply metal is wider than the kit allows
without a slit (Slt.c.TM2, 30 um). It is a metal-only change of release 1.1's
routed database and replaces release 1.1 as the tape-out database. Function,
pinout, netlist, cells, placement, clock trees and signal wiring are those of
release 1.1.

Release run
-----------

All three releases were built and signed off in a fresh clone of commit 5c00ed5,
with an empty HOME and an empty build folder, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

which built release 1.0 from RTL to GDS and signed it off, laid out release 1.1's
ECO and release 1.2's slotted joins, started the extra-deck drc of release 1.2 in
the background, ran release 1.0's own checks, signed off release 1.1 and release
1.2 in the patched copy with their own checks, and waited for the extra decks.
It took 8,268 s (2 h 18 min) on 8 threads. The extra decks, which ran from
minute 38 to minute 138 beside the rest, were the longest part.

::

    SIGNOFF PASS decoupage: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS decoupage_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS decoupage_1_2: 30 passed; not applicable: lock, rebuilt, levels, faults
    release 1.2: the comparison failed the GDS with an extra Metal5 shape, as it must
    release 1.2: the supply widths failed release 1.1's unslotted joins, as they must
    current density: every segment and via within its limit, worst 0.2193 of the limit   (release 1.0)
    current density: every segment and via within its limit, worst 0.2198 of the limit   (release 1.1)
    current density: every segment and via within its limit, worst 0.2221 of the limit   (release 1.2)
    current density: the table with a segment of 1 A failed, as it must
    extra decks: drc open in 5964 s, 4 items, failed only under pending rows: rule/Pad.dR; no marker of Slt.c.TM2

Every own check of releases 1.0 and 1.1 passed as before (floorplan and
constraints, scan shift and capture, port clocks, four-state reset). The routed
DEF and netlist of release 1.0 (d4c936f6..., 69818de4...) and of release 1.1
(d0ddb514..., 9937a3f6...) equal ``runs/manifest_1_0.sha256`` and
``runs/manifest_1_1.sha256`` (finding G3), and release 1.2's DEF (5b366f7a...)
equals the one of the ``--record`` run below. The three runs applied the release
bars, and release 1.2's left the extra decks out, as its note says. Release 1.2's
timing and power are release 1.1's: setup +0.264 ns, hold +0.051 ns, 81.67 mW.

``make r12-handoff`` then wrote release 1.2's views in the same clone and passed
their read-back (worst difference 0.117 ns on the panel outputs, within their
allowance, and 0.011 ns elsewhere). ``runs/manifest_1_2.sha256`` holds their sums.
The LEF, netlist, pad table, constraints, Liberty and SPEF sums equal release
1.1's; only the GDS and the routed DEF differ.

The change
----------

``flow/slotted_joins.tcl`` reads release 1.1's routed database. For each north
VDD pad it takes the pad's lowest TopMetal2 plate and the north side of the outer
VDD ring by query, finds the one TopMetal2 box of VDD that covers the plate from
the ring's south edge to the plate's north edge, removes it and draws strips
that run north to south over the same width. A strip is at most 25 um wide, 5 um
under the rule, and neighbouring strips keep the wide-metal spacing of 5 um
(TM2.bR). Nothing below TopMetal2 connects the joins, so no via changes. The
stage writes release 1.2's routed database, and the release 1.0 rules write its
final views and its sealed and filled GDS. ``scripts/feed_points.py`` then
replaces release 1.1's VDD feed point on each join by one point on each strip,
inside its overlap with the pad's plate.

=======================  ====================  ===================================
Pad                      Join (x, um)          Strips (x, um)
=======================  ====================  ===================================
u_pad_vdd_north_west     854.50 to 919.50      854.50-872.83, 877.83-896.16,
                                               901.16-919.50
u_pad_vdd_north_middle   3,292.50 to 3,357.50  3,292.50-3,310.83, 3,315.83-3,334.16,
                                               3,339.16-3,357.50
u_pad_vdd_north_east     4,563.50 to 4,628.50  4,563.50-4,581.83, 4,586.83-4,605.16,
                                               4,610.16-4,628.50
=======================  ====================  ===================================

Every join and strip runs from y = 954.94 um (the ring's south edge) to
1,011.50 um (the plate's north edge), 56.56 um. The strips are 18.33, 18.33 and
18.34 um wide. The two slits of each join are 5 um wide and open from the ring's
north edge (962.94 um) to the plate's south edge (996.50 um), 33.56 um, where the
pad cell's own plate closes them. Each strip is fed at y = 1,004.00 um, in the
middle of its overlap with the plate.

Release 1.0's RTL and scripts are unchanged, ``flow/pdn.tcl`` included, so that
``make`` still rebuilds releases 1.0 and 1.1 to the sums of their manifests
(finding G3 in the design review). The next release that is built from RTL moves
the strips into ``flow/pdn.tcl``.

Wide supply metal against the kit's rules
-----------------------------------------

``scripts/supply_shapes.py`` lists every supply wire of release 1.2's DEF by
layer, kind and width (``make r12-shapes``). The kit's layout rules give the slit
rules for every metal (Slt.c: no metal wider than 30 um both ways without a
slit), and wide-metal spacings of 0.22 um on Metal1 (wider than 0.3 um), 0.6 um
on Metal1 to Metal5 (wider than 10 um) and 5 um on TopMetal2 (wider than 5 um,
with over 50 um of parallel run). TopMetal1 has no wide-metal spacing rule.

=========================  ==========  ======================  ====================================
Shape                      Layer       Width (um)              Rule it meets
=========================  ==========  ======================  ====================================
Cell rails                 Metal1      0.44                    Slt.c; M1.e (0.22 um)
SRAM straps                Metal5      2.0                     Slt.c
Core straps                TopMetal1   4.0                     Slt.c
Core ring, east and west   TopMetal1   8.0                     Slt.c
North VSS joins            TopMetal1   15.2 (51.06 long)       Slt.c
Core straps                TopMetal2   4.0                     Slt.c
Core ring, north, south    TopMetal2   8.0, 5 um apart         Slt.c; TM2.bR (5 um)
Short-edge pad links       TopMetal2   8.33, 13.33, 20.0       Slt.c; TM2.bR where they run beside
                                                               another for over 50 um (none do)
North VDD joins            TopMetal2   18.33 and 18.34 strips  Slt.c; 5 um apart, TM2.bR
                                       (release 1.1: 65.0 x
                                       56.56, no slit)
Pad plates and rails       all         up to 70                Slt.e, pads need no slit
=========================  ==========  ======================  ====================================

No supply wire of release 1.2 is wider than 30 um both ways. The same listing of
release 1.1's DEF names its three joins and fails, which ``make r12-shapes-bad``
runs as the listing's bad input. The spacings themselves are judged by the kit's
decks, which found no marker of them in the extra-deck run below.

Sign-off
--------

``signoff/decoupage_1_2.toml`` includes the locked limits, with a ``[frozen]``
table whose start is release 1.1's routed database. It keeps ports, pins, pin
order, outline, netlist, placement, base layers and clock tree, and lists every
routing and via layer but TopMetal2 as unchanged. The goals hold cells added,
removed, moved and resized at 0 and nets rerouted at 1 at most (finding G2). The
reference for equivalence is release 1.1's.

A ``--record`` run of this configuration, with every check but drc, at commit
5c00ed5's content, wrote release 1.2's rows of ``runs/signoff.csv``::

    PASS  frozen       20 of 20 items passed, 222 s
    PASS  ir           2 of 2 items passed, 507 s
    SIGNOFF PARTIAL decoupage_1_2 (not signed off): 28 passed; not applicable: lock, rebuilt, levels, faults, record; not run: drc

with cells_added, cells_removed, cells_moved and cells_resized at 0 and
nets_rerouted at 1. A first attempt ran without ``--release`` and with drc, and
so started the extra decks under the release configuration's name, where
Pad.dR has no pending row. It was stopped, and the configuration now sets
``extra_rules = false`` and shares the rest with
``signoff/decoupage_1_2_extra.toml`` through ``signoff/decoupage_1_2_common.toml``.

Shapes that differ from release 1.1
-----------------------------------

``scripts/layout_difference.py`` compares release 1.2's DEF and GDS with release
1.1's. The DEFs are compared statement by statement, and the GDS files cell by
cell, each cell's own shapes layer by layer and its instances by cell, placement
and array. Any difference but TopMetal2 of VDD inside the old joins, or TopMetal2
fill within 20 um of them, fails::

    difference: DEF added SPECIALNETS VDD TopMetal2: 9 statements
    difference: DEF removed SPECIALNETS VDD TopMetal2: 3 statements
    difference: GDS 337 cells and 1867 cell layers compared
    difference: GDS decoupage TopMetal2: 6 regions
    difference: every difference lies in TopMetal2 at the joins, or in its fill within 20.0 um of them

The six GDS regions are the six slits. No fill changed. On a copy of release
1.2's GDS with one more Metal5 square (``scripts/extra_shape.py``), the same
comparison fails with two Metal5 regions outside the change.

Drop and current density
------------------------

=========  =====================  =====================
Net        Release 1.1 (mV)       Release 1.2 (mV)
=========  =====================  =====================
VDD        2.43 (0.20%)           2.54 (0.21%)
VSS        3.61 (0.30%)           3.62 (0.30%)
=========  =====================  =====================

Release 1.1's figures are from the release run of 1b94d43, release 1.2's from the
``--record`` run above. The limit is 36 mV (3%).

``scripts/current_density.py`` reads the drop analysis's tables of every VDD and
VSS segment and via (currents in amperes), finds the wire, pin or via under each
in a dump of the layout's supply shapes (``scripts/supply_shapes.tcl``), and
divides its current by the technology LEF's DCCURRENTDENSITY times the width
across the current (metal) or the number of cuts (vias). Where a segment lies on
several shapes the narrowest is taken. The analysis runs at the typical corner.
Release 1.2's power was also measured at the slow and fast corners
(``make r12-corner-power``):

================  ===================  ========  ============  ==============
Corner            Core power (mW)      Supply    Core current  Against typical
================  ===================  ========  ============  ==============
typ_1p20V_25C     40.81                1.20 V    34.01 mA      1.000
slow_1p08V_125C   33.07                1.08 V    30.62 mA      0.900
fast_1p32V_m40C   50.11                1.32 V    37.96 mA      1.116
================  ===================  ========  ============  ==============

Every current is therefore scaled by 1.116, to the fast corner. The kit's
process specification (section Maximum Current Densities) gives the same limits
as the LEF, for 11 years at 105 C with under 0.01% failures, and no derating for
other temperatures. The fast corner's current flows at -40 C. The slow corner's
125 C lies above 105 C, but its current is 0.90 of the typical one. The
specification's fixed limits for the narrowest lines (0.36 mA on Metal1 up to
0.36 um, 0.6 mA on Metal2 to Metal5 up to 0.3 um) are not lower than the density
times the width, which the check uses.

Worst ratio of current to limit in release 1.2, at the fast corner:

==========  ====================  ==========================================
Layer       VDD, VSS              Where
==========  ====================  ==========================================
Metal1      0.222, 0.214          a cell's supply pin, 0.26 um wide
Metal2      0.004, 0.005          via landings
Metal3      0.008, 0.009          short-edge pads' rails
Metal4      0.033, 0.038          SRAM supply pins and via landings
Metal5      0.038, 0.039          SRAM straps, 2 um
TopMetal1   0.032, 0.081          straps; VSS at its north middle join
TopMetal2   0.052, 0.042          the ring beside the north middle joins
Via1-Via4   0.009-0.011, 0.010    rail to strap stacks
TopVia1     0.045, 0.044          4 cuts
TopVia2     0.024, 0.061          8 and 16 cuts
==========  ====================  ==========================================

No segment or via is over its limit. The worst, 0.222 of the limit, is a
cell's own Metal1 supply pin. Releases 1.0 and 1.1 read the same within 0.001
(their own tables, scaled by the same factor).

The nine strips carry 2.25 to 4.85 mA each, at most 0.017 of their limit. A
strip's current is the current that leaves its feed box, because the analysis
places a wide strip's nodes along its edges and on diagonals as well as down its
middle. Each pad's current is the sum over its strips:

==========================  ================  ====================
Pad                         Current (mA)      Per strip (mA)
==========================  ================  ====================
u_pad_vdd_north_west        9.14              3.06, 2.83, 3.25
u_pad_vdd_north_middle      13.45             4.85, 4.18, 4.42
u_pad_vdd_north_east        7.50              2.83, 2.41, 2.25
u_pad_vdd_west, _east       3.60, 3.54
u_pad_vss_north_*           6.91, 9.73, 5.33
u_pad_vss_west, _east       7.95, 7.82
==========================  ================  ====================

The pads' currents add up to 37.22 mA on VDD and 37.74 mA on VSS, against 37.95
mA from the analysis's power. The check fails beyond 5%. The kit rates no supply
pad cell: its Liberty and datasheets give only area and leakage, and its LEF the
rails. For comparison, the check gives each pad's widest rail on each layer times
that layer's limit, 620 mA for sg13g2_IOPadVdd and 428 mA for sg13g2_IOPadVss,
which is the project's own figure, not the kit's. The pads' own supply,
IOVDD, is left out of the drop analysis, and draws 13.6 mA in all at the fast
corner (49.0 mW at 3.6 V) over its four pads.

``make current-density-bad`` gives the check a copy of the VDD table in which
the first TopMetal2 segment that carries over 1 mA carries 1 A. It fails::

    current density: VDD over its limit: TopMetal2 (275.000, 656.995) to (285.000, 656.995), 13.330 um wide, 1116.2649 mA, 5.234 of the limit

A first version of the bad input put 1 A on the first TopMetal2 segment of the
table, which lies in a 70 um bond pad pin, and passed at 0.997 of the limit, so
the bad input was changed.

Extra rule decks
----------------

A release run of over 10,000 cells leaves the kit's extra rule decks out,
whatever the configuration says (finding G1). ``make signoff`` therefore runs
the drc check alone with ``signoff/decoupage_1_2_extra.toml``, which turns the
decks on, without ``--release``, beside the rest of the run.
``scripts/extra_deck_result.py`` then reads its report and fails on any broken
rule but Pad.dR, on a Pad.dR without its pending row, on a Slt.c.TM2 marker and
on a run that left the extra rules out. On release 1.0's release run, which left
them out, it failed as it must.

Run drc_extra_4 ran this check on release 1.2's GDS of commit 5c00ed5's content,
beside the other runs of this record, in 6,224 s. The decks ran 863 rules, against
591 in a release run::

    OPEN  drc          3 of 4 items passed, 6224 s
            fail rule/Pad.dR: 81 of 'Min. recommended Pad to EdgeSeal space (...)' [open: 81 markers of a recommended rule: ...]
    extra decks: drc open in 6224 s, 4 items, failed only under pending rows: rule/Pad.dR; no marker of Slt.c.TM2

No Slt.c.TM2 marker is left, and no rule but Pad.dR fails. The release run's own
extra-deck run (above) gave the same result in 5,964 s. The 966 Pad.fR
markers where a bond pad meets its I/O cell are noted and not counted, as in
every run.

Not run
-------

No stricter variant of the kit's antenna deck was run. The current density
check reads the drop analysis's own model of the grid, which places nodes on
via landings and cell pins. A segment that lies on no dumped shape would be
judged at the layer's least width or one cut, and none did. A via whose two
nodes lie off its cuts is matched to the nearest via of its layer within 5 um. The currents come
from the typical analysis scaled by one factor, not from an analysis at the fast
corner.
