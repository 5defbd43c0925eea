Hold and delay cells of release 1.0
===================================

Release 1.0's routed layout holds 1,122 hold cells and 670 delay cells, as the
flow counts them: instances whose name begins with ``hold`` (hold repair's
buffers) and instances of ``sg13g2_dlygate*``. The two sets overlap. 665 of the
hold cells are delay cells, and the other 5 delay cells are setup repair's
buffers (``rebuffer*``, ``fanout*``) that hold repair sized up, so 1,127 cells
were traced. The clock tree stage inserted 1,035 hold cells and global routing
87 (``Inserted N hold buffers`` in the two stage logs), and the routed repair
inserted none.

``make hold-cells`` (in ``hold.mk``) traces and times them on the routed
database. ``scripts/hold_cells.tcl`` runs once for each corner, in a session
that loads only that corner's views and the flow's scaled routed SPEF, and reads
the three modes as the flow's routed report does. For every cell it follows the
output through buffers, inverters and delay cells to the pins it serves and the
input back to the launching pin, and finds the worst hold path through the cell
in each mode. ``scripts/hold_cells.py`` then gives each cell the scene where its
path needs the largest share of its padding to keep the repair's margin of
0.1 ns, and a cause from the path's endpoint, startpoint and clocks. Both stop on
a missing database, SPEF or view, an unparsed line, or a cell without a timed
path.

Causes
------

Every cell binds at the fast corner. Where the three modes time the same path
equally, all are named. Skew is the capture clock's arrival less the launch
clock's, after reconvergence, at the fast corner, so a positive skew costs hold.
*Needed* counts the cells whose path misses 0.1 ns of hold without its padding in
some scene, and *sign-off* those whose path would miss 0 ns.

=============================  =====  =====  ======  ========  ====  ===========  =============
Cause                          Hold   Delay  Needed  Sign-off  Ends  Binding      Skew (ns)
=============================  =====  =====  ======  ========  ====  ===========  =============
SRAM input hold                293    179    277     204       234   all, fast    -0.19 to -0.10
Panel output window            346    339    347     347       27    func, mbist  1.95 to 2.01
Scan shift between neighbours  345    40     291     0         337   all, fast    0.05 to 0.12
Early-clocked launch register  4      3      6       6         3     all, fast    0.42 to 0.45
Register to register           13     0      0       0         13    all, fast    0.03 to 0.08
Video inputs in shift mode     116    104    116     116       26    shift, fast  0.84 to 0.88
Scan enable input              5      5      5       5         2     shift, fast  0.87
Lockup latch, clock crossing   0      0      0       0         0
Total                          1,122  670    1,042   678
=============================  =====  =====  ======  ========  ====  ===========  =============

The ends are the distinct endpoints of the cells' worst paths: SRAM pins A_DIN
(135 cells), A_BIST_ADDR (83), A_ADDR (50), A_BIST_DIN (15) and 12 on other SRAM
inputs, the 27 panel output ports, and register SCD, D and SCE pins. *All* in the
binding column means the three modes. The panel outputs have over 4 ns to spare
in shift mode. Through buffers alone the cells reach 8,117 register and SRAM pins,
7,123 of them the SCE pins behind the cells on the SCAN_EN trunk, and 10 output
ports.

The SRAMs need their own hold time, 0.32 to 0.39 ns on A_DIN and A_ADDR at the
fast corner (the kit's -55 °C view), against registers that deliver new data
about 0.15 ns after their clock. The plan's budget of 1.05 ns at the slow corner
does not bind, because there the clock-to-output is 0.4 ns and the SRAM clocks
lead the registers by 0.41 ns against 0.175 ns at the fast corner::

    corner  SRAM paths  mean skew (ns)  worst slack (ns)
    fast    1809        -0.175          0.052
    slow    1809        -0.409          0.145

The panel outputs need the forwarded clock's window (the plan's Forwarded clock
section), at least 1.5 ns of data delay at the fast corner. The VOUT_CLK pad's
input and the 27 output registers arrive within 0.03 ns of each other at the
fast corner (0.596 ns against 0.564 to 0.584 ns), so the tree adds nothing here.
The chains are longer than the window needs: the routed slack is +0.55 to
+0.77 ns, and the clock tree stage's own report already showed +0.48 ns after
its repair. The worst path carries eight delay cells::

    u_core.u_panel_tx.pixel_d[20]$_DFF_PN0_/Q      0.71 v
    hold9921/X ... hold9928/X (sg13g2_dlygate4sd3_1)  2.64 v
    hold12247/X (sg13g2_dlygate4sd1_1)              2.74 v
    VOUT_D[20] (out)                                4.25 v
    slack (MET)                                     0.66

The scan shift cells sit between neighbours of a chain that hang on different
leaf buffers, where the capture flop is clocked 0.05 to 0.12 ns after the
launching one at the fast corner, derates included. None of them is needed for
sign-off. They exist because the repair keeps 0.1 ns in hand, and Q to SCD with
the flop's negative hold time leaves about 0.17 ns at zero skew. Six more sit
behind the three status registers, which are clocked 1 ns early for their pads
and launch into the SCD pin of their chain successor.

The video inputs and SCAN_EN are timed in shift mode against CLK_CORE with a
minimum input delay of 0.0 ns, while the pixel tree, which CLK_CORE drives through
the test clock mux in that mode, reaches the capture registers 0.84 ns after the
clock at the fast corner. Each VIN input carries 0.86 to 1.0 ns of padding at the
fast corner and about 2.2 ns at the slow one, which the functional mode's video
setup pays for too. The 13 register to register cells are not needed on the routed
layout: the clock tree stage put them in on placement estimates.

Margins
-------

Cells that the routed layout could lose while keeping each margin, with the
clocks as they are:

=============================  =======  =======  =======  =====
Cause                          0.1 ns   0.05 ns  0.03 ns  0 ns
=============================  =======  =======  =======  =====
SRAM input hold                22       66       89       130
Panel output window            88       88       90       101
Scan shift between neighbours  63       345      345      345
Early-clocked launch register  1        2        2        2
Register to register           13       13       13       13
Video inputs in shift mode     7        25       26       26
Scan enable input              2        2        3        3
=============================  =======  =======  =======  =====

Changes for release 2.0
-----------------------

These are proposals for ``flow/cts.tcl``, which this work does not change. The
counts are estimates from the release 1.0 layout: a path keeps the cells that its
shortfall needs at the margin of 0.1 ns, at the mean delay of its own padding, and
a lead or skew set at the slow corner is scaled to the fast corner by the
registers' latency ratio, 0.426.

SRAM input hold (removable in part)
    Clock the SRAMs earlier, not later: an earlier capture clock is what meets
    their hold. Raise ``SRAM_CLOCK_EARLY`` from 0.5 to 1.0 ns. The setup into the
    SRAMs had 3.97 ns to spare (see Core clock structure) and the read paths gain.
    The plan's clock tree section allows 0.5 ns, so its entry must be raised with
    it. Expected: 290 of the 295 cells removed (157 at 0.8 ns). The earlier trial
    at 0.7 ns raised the registers' mean latency to 2.29 ns. If the tree builder
    does that again, build the tree at 0.5 ns, then hang each SRAM's two clock
    pins on a new ``sg13g2_buf_8`` driven from the tree buffer whose slow-corner
    arrival is nearest the registers' mean less 1.0 ns. The new buffer keeps the
    SRAM wires off the upper level. With today's clocks, 165 of these cells are
    needed even at sign-off's 0 ns. With the lead, the SRAMs' hold time against
    the registers clocked with them is met by the clock, and 5 cells stay.

Scan shift between neighbours (removable)
    The skew between chain neighbours on different leaves removes them. After
    ``clock_tree_synthesis`` and before repair, order each chain by leaf buffer,
    so that the flops of a leaf follow one another and the chain passes from a
    later leaf to an earlier one. Chain membership, heads and tails stay, and the
    chain file that the scan check reads must be written again. Expected: 343 of
    345 removed (skew of 0.07 ns or less between neighbours at the fast corner),
    70 if only 0.10 ns is reached. The same cells go with a hold margin of 0.05 ns
    at the clock tree stage, but that gives up the margin that the SRAMs need.

Early-clocked launch register (stays unless the chains change)
    The 1 ns lead of BIST_DONE, BIST_FAIL and IRQ is kept for their pads. Putting
    each status register last in its chain removes the 6 cells.

Panel output window (stays)
    No clock tree change removes it. The 88 cells above the margin are an
    over-repair of the clock tree stage, whose cause was not found. Trimming them
    would give the VOUT setup paths, release 1.0's worst, about 1 ns back at the
    slow corner.

Video inputs and SCAN_EN in shift mode (stay for the clock tree)
    No tree reaches the capture registers before their pads. A tester hold of
    0.8 ns on the video inputs and 0.54 ns on SCAN_EN (``set_input_delay -min``
    in the shift mode's constraints) removes all 121 cells. That figure is the
    tester's to give.

Register to register (none to change)
    The 13 cells that routing made needless go only with an ECO.

With the SRAM lead and the chain order, about 640 of the 1,127 cells go (290, 343
and, with the status registers last in their chains, 6).

Commands
--------

::

    make -f hold.mk hold-cells
    make -f hold.mk hold-cells HOLD_DB=build/flow/missing.odb HOLD_DIR=/tmp/h_hold_fail

The first ran both corners in about 8 s on 4 threads and matched the flow's
routed report (worst hold +0.052 ns at the fast corner and +0.145 ns at the slow
one). The second failed on the missing database, as it should. The arrivals at
the VOUT_CLK pad and the output registers were read once by hand, in a session
set up as the script sets it up. One session with both corners loaded gave the
same slack on the VOUT, SRAM and shift paths as the sessions of one corner.

Not checked
-----------

None of the proposals was built. The counts assume that slack changes one for one
with lead and skew, and that the delay of a removed cell is its path's mean. The
SRAM read paths' hold with a 1.0 ns lead was not timed. The cause of the panel
outputs' over-repair was not found. The structural trace stops at the first
logic cell, so cells in front of logic are listed by their timed endpoint only.
