Bond pads, joins and core box of release 2.0
============================================

Release 2.0 is built from RTL, so three fixes that releases 1.0 to 1.2 could
not take go into the floorplan and grid scripts. The die (5,563.0 x 1,273.86
um), the pad ring and its order, the macro places and the core box are those of
the released layout.

The bond pad
------------

The flow platform's 70 x 70 um bond pad filled the 70 um band between each pad
cell and the seal ring space, and its opening lay 15.7 um from the seal ring,
against the 25 um that the kit recommends for wedge-wedge bonding (Pad.dR). The
flow now draws its own bond pad, ``bondpad_70x60``, at build time into the
layout folder. It is placed where the old one was, against the pad cell's outer
pin and over no part of the cell, and the outer 10 um of the band stay empty.

=========================  ======================  ========================
Item                       Release 1.2             Release 2.0
=========================  ======================  ========================
Plates, Metal2 to TM2      70 x 70 um              70 x 60 um
Passivation opening        65.7 x 65.7 um          64 x 50 um, 3 um inside
                                                   the plate, 7 um on the
                                                   pad cell's side
Recognition box (dfpad)    whole plate             plate less the 5 um band
                                                   next to the pad cell
TopVia2                    144 cuts                67 cuts on three sides
                                                   of the opening, none
                                                   under it
Opening to seal ring       15.7 um                 26.6 um (27.5 um north)
Bond pad centre, south     y = 85.00 um            y = 90.00 um
=========================  ======================  ========================

Two markers of the first drawing, which had dfpad over the whole plate and the
opening 3 um inside it on every side, set the last two rows of the drawing. The
opening lay 9 um from Activ inside some pad cells (Pad.d1R, 11.2 um), and the
pad cells' 3 um pins were the only metal that left the pad toward the cell
(Pad.fR, 7 um, on Metal2 to TopMetal2, which sign-off notes without counting
them). With the recognition box 5 um short of the pad cell, the plate
and the pin leave the pad at full width for 8 um, and the opening keeps 13 um
from that Activ.

The north VDD joins
-------------------

The grid script now draws each north VDD join as three TopMetal2 strips that
run north to south over the pad's 65 um plate, as release 1.2's metal-only stage
did, and lists them in ``joins.tsv`` beside the floorplan::

    power grid: u_pad_vdd_north_east joined by 3 TopMetal2 strips of 18.330 um, 5.000 um apart, 56.560 um long
    power grid: u_pad_vdd_north_middle joined by 3 TopMetal2 strips of 18.330 um, 5.000 um apart, 56.560 um long
    power grid: u_pad_vdd_north_west joined by 3 TopMetal2 strips of 18.330 um, 5.000 um apart, 56.560 um long

The strips have the x ranges of release 1.2's, and each runs from y = 954.94 to
1,011.50 um. The sign-off drop analysis now feeds VDD at nine points, one on
each strip at y = 1,004.00 um, inside its overlap with the pad's plate, taken
from ``joins.tsv`` by ``scripts/feed_points.py``, and at the two short-edge
points as before. The supply listing passes on the floorplan's DEF::

    supply shapes: 11694 wires in 22 kinds, widest 20.000 um, 0 wider than 30.0 um both ways

It now also merges the wires of each net and layer, so that strips that touch
are judged as one plate, and fails on a supply wiring line that it can't read.
A copy of the DEF whose middle strip is widened to 28.33 um, closing both slits,
fails on the merged plate, as does release 1.0's DEF with its three 65 um joins.

The fixed core box
------------------

The floorplan no longer sizes the core from the netlist's area. The core is
10,193 sites by 159 rows, 4,892.64 x 601.02 um from (335.04, 336.42) um, and the
floorplan prints its utilization against the planned 52%::

    floorplan: core 4892.64 x 601.02 um, 159 rows; die 5563.00 x 1273.86 um
    floorplan: utilization 52.004% = (590878 + 103435 + 834893 um2) / 2940574 um2, against 52% planned

At 52% the same cells would have asked for a 160th row. After placement and
scan stitching the floorplan check reads 53.5%. The check now also holds the
die and core boxes and the row count, and keeps each bond pad off its pad cell
and 59.3 um from the die edge. A copy of the stitched database with one bond
pad moved 5 um into its pad cell, another moved 5 um outward and the top row
removed failed four targets::

    check: FAIL bond pads: 80 of 81 pads have a bond pad against their outer edge, all expected
    check: FAIL bond pads off the pad cells: 1 overlap their pad cell u_pad_vin_clk
    check: FAIL bond pads from the seal ring: 1 closer than 59.3 um to the die edge {u_pad_vin_de 55.00 um}
    check: FAIL core box: 4892.64 x 601.02 um at (335.04, 336.42) in 158 rows, ... in 159 expected

Clips checked with the kit's decks
----------------------------------

The floorplan's DEF was streamed with the seal ring, as the GDS rule does, and
three clips were cut from it: the south-west corner with its seal ring corner,
corner cell and five pads (0 to 720 um by 0 to 420 um), the middle north VDD
pad with its strips and the core ring (3,180 to 3,480 um by 880 to 1,273.86
um), and four south signal pads (1,200 to 1,500 um by 0 to 340 um). Each ran
through the kit's deck with its extra rules::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=CLIP.gds --topcell=CLIP --run_dir=drc_CLIP --mp=1 --no_density

=================  ===========  ==================================================
Clip               Time (s)     Markers not at the clip's cut edge
=================  ===========  ==================================================
South-west corner  262          5 Seal.n at the seal ring's corner
North VDD pad      271          none
South signal pads  118          none
=================  ===========  ==================================================

No clip has a marker of Pad.dR, Pad.d1R, Pad.jR, Pad.kR, Pad.fR, Slt.c.TM2,
TM2.b or TM2.bR. Every other marker lies within 1 um of a clip's cut edge, where
vias, contacts and the bond pads of the cut pads are split. Seal.n asks for an
unbroken passivation ring around the seal ring, which a clip cuts open, and the
full die's decks have not reported it.

The same netlist was then taken to the final GDS with ``make final``. The
router left no violation, the stream merged the new bond pad, and the same three
clips of the sealed and filled GDS gave the same result (395, 306 and 143 s),
with no marker off a cut edge but the five Seal.n. The flow's routed report on
that layout, whose clock tree script was being changed in the same tree at the
time, so that these are not a release's figures::

    report: mode func corner slow_1p08V_125C setup 0.080 ns hold 0.164 ns
    report: mode func corner fast_1p32V_m40C setup 3.545 ns hold 0.060 ns

The placed layout passed the early sign-off with the bond pad declared as a
macro in a configuration that includes ``signoff/decoupage.toml``::

    PASS  constrained  16 of 16 items passed, 33 s
    PASS  exceptions   3 of 3 items passed, 33 s
    PASS  sdc          33 of 33 items passed, 33 s

Run on ``signoff/decoupage.toml`` alone, it stops at the export, because the
sign-off configuration does not name the new bond pad's LEF::

    error run: openroad exited with 1: ... unknown library cell referenced (bondpad_70x60)

Not checked
-----------

No sign-off run but the early one has read the new bond pad. The full die's
decks, LVS, the drop analysis with the nine feed points, the hand-off views and
the scan check on the final netlist have not run with it, and the netlist was
synthesized from the RTL of the start of this work. The bond pad's load, 88 fF
by the plan's figures, is worked out by hand and not extracted.
