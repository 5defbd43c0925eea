Routing and sign-off timing
===========================

``flow/groute.tcl`` routes globally on Metal2 to Metal5, repairs timing on the
global routes, puts antenna diodes where the global routes need them and fills
the rows with plain fill cells. ``flow/route.tcl`` routes in detail, repairs
timing once more on the extracted routes and checks the antennas.
``flow/finish.tcl`` writes the final DEF and netlist, OpenROAD writes a
database of the DEF for sign-off, and KLayout streams the GDS, to which the
kit's scripts add the seal ring and the metal fill.

Global routing
--------------

Metal2 keeps 65% of its tracks for detailed routing, Metal3 50% and the upper
layers 15%. The first routes overflowed on 4,378 tracks and the extra rounds
cleared them all::

    Overflow of the first routes: 4378 tracks on 2131 gcell edges
    Tightest area (3585.6, 604.8) (3614.4, 633.6) um: 89% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest places lie along the bottom edge of the macro strip, where the
SRAM pins meet the logic band. Detailed routing ends with no violation and
no antenna violation, in under a minute on eight threads.

Sign-off timing
---------------

Each layout was judged with ``signoff run --only slack,electrical``.

==========================  ==============  =============  ==============  =====================
Layout                      Setup (ns)      Hold (ns)      Electrical      Cause of the worst
==========================  ==============  =============  ==============  =====================
Functional mode repair      -0.057          -1.431         31 pad pins     VOUT_D[22] setup,
                                                                           VIN_D[3] shift hold
All modes, chain heads      -0.199          +0.001         pass            VOUT_D[17] setup
Routed repair               +0.018          +0.030         pass            IRQ setup,
                                                                           SRAM address hold
Latest RTL, rebuilt         +0.062          +0.049         pass            IRQ setup,
                                                                           SRAM MBIST hold
==========================  ==============  =============  ==============  =====================

The 31 electrical misses were the outer pins of the output pads, which drive
the board's 10 pF above their Liberty limits. They are now listed as board
loads in the sign-off configuration.

After the repair of all modes, the select of the MBIST flag display still
missed setup at the slow corner on two VOUT bits. Its hold repair at the
fast corner had put a chain of eight delay cells, 6.4 ns at the slow corner,
on the path from ``u_panel_tx.u_show_sync.stage2`` to the output muxes::

    u_core.u_panel_tx.u_show_sync.stage2$_DFF_PP0_/Q       0.3758    2.0063 v
    hold10924/X (sg13g2_dlygate4sd3_1) ... hold10930/X               7.3591 v
    gen_vout_d[17].u_pad/pad                               4.6104   13.0025 ^
    slack                                                            -0.1989

The placement estimates read this path 0.2 ns shorter than extraction, so the
flow now repairs timing once more on the extracted routes, with 0.1 ns of
setup and 0.03 ns of hold in hand, and routes the changes. The layout tool's
repair of slew and load in that step stops with an internal error on this
design, so it is left out; sign-off finds those limits met.

==================  ==================  ==================
Figure              Before the repair   After the repair
==================  ==================  ==================
Routed setup WNS    -0.150 ns           +0.023 ns
Routed hold WNS     +0.021 ns           +0.046 ns
Sign-off setup      -0.199 ns           +0.018 ns
Sign-off hold       +0.001 ns           +0.030 ns
==================  ==================  ==================

Port terminals
--------------

Sign-off's routing check found the 63 signal ports on TopMetal2, above the
top signal layer. The pad terminals took the top layer of each pad's outer
pin, which runs from Metal2 to TopMetal2. The floorplan now puts each
terminal on Metal5 of the same pin.

Fill
----

The kit's fill script runs without its Activ and poly step, which takes too
long on a die of this size. The first GDS with the kit's metal fill alone
failed two global density rules of the kit's density deck
(``run_drc.py --density_only``)::

    GFil.g: Min. global GatPoly density 15.00%: ratio_percent 12.261, area_gap_um2 168976
    M2.j: Min. global Metal2 density 35.00%: ratio_percent 34.011, area_gap_um2 61003

Activ passed on the cells and pads alone. ``flow/fill.py`` now fills the room
outside all cells and inside the seal ring first: poly boxes of 5.0 x 2.0 um
and Metal2 squares of 3.5 um, kept 2.5 um from every cell outline and 0.42 um
from any Metal2. The kit's metal fill then covers the rest. Four box shapes
were tried for each layer on the same room, and the ones kept fill it best.

==================  ============  ============  ============  ============
Poly box (um)       4.5 x 4.5     4.0 x 4.0     5.0 x 2.0     3.0 x 3.0
Poly fill (um2)     202,480       216,032       225,010       221,733
Metal2 square (um)  3.5           3.0           4.5 x 2.0
Metal2 fill (um2)   254,016       244,278       243,558
==================  ============  ============  ============  ============

The room is 471,470 um2. On the rebuilt layout of the latest RTL the density
deck then passed every rule but one::

    M2.j: Min. global Metal2 density 35.00%: ratio_percent 34.315, area_gap_um2 42274

=================  ============  ============  ==========
Rule               Kit's fill    Room fill     Limit
=================  ============  ============  ==========
GFil.g, poly       12.26%        passes        15% min
M2.j, Metal2       34.01%        34.32%        35% min
Other rules        pass          pass
=================  ============  ============  ==========

The room outside the cells is too small to win the last 42,000 um2 of Metal2.
The next step is the same dense Metal2 fill over the rows of the core, clear of
every Metal2 shape, the SRAMs and the kit's no-fill layers, ahead of the kit's
fill, whose 1.5 um spacing leaves the gaps between the routes empty.

The seal ring script hands its width to the ring's extent along y, so the
first sealed GDS had a ring of 1,138 x 5,423 um, standing upright across the
die. The flow now passes the die's height as the width.

Not checked
-----------

The DRC and LVS decks have not been run on the final GDS, nor the antenna
check with diodes at the SRAM pins.
