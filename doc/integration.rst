Decoupage-IRC integration notes
===============================

Decoupage-IRC is one die, ``decoupage``, with a ring of 81 pads around one flat
core. This guide gives what you need to place it on the flex: the outline and the
pads, the supplies, the timing at the board pins, the test access and the views
that ``make handoff`` writes. The ports and their behaviour are specified in
"Decoupage-IRC interface", and the pad order and floorplan in "Decoupage-IRC
design plan".

This guide is written for release 2.2, which has the function of release 1.1
and clock gating for power, and is built from RTL on the die, pad ring and pad
order of release 1.2, with new bond pads. Release 2.2 replaces releases 2.0 and
2.1, and replaces release 1.2 as the tape-out database once its release run
passes. Until then release 1.2 stays the database (see Releases). Figures that
come from release 2.2's sign-off run are in the README's table. Where a figure in this guide
comes from a run, it names the release or the run.

Outline and pads
----------------

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    5,563.0 x 1,273.86 um, 7.09 mm², seal ring included
Flex edge              South, 62 pads in the previous part's order
Pad pitch              80 um, with a 1 um filler east of each IOVDD pad
Pad cells              IHP SG13G2 I/O cells, 80 x 180 um, 3.3 V
Bond pads              70 x 60 um with a 64 x 50 um passivation opening,
                       outside each pad cell and abutting its outer pin
Top signal layer       Metal5. TopMetal1 and TopMetal2 carry only supplies
=====================  ==========================================================

The pad table, edge by edge in the inherited order, is in "Decoupage-IRC design
plan", section Pads, with the centre of each pad cell and of its bond pad. ``make
handoff`` writes the same table from the layout into ``pads.csv`` and fails if the
layout's order differs from the plan's.

Each bond pad stands in the 70 um band between its pad cell and the seal ring,
against the pad cell and over no part of it, and leaves the outer 10 um of the band
empty. Its passivation opening lies 3 um inside the plate on three sides and 7 um
inside it on the pad cell's side. The opening is 26.6 um from the seal ring
(27.5 um on the north edge), which meets the 25 um that the kit recommends for
wedge-wedge wire bonding (Pad.dR) as well as its rule of 7.5 um (Pad.d), so ball
and wedge-wedge bonding both suit this die (run bond_pads_2_0). The bond pad
centres of the south edge lie at y = 90 um, 5 um further from the die edge than
in release 1.2, so check the bond positions of a flex drawn for an earlier
release against the pad table.

Releases 1.0 to 1.2 have 70 x 70 um bond pads, whose openings are 15.7 um from
the seal ring, and the kit's extra rule decks report that distance on all 81 of
them (run drc_extra_1 on release 1.0, and drc_extra_4 on release 1.2).

Supplies
--------

=======  =======  ===============================  ===========================
Net      Volts    Pads                             Feeds
=======  =======  ===============================  ===========================
VDD      1.2      5, three north and one on each   Core logic, SRAMs, pad
                  short edge                       logic
VSS      0        5, beside each VDD pad           Core ground
IOVDD    3.3      4, three on the flex edge and    Pad drivers and receivers
                  one north
IOVSS    0        4, beside each IOVDD pad         Pad ground
=======  =======  ===============================  ===========================

The sign-off power run takes the sustained workload of the testbench at 118 MHz
and 80 MHz, with 10.1 pF on every output, at the typical corner. Release 1.2's
run gave the figures below (run power_baseline).

=============================  =============
Part                           Power (mW)
=============================  =============
Core cells and clock trees     38.17
SRAMs                          2.64
Pads, into the board's load    40.86
Total                          81.67
=============================  =============

The sign-off holds the core, SRAMs included, to 34.7 mW at most, 85% of
release 1.2's 40.81 mW, and the pads to within 1% of release 1.2's 40.86 mW,
because the board's load and the output data are unchanged. Its own figures are
in the README's table.

The static drop limit is 36 mV (3%) on each rail. The drop is computed with each
core supply fed only where its own pads meet the core grid: the straps of the
three north pairs, and on each short edge the TopMetal2 straps that reach the pad
ring within its one VDD and VSS pair (y from 557 to 717 um). Each north VDD pad is
joined to the core ring by three TopMetal2 strips, and VDD is fed on each of the
nine strips, at the points that ``scripts/feed_points.py`` takes from
``joins.tsv``. The other short-edge straps draw their current along the pad
ring's rails, which the analysis leaves out. Release 1.2, whose joins were the
same strips, gave 2.5 mV on VDD and 3.6 mV on VSS (run release_1_2), and
release 2.2's drop is in the table below.

The drop along those rails is estimated here. Each pad cell carries the core rails
on Metal3 (18 um), Metal4 (15.8 um), Metal5 (18 um) and TopMetal1 (18 um), whose
sheet resistances in the kit's technology LEF are 0.103, 0.103, 0.103 and
0.021 ohm per square. In parallel they give 0.74 mOhm per um of ring. In a run fed
at every short-edge strap, the straps south of the east pair drew 3.0 mA and those
north of it 3.3 mA, spread over 160 to 230 um of ring. The current falls along the
rail as each strap takes its share, which gives about 0.3 mV at the farthest strap
on each side (run ir_feed). The short-edge straps lie 2.4 mm from the worst point
of the core, so the two drops do not add at one place, and even added they stay
under 5 mV.

``make current-density`` (in ``supply.mk``) checks the supply grid of the routed
layout against the technology LEF's current limits at each corner.
``make corner-power`` runs the sign-off command's power and drop analysis at the
slow and fast corners, beside the sign-off run's own at the typical corner, and
the check reads the current of every supply segment and via from each of the
three. It also reports the current of each strip of the north joins and of each
supply pad. ``make current-density-bad`` gives it a fast corner table in which
one TopMetal2 segment carries 1 A, which must fail. ``make signoff`` runs these
targets as own checks. The kit gives its limits for 105 C, so the slow corner
(125 C) is judged against limits above its own, and it rates no supply pad
cell. Release 2.2's figures, from the analyses of the release run of commit
ad32ee0 (run release_2_2):

==================  ===========  ==================  =====================
Corner              Core power   Drop, VDD and VSS   Worst of the limit
==================  ===========  ==================  =====================
typical, 1.20 V     22.27 mW     1.72 and 2.18 mV    0.120
slow, 1.08 V        18.45 mW     1.58 and 2.00 mV    0.108
fast, 1.32 V        27.48 mW     1.92 and 2.45 mV    0.134 (VSS)
==================  ===========  ==================  =====================

At the fast corner the north VDD join strips carry 2.54 mA at most, 0.009 of
their limit. In release 1.2 the typical analysis was scaled by one factor to
the fast corner, and every segment and via lay at 0.22 of its limit at most
(run release_1_2).

Board-level I/O timing
----------------------

The interfaces are timed with the budgets below, at the slow, typical and fast
corners, with 5% on-chip variation and the specification's clock uncertainty.
Each input is driven by the equivalent of an ``sg13g2_buf_4`` and each output
drives 10 pF. Every figure counts from the reference clock's edge at its own
pin. For an input, the budget is how late the board may make data valid and how
long it must hold it, and the chip's figure is how late it still accepts data
and how long it needs it held. For an output, both are how late and how early
the data may change after the edge. The video, panel and status interfaces are
timed in the functional mode, and the test pins in the scan mode.

In release 2.2 the SRAM clocks lead the registers by 1.0 ns and the status
registers by 1.5 ns, and the clock tree's skew bound is 0.15 ns. ``make
board-timing``, with ``BOARD_TIMING_LABEL`` naming the layout, writes the block
below from a sign-off run.

.. board timing start

The figures below were written by ``make board-timing``
(``scripts/board_timing.py``) from the sign-off run ``decoupage`` on release 2.2
(the layout of commit ad32ee0's content), verdict OPEN, whose GDS has a SHA-256
beginning ``7674ecfff209``. Times are in ns. The margin is the chip's figure against
the budget, the least over the interface's pins.

====================  ================  ==================================================  ======  =====  ======  =====  ======
Interface             Reference         Check                                               Budget  Slow   Margin  Fast   Margin
====================  ================  ==================================================  ======  =====  ======  =====  ======
Video in              VIN_CLK (func)    Data valid after the edge, latest                   5.60    8.69   3.09    10.75  5.15
                                        Data held after the edge, least                     1.50    -0.85  2.35    -0.30  1.80
Panel out             VOUT_CLK (func)   Data changes after the edge, latest                 7.12    6.87   0.26    2.85   4.28
                                        Data changes after the edge, earliest               1.05    4.27   3.22    1.55   0.50
Status                CLK_CORE (func)   Data changes after the edge, latest                 6.52    6.14   0.38    2.59   3.93
                                        Data changes after the edge, earliest               0.05    5.07   5.02    1.94   1.89
Reset                 the pad (func)    Release at the synchronizers after the pad, latest  8.00    1.94   6.06    0.80   7.20
Scan and capture in   CLK_CORE (shift)  Data valid after the edge, latest                   8.00    26.87  18.87   34.14  26.14
                                        Data held after the edge, least                     0.00    -0.68  0.68    -0.22  0.22
Scan and capture out  CLK_CORE (shift)  Data changes after the edge, latest                 30.80   13.22  17.58   5.57   25.23
                                        Data changes after the edge, earliest               0.05    5.07   5.02    1.94   1.89
====================  ================  ==================================================  ======  =====  ======  =====  ======

At the pads, VOUT_D, VOUT_DE, VOUT_LS and VOUT_FS change within the window below
after each rising edge of VOUT_CLK, and are stable from then until the same time
after the next edge. The clock uncertainty is counted in the window.

======  ===============  =============  ===========================
Corner  Earliest change  Latest change  Stable before the next edge
======  ===============  =============  ===========================
Slow    4.27             6.87           5.63
Fast    1.55             2.85           9.65
======  ===============  =============  ===========================

The least hold slack at an SRAM pin in this run is 0.248 ns at the slow corner
(``u_core.u_trunk.u_tot1.u_macro/A_BIST_DIN[52]``) and 0.095 ns at the fast corner
(``u_core.u_estimator.u_lut_r.u_macro/A_BIST_ADDR[2]``).

.. board timing end

The panel's 5.0 ns setup and 1.0 ns hold, and the clock uncertainty, are
inside the budgets of the panel outputs. A flex that delays the data more than
VOUT_CLK uses up the setup margin of the panel outputs, and one that delays
VOUT_CLK more uses up their hold margin.

RESET_N is asynchronous. It is synchronized on chip in functional mode, and its
release must reach the reset synchronizers within 8.0 ns of the pad. TEST_MODE and
SCAN_EN are tied low on the board. BIST_DONE and BIST_FAIL change once per MBIST
pass, and IRQ is a level that you can sample with any clock.

Bond pad load
^^^^^^^^^^^^^

The constraints time every output into 10.1 pF, the board's 10 pF and 0.1 pF of
bond pad, so the slacks above count the output bond pads. The 70 x 60 um bond pad
is about 0.09 pF (0.074 to 0.10 pF over the process spread), so that count is a
little high. The bond pads of the inputs are not counted. Each adds about 0.09 pF
to the board driver's load, and on CLK_CORE it delays the clock's arrival at
the pad. On the layout of commit b59980d that cost the status outputs 0.12 ns of
setup slack and the panel output under 2 ps, since VOUT_CLK and its data carry the
same load, and hold did not move (run port_load_margin, in the flow's routed report,
which agrees with sign-off within 25 ps there). Keep the CLK_CORE driver no weaker
than ``sg13g2_buf_4`` and the board's own load at 10 pF.

Simultaneous switching on the flex edge
---------------------------------------

The 27 panel data outputs (VOUT_D, VOUT_DE, VOUT_LS and VOUT_FS) can all change
on one VOUT_CLK edge. Their drivers draw the load current from the pad ring's
IOVDD and IOVSS rails, which reach the board only through the three supply pairs
of the flex edge, so the leads of the flex make the rails bounce and slow the
outputs down. The rising edge of VOUT_CLK, on which the panel samples, comes at
least 1.55 ns before a data change and 5.63 ns after it, and the bounce moves it
by 6 ps at most in the direction that costs margin.

The figures below come from run flex_switching_5 (``make flex-switching``) on
release 2.2's pad table and bond pads, a transistor-level simulation of the whole
flex edge with the kit's IO cell netlists. Every output drives 10 pF on the
board, each bond pad adds 0.088 pF (its Metal2 plate of 70 x 60 um), the IO rails
between the pads are the pad cells' own metal, and every supply and signal lead
of the flex is an inductance L in series with 0.2 ohm. The board's supplies are
ideal where the flex ends. The data outputs change together, at the latest time
after VOUT_CLK at the slow corner and at the earliest at the fast one, and the
delay change is counted against one output changing alone.

The bounce in V at VIN_VS, the quiet input next to the outputs, is given below.
Rising outputs pull IOVDD down and falling outputs lift IOVSS. The middle of the
edge lies within 3 mV of these figures, and the worst point, under VOUT_D[16] to
VOUT_D[22], within 25 mV.

======  =================  ================  =================  ================
L (nH)  IOVDD droop, slow  IOVSS rise, slow  IOVDD droop, fast  IOVSS rise, fast
======  =================  ================  =================  ================
0.5     0.05               0.08              0.21               0.53
1       0.09               0.16              0.36               0.89
2       0.16               0.32              0.59               1.29
3       0.22               0.46              0.81               1.52
======  =================  ================  =================  ================

The delay changes and the margins left, in ns, are the worst of rising and
falling outputs. Setup is checked at the slow corner against release 2.2's
0.26 ns margin of the panel outputs (budget 7.12 ns against 6.87 ns under
Board-level I/O timing), and hold at the fast corner against 0.50 ns.

======  ===================  ===================  ======================  =================
L (nH)  Latest output later  Setup margin left    Earliest output later   Hold margin left
        (slow)               (slow)               (fast)                  (fast)
======  ===================  ===================  ======================  =================
0.5     0.05                 0.20                 0.03                    0.53
1       0.08                 0.18                 0.05                    0.55
2       0.12                 0.14                 0.10                    0.60
3       0.16                 0.10                 0.16                    0.66
======  ===================  ===================  ======================  =================

The input pads' receivers run from the core supply. Their trip point, from the
kit's netlist, is 0.56 V at the slow corner and 0.61 V at the fast one, since the
kit's Liberty gives only the pad levels of 0 and 3.3 V. No quiet input glitched in
the simulation. A pad held low or high by the board moved by 0.10 V at most, and
its core output by about 1 mV at most. IOVSS dips at most 0.49 V below ground (fast
corner, 3 nH), which stays under the trip point even if the core ground followed
IOVSS. At the panel, VOUT_CLK differs by up to 0.46 V from its waveform with one
output changing (fast corner, 3 nH), and it crosses half of IOVDD no extra time.

Three supply pairs therefore suffice for flex leads of up to 3 nH and 0.2 ohm
each, and you must keep every IOVDD and IOVSS lead of the flex within that,
because longer leads were not simulated. Each supply lead carries up to 0.24 A at
the fast corner. The setup margin falls by about 0.04 ns for each nH, and the hold
margin only grows. The bounce at the fast corner is large (IOVSS rises 0.89 V at
1 nH) partly because the kit's netlists give the ring almost no capacitance of its
own. A capacitor between IOVDD and IOVSS on the flex beside the die lowers it, but
the margins above do not need one. The simulation leaves out the mutual inductance
of the leads, the coupling between neighbouring bond pads and the substrate
between IOVSS and the core ground.

Against run flex_switching_1, on release 1.0's 70 x 70 um bond pads (0.101 pF)
and window, the delay changes moved by 2 ps at most and the bounce by 9 mV at
most, mostly through the smaller bond pad. The margins left followed release
2.0's own margins, 0.01 ns more for setup and 0.08 ns less for hold. The decks take
nothing from the bond pad's centre, because the 0.5 to 3 nH of each lead count
the bond wire with the flex.

SRAM timing views
-----------------

The kit has timing views of the SRAMs at three corners, and the fast one is
characterized at -55 C, not at the -40 C of the fast corner of the cells and
pads. Every analysis of this chip uses the views below: the flow, sign-off and
the hand-off models alike.

=============================  ==========================  ==========================
Corner                         Cells and pads              SRAMs
=============================  ==========================  ==========================
Slow                           1.08 V, 125 C               1.08 V, 125 C
Typical                        1.20 V, 25 C                1.20 V, 25 C
Fast                           1.32 V, -40 C               1.32 V, -55 C
=============================  ==========================  ==========================

At the fast corner the SRAMs are therefore timed 15 C colder than the logic
around them. The SRAM's hold requirement at its inputs grows from the fast view
to the typical one: for ``A_DIN``, 0.30 ns in library
``RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C`` against 0.45 ns in
``RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C`` of the kit (the ``hold_rising``
table, at the smallest slews). The kit has no view at -40 C, so the requirement
there is not known. It is likely to lie somewhat above the -55 C figure that is
timed. In release 1.0 the least hold slack of the chip lay at an SRAM data input
(see the last line of the board-level figures). Release 2.2 clocks the SRAMs
1.0 ns ahead of the registers, so that the clock rather than delay cells meets
their hold, but you must still treat the hold margin at the SRAM inputs as
unproven at -40 C. The data out of the SRAMs is faster in the cold view, so hold
from the SRAM outputs is timed on the safe side.

Reset and configuration
-----------------------

After RESET_N every register holds its reset value, but the tables and the
threshold offsets keep what they held. A table packet whose writes were still
pending when RESET_N asserted leaves that table, or the threshold offsets,
undefined, as the interface specification states. A host that asserts RESET_N
must therefore send every table packet again, and the registers, before the
first frame that it wants corrected.

Test access
-----------

============  =========  =======  ====================================================
Mode          TEST_MODE  SCAN_EN  Tester action
============  =========  =======  ====================================================
Scan shift    1          1        CLK_CORE at up to 25 MHz, scan data in on
                                  VIN_D[3:0], out on VOUT_D[3:0], four chains
                                  within 5% of each other. Every clock gate is
                                  open, so every register shifts
Scan capture  1          0        One CLK_CORE pulse. Each clock gate takes its
                                  functional enable
MBIST         0          1        CLK_CORE at 118 MHz. BIST_DONE rises after 5,133
                                  cycles, BIST_FAIL shows a fault, VOUT_D[7:0] shows
                                  each SRAM's fail flag
============  =========  =======  ====================================================

In shift mode the scan inputs on VIN_D[3:0] are timed against CLK_CORE at its pin
with 8.0 ns of the 40 ns period outside the chip. Their margins are under
Board-level I/O timing. The scan chains, their lengths, the clock gates in scan,
the lockup latches and the checks are described in "Design for test".

Hand-off views
--------------

``make handoff`` writes release 2.2's views into ``build/handoff`` from the
routed layout, reads them back and writes ``manifest.sha256`` with the SHA-256 of
every view and of the routed DEF and netlist. The manifest's header names the
release in ``HANDOFF_LABEL``, which is ``release 2.2`` unless you give another.

Send release 2.2's GDS, ``build/flow/final.gds`` (``decoupage.gds`` among the
views), to the foundry once its release run has passed. ``make signoff`` runs the
kit's extra rule decks on that GDS in a run of its own, which fails on any marker
and in particular on Slt.c.TM2 or Pad.dR. The slotted joins and bond
pads were drawn to clear both (run bond_pads_2_0), and its result is in the
README's table. Until that run has passed, release 1.2 stays the tape-out
database. Its GDS passes the kit's main DRC rules and its extra rule decks but
for Pad.dR, its 81 bond pad openings 15.7 um from the seal ring (run
drc_extra_4, see Outline and pads), which a foundry check with the full deck will
report. The GDS of releases 1.0 and 1.1 also fails Slt.c.TM2 at the three north
VDD joins, which release 1.2 slots (runs drc_extra_1 and drc_extra_2).

===============================  ==================================================
File                             Content
===============================  ==================================================
``decoupage.gds``                Layout with seal ring and fill, the one signed off
``decoupage.v``                  Final netlist with the scan chains, clock trees
                                 and repair buffers
``decoupage.lef``                Abstract of the die, with one Metal5 pin on each
                                 bond pad, supplies included
``decoupage_CORNER.lib``         Timing model at each of the three corners, from
                                 the functional constraints
``decoupage_CORNER.spef``        Parasitics of the routed wires inside the pads
``decoupage_*.sdc``              The constraints of the three modes
``pads.csv``                     The pad table of the design plan, from the layout
``manifest.sha256``              SHA-256 of every view and of the routed DEF and
                                 netlist
===============================  ==================================================

Each corner's timing model is written in a session of its own, because with
several corners loaded a model can take one corner's delays for another's. The
models and parasitics come from the layout tool's extraction, with the wire
capacitance scaled 12% up at the slow corner and 12% down at the fast one, as
sign-off times them. The port nets between each pad cell, its bond pad and the
pin carry no parasitics, as in sign-off, so the bond pad adds nothing to the load
that the model sees (see Bond pad load). The models leave out the board's driver
on the inputs, so that a driver is not counted twice.

When you time the die with these models, drive each input with your driver and
load each output with your load, as the constraints do, and apply the
constraints' 5% on-chip variation to the model's arcs too: the arcs hold delays
without it. RESET_N has no arc in the models, because it is asynchronous and its
bound counts from its pad. The models are written for the functional mode only.
Each output keeps the pad cell's own capacitance and transition limits, which the
board's 10 pF exceeds, so your timer will report every output against them. The
pad's delay tables reach 10 pF, and sign-off lists these pad pins as exceptions
to their limits for the same reason.

The sign-off command reads the GDS, netlist and constraints, but none of the LEF,
Liberty or SPEF views. ``make handoff-check``, which ``make handoff`` runs, checks
them against the layout and a sign-off run instead:

* Every LEF pin lies on a bond pad of its net on Metal5, every bond pad carries
  a pin, and the LEF's outline equals the die area of the routed layout.
* Each corner's model is read with the LEF into a fresh timer session, on a
  board top whose ports take the constraints unchanged, with their driving cell
  on every input and 10.1 pF on every output, and the setup and hold slack of every port is compared with
  that of the sign-off run in ``HANDOFF_SIGNOFF`` (``build/signoff/decoupage`` by
  default), which must have read the same GDS. The check fails when a port's
  slack differs by more than 0.1 ns.

A model can't give the credit for the clock path that VOUT_CLK and the VOUT data
share on the die, which sign-off gives, so with the models the panel outputs come
out more pessimistic than sign-off by up to the derate spread over the pixel
clock's insertion delay. The check allows the model that much more on those
outputs. The comparison is written to ``readback/comparison.txt``.

Releases
--------

Release 2.2
^^^^^^^^^^^

Release 2.2 is release 2.1 with one RTL repair, laid out anew with the same
scripts. The die, pads, pad order, bond pads, core box, clocks and modes are
unchanged, so a board laid out for release 2.0 or 2.1 takes release 2.2.

=====================  ==========================================================
Item                   Release 2.2
=====================  ==========================================================
Function               The frame after a frame without rows has zero trunk drop
                       however close together that frame's two VIN_VS edges
                       come
Netlist and models     New, from release 2.2's own layout. Take every view
                       from ``make handoff``
Board-level timing     Release 2.2's own margins, 0.26 ns of setup and 0.50 ns of
                       hold at the panel outputs (see Board-level I/O timing)
Scan chains            New order, within 5% of each other (see "Design for
                       test")
=====================  ==========================================================

Release 2.1
^^^^^^^^^^^

Release 2.1 is release 2.0 with three RTL repairs, laid out anew with the same
scripts. The die, pads, pad order, bond pads, core box, clocks and modes are
release 2.0's, so a board laid out for release 2.0 takes release 2.1 unchanged.

=====================  ==========================================================
Item                   Release 2.1
=====================  ==========================================================
Function               A frame whose only row is followed at once by the VIN_VS
                       edge is corrected with its own frame's registers. A
                       datapath reset (CORE_RESET, PIXEL_RESET or an MBIST
                       request) ends a row on VOUT at a rising edge of VOUT_CLK,
                       and only RESET_N changes the panel outputs between
                       edges. RESET_N inside an MBIST pass keeps the SRAMs'
                       rule on A_BIST_EN
Netlist and models     New, from release 2.1's own layout. Take every view
                       from ``make handoff``
Board-level timing     Release 2.1's own margins (see Board-level I/O timing)
Scan chains            New order, within 5% of each other (see "Design for
                       test")
=====================  ==========================================================

Release 2.0
^^^^^^^^^^^

Release 2.0 has release 1.1's function, BLACK_LEVEL (index 0x06) included, and
is built from RTL. It keeps the die, the pad cells and their order, the core box
and the macro places of release 1.2, and the slotted north VDD joins are drawn by
the power grid script. For a board and a timing set-up made for an earlier
release, these change:

=====================  ==========================================================
Item                   Release 2.0
=====================  ==========================================================
Bond pads              70 x 60 um, centres 5 um further from the die edge (see
                       Outline and pads)
Power                  133 clock gates to lower the core power, which sign-off
                       holds to 34.7 mW at most (see Supplies)
Netlist and models     New, from release 2.0's own layout. Take every view
                       from ``make handoff``
Board-level timing     Release 2.0's own margins (see Board-level I/O timing)
Scan chains            New lengths and order, within 5% of each other (see
                       "Design for test")
Function               As release 1.1, latency, row rate and MBIST included.
                       The gates must change no output, which the bench runs
                       and the gating checks test (see "Verification",
                       section Clock gating checks)
=====================  ==========================================================

Release 1.2
^^^^^^^^^^^

Release 1.2 is release 1.1 with each of the three TopMetal2 joins between the
core ring and the north VDD pads split into three strips of 18.33 um, 5 um apart,
so that the GDS meets the kit's slit rule. Only the TopMetal2 mask differs from
release 1.1. The netlist, the LEF abstract, the timing models and the parasitics
are release 1.1's, with the same SHA-256, so a board and a timing set-up made for
release 1.1 take release 1.2 unchanged.

Release 1.1
^^^^^^^^^^^

Release 1.1 adds BLACK_LEVEL (index 0x06) to the register map, as the interface
specification describes, and is otherwise release 1.0. It is an ECO on the routed
release 1.0 layout: the die, the pads and their order, the pins of the LEF, the
placement of every release 1.0 cell and the clock trees are those of release 1.0,
so a board laid out for release 1.0 takes release 1.1 unchanged. The ECO adds
three registers and their gates in free sites of the core, and changes base layers
as well as metal.

=====================  ==========================================================
Item                   Release 1.1
=====================  ==========================================================
Scan chains            1,781, 1,783, 1,781 and 1,781 flops. BLACK_LEVEL's
                       shadow copy and the lanes' row copy join chain 1, the
                       active copy chain 2
Latency, row rate      As release 1.0
MBIST                  As release 1.0
Board-level timing     The margins of Board-level I/O timing, from release
                       1.0's run, hold for release 1.1 too: the same script
                       on release 1.1's release run gives the same figures
                       but for panel out setup (0.26 ns) and scan in setup
                       (22.18 ns)
=====================  ==========================================================

Views of the earlier releases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Releases 1.0, 1.1 and 1.2 are no longer built in this tree. ``make releases``
checks out commit e224e1c, the last that built them, as a clone in
``build/releases/tree``, and runs that commit's own sign-off and hand-off
targets there. It then compares each release's views with its manifest in
``runs/manifest_1_0.sha256``, ``runs/manifest_1_1.sha256`` and
``runs/manifest_1_2.sha256``, and fails unless all three sign-off runs pass and
every sum agrees. The views are then in these folders:

=======  ==========================================
Release  Views
=======  ==========================================
1.0      ``build/releases/tree/build/handoff``
1.1      ``build/releases/tree/build/handoff_1_1``
1.2      ``build/releases/tree/build/handoff_1_2``
=======  ==========================================
